// Shifts a known stream through every scan chain of the netlist at once.
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter SCAN_CHAINS = 20
);

  localparam MAX_LENGTH  = 320;
  localparam PERIOD_NS   = 40.0;
  localparam FILL        = 320;      // zeros ahead of the header, more than any chain holds
  localparam HEADER      = 12'b1110_0101_1001;
  localparam HEADER_BITS = 12;
  localparam INDEX_BITS  = 5;
  localparam WALK        = 16;
  localparam STREAM      = FILL + HEADER_BITS + INDEX_BITS + 2 * WALK;
  localparam CYCLES      = STREAM + MAX_LENGTH + 64;

  // CLOCKS
  // Both clock ports shift at 25 MHz on the same edges.
  reg clk;
  reg ctrl_clk;

  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      ctrl_clk = ~ctrl_clk;
    end
  end

  // DEVICE UNDER TEST
  reg  [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire                   seg_ready;
  wire                   roi_valid;
  wire [63:0]            roi_data;
  wire                   pix_out_valid;
  wire [127:0]           pix_out_data;
  wire                   axi_awready;
  wire                   axi_wready;
  wire                   axi_bvalid;
  wire [1:0]             axi_bresp;
  wire                   axi_arready;
  wire                   axi_rvalid;
  wire [31:0]            axi_rdata;
  wire [1:0]             axi_rresp;
  wire                   mbist_done;
  wire                   mbist_fail;

  saffron_roi dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (1'b1),
    .seg_valid     (1'b0),
    .seg_ready     (seg_ready),
    .seg_data      (128'd0),
    .roi_valid     (roi_valid),
    .roi_ready     (1'b0),
    .roi_data      (roi_data),
    .pix_in_valid  (1'b0),
    .pix_in_data   (128'd0),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .axi_awvalid   (1'b0),
    .axi_awready   (axi_awready),
    .axi_awaddr    (16'd0),
    .axi_awprot    (3'd0),
    .axi_wvalid    (1'b0),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd0),
    .axi_wstrb     (4'd0),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b0),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (1'b0),
    .axi_arready   (axi_arready),
    .axi_araddr    (16'd0),
    .axi_arprot    (3'd0),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b0),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // STREAM OF EACH CHAIN
  // Zeros, the header, the chain index and a walking one and zero. A chain
  // that holds a flop more or less than its report shows the header a cycle
  // late or early, and a crossed chain shows another index.
  reg [15:0] lengths [0:SCAN_CHAINS-1];

  function automatic reg stream_bit(input integer chain, input integer position);
    integer offset;
    begin
      offset = position - FILL;
      if (position < 0 || offset < 0 || position >= STREAM)
        stream_bit = 1'b0;
      else if (offset < HEADER_BITS)
        stream_bit = HEADER[HEADER_BITS - 1 - offset];
      else if (offset < HEADER_BITS + INDEX_BITS)
        stream_bit = chain[INDEX_BITS - 1 - (offset - HEADER_BITS)];
      else if (offset < HEADER_BITS + INDEX_BITS + WALK)
        stream_bit = (offset - HEADER_BITS - INDEX_BITS) % 4 == 0;
      else
        stream_bit = (offset - HEADER_BITS - INDEX_BITS - WALK) % 4 != 1;
    end
  endfunction

  // SHIFT AND COMPARE
  string  lengths_file;
  integer chain;
  integer cycle;
  integer expected_at;
  integer first_one [0:SCAN_CHAINS-1];
  integer misses    [0:SCAN_CHAINS-1];
  integer unknowns  [0:SCAN_CHAINS-1];
  reg     broken    [0:SCAN_CHAINS-1];
  integer failed;
  integer flops;
  reg     expected;
  reg     seen;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths= file given");
      $error("no chain lengths");
      $finish;
    end
    for (chain = 0; chain < SCAN_CHAINS; chain = chain + 1)
      lengths[chain] = 16'hxxxx;
    $readmemh(lengths_file, lengths);

    failed = 0;
    flops = 0;
    for (chain = 0; chain < SCAN_CHAINS; chain = chain + 1) begin
      first_one[chain] = -1;
      broken[chain] = 1'b0;
      misses[chain] = 0;
      unknowns[chain] = 0;
      if (^lengths[chain] === 1'bx || lengths[chain] == 0 || lengths[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: reported length %0d is not in 1 to %0d", chain, lengths[chain], MAX_LENGTH);
        broken[chain] = 1'b1;
      end else begin
        flops = flops + lengths[chain];
      end
    end

    scan_in = {SCAN_CHAINS{1'b0}};
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);

      // Sample what the edge before shifted out
      for (chain = 0; chain < SCAN_CHAINS; chain = chain + 1) begin
        seen = scan_out[chain];
        if (seen === 1'b1 && first_one[chain] < 0 && cycle >= FILL)
          first_one[chain] = cycle - FILL;
        expected_at = cycle - lengths[chain];
        if (^lengths[chain] !== 1'bx && expected_at >= 0) begin
          expected = stream_bit(chain, expected_at);
          if (seen !== 1'b0 && seen !== 1'b1) begin
            if (unknowns[chain] < 3)
              $display("SCAN chain %0d: scan_out is %b after %0d shift cycles", chain, seen, cycle);
            unknowns[chain] = unknowns[chain] + 1;
          end else if (seen !== expected) begin
            if (misses[chain] < 3)
              $display("SCAN chain %0d: scan_out is %b after %0d shift cycles, expected %b", chain, seen, cycle, expected);
            misses[chain] = misses[chain] + 1;
          end
        end
      end

      // Drive the next bit
      for (chain = 0; chain < SCAN_CHAINS; chain = chain + 1)
        scan_in[chain] = stream_bit(chain, cycle);
    end

    // VERDICT
    for (chain = 0; chain < SCAN_CHAINS; chain = chain + 1) begin
      if (broken[chain] || misses[chain] != 0 || unknowns[chain] != 0 || first_one[chain] != lengths[chain]) begin
        if (first_one[chain] < 0)
          $display("SCAN FAIL chain %0d: header never seen, reported length %0d, %0d mismatches, %0d unknown cycles", chain, lengths[chain], misses[chain], unknowns[chain]);
        else
          $display("SCAN FAIL chain %0d: header after %0d cycles, reported length %0d, %0d mismatches, %0d unknown cycles", chain, first_one[chain], lengths[chain], misses[chain], unknowns[chain]);
        failed = failed + 1;
      end else begin
        $display("SCAN chain %0d: %0d flops, stream seen exactly after %0d cycles", chain, lengths[chain], first_one[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles at %0.1f ns", SCAN_CHAINS, flops, CYCLES, PERIOD_NS);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, SCAN_CHAINS);
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
