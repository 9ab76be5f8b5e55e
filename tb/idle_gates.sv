// Clock-gate monitors for the idle check of saffron_roi_tb.
`timescale 1ns/1ps

module saffron_roi_gate_monitor (
  input CLK,
  input GCLK
);

  reg counted;

  initial
    counted = 1'b0;

  always @(posedge CLK) begin
    if (saffron_roi_tb.gate_watch === 1'b1 && !counted) begin
      counted = 1'b1;
      saffron_roi_tb.gate_cells = saffron_roi_tb.gate_cells + 1;
    end
  end

  always @(posedge GCLK) begin
    if (saffron_roi_tb.gate_watch === 1'b1) begin
      if (saffron_roi_tb.gate_edges == 0)
        saffron_roi_tb.gate_first = $sformatf("%m");
      saffron_roi_tb.gate_edges = saffron_roi_tb.gate_edges + 1;
    end
  end

endmodule

// The kit cell keeps its type and pin names in the RTL, in a flattened RTL
// netlist and in the synthesized and routed netlists.
bind sg13g2_slgcp_1 saffron_roi_gate_monitor u_idle_monitor (.CLK(CLK), .GCLK(GCLK));
