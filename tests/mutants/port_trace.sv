// Output-port trace of saffron_roi on every clk falling edge.
`timescale 1ns/1ps

module saffron_roi_port_trace (
  input         clk,
  input         seg_ready,
  input         roi_valid,
  input [63:0]  roi_data,
  input         pix_out_valid,
  input [127:0] pix_out_data,
  input         axi_awready,
  input         axi_wready,
  input         axi_bvalid,
  input [1:0]   axi_bresp,
  input         axi_arready,
  input         axi_rvalid,
  input [31:0]  axi_rdata,
  input [1:0]   axi_rresp,
  input [19:0]  scan_out,
  input         mbist_done,
  input         mbist_fail
);

  integer fd;
  integer edges;
  string  name;

  initial begin
    fd = 0;
    edges = 0;
    if ($value$plusargs("trace_file=%s", name)) begin
      fd = $fopen(name, "w");
      $fdisplay(fd, "edge seg_ready roi_valid roi_data pix_out_valid pix_out_data axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp scan_out mbist_done mbist_fail");
    end
  end

  always @(negedge clk) begin
    if (fd != 0)
      $fdisplay(fd, "%0d %b %b %h %b %h %b %b %b %b %b %b %h %b %h %b %b", edges, seg_ready, roi_valid, roi_data,
                pix_out_valid, pix_out_data, axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready,
                axi_rvalid, axi_rdata, axi_rresp, scan_out, mbist_done, mbist_fail);
    edges = edges + 1;
  end

  final begin
    if (fd != 0)
      $fclose(fd);
  end

endmodule

bind saffron_roi saffron_roi_port_trace u_port_trace (
  .clk           (clk),
  .seg_ready     (seg_ready),
  .roi_valid     (roi_valid),
  .roi_data      (roi_data),
  .pix_out_valid (pix_out_valid),
  .pix_out_data  (pix_out_data),
  .axi_awready   (axi_awready),
  .axi_wready    (axi_wready),
  .axi_bvalid    (axi_bvalid),
  .axi_bresp     (axi_bresp),
  .axi_arready   (axi_arready),
  .axi_rvalid    (axi_rvalid),
  .axi_rdata     (axi_rdata),
  .axi_rresp     (axi_rresp),
  .scan_out      (scan_out),
  .mbist_done    (mbist_done),
  .mbist_fail    (mbist_fail)
);
