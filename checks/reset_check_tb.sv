// Releases both resets from an unknown start and watches the control outputs for X.
`timescale 1ns/1ps

module reset_check_tb #(
  parameter SCAN_CHAINS = 20
);

  localparam PERIOD_NS     = 8.695;
  localparam RESET_CYCLES  = 4;       // shortest reset of each domain, in its own cycles
  localparam WATCH_CYCLES  = 400;     // clk cycles watched after the core release
  localparam PIXEL_LATENCY = 2;

  // CLOCKS
  // ctrl_clk rises on every second clk rising edge, as in the top-level testbench.
  reg     clk;
  reg     ctrl_clk;
  integer cycle;                      // clk rising edges so far
  integer ctrl_cycle;                 // ctrl_clk rising edges so far

  initial begin
    clk = 1'b0;
    ctrl_clk = 1'b0;
    cycle = 0;
    ctrl_cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      cycle = cycle + 1;
      if (!ctrl_clk)
        ctrl_cycle = ctrl_cycle + 1;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  // Every input is known from time 0. The link and response readies stay
  // low, so that a valid without its reset keeps its unknown value.
  reg                    rst_n;
  reg                    ctrl_rst_n;
  reg                    pix_in_valid;
  reg  [127:0]           pix_in_data;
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
  wire [SCAN_CHAINS-1:0] scan_out;
  wire                   mbist_done;
  wire                   mbist_fail;

  saffron_roi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .seg_valid     (1'b0),
    .seg_ready     (seg_ready),
    .seg_data      (128'd0),
    .roi_valid     (roi_valid),
    .roi_ready     (1'b0),
    .roi_data      (roi_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ({SCAN_CHAINS{1'b0}}),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // STIMULUS
  // Both resets fall at time 0 and rise, between clock edges, after the
  // shortest hold that the specification allows.
  integer core_release;               // clk edges before rst_n rose
  integer ctrl_release;               // ctrl_clk edges before ctrl_rst_n rose

  initial begin
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_data = 128'd0;
    core_release = -1;
    ctrl_release = -1;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0 && cycle >= RESET_CYCLES) begin
      rst_n <= 1'b1;
      core_release <= cycle;
    end
    if (ctrl_rst_n === 1'b0 && ctrl_cycle >= RESET_CYCLES) begin
      ctrl_rst_n <= 1'b1;
      ctrl_release <= ctrl_cycle;
    end
    pix_in_valid <= (cycle % 3) != 1;
    pix_in_data <= {4{cycle[31:0]}};
  end

  // CHECKS
  // Every output is sampled between clock edges. The windows are those of
  // the Saffron-ROI specification, section Resets.
  integer errors;
  integer samples;
  integer pixel_samples;
  reg     pix_stage;
  reg     pix_expected;

  task report(input [8*16-1:0] name, input value, input [8*40-1:0] what);
    begin
      errors = errors + 1;
      if (errors <= 30)
        $display("RESET FAIL at %0.3f ns (clk edge %0d, ctrl_clk edge %0d): %0s is %b, %0s",
                 $realtime, cycle, ctrl_cycle, name, value, what);
    end
  endtask

  task check_known(input [8*16-1:0] name, input value);
    begin
      if (value !== 1'b0 && value !== 1'b1)
        report(name, value, "expected 0 or 1");
    end
  endtask

  task check_low(input [8*16-1:0] name, input value);
    begin
      if (value !== 1'b0)
        report(name, value, "expected 0 in reset");
    end
  endtask

  initial begin
    errors = 0;
    samples = 0;
    pixel_samples = 0;
    pix_stage = 1'bx;
    pix_expected = 1'bx;
  end

  // Two stages of the pixel stream
  always @(posedge clk) begin
    pix_expected <= pix_stage;
    pix_stage <= pix_in_valid;
  end

  always @(negedge clk) begin
    // Pixel stream, known two cycles after known input
    if (cycle >= PIXEL_LATENCY) begin
      check_known("pix_out_valid", pix_out_valid);
      if (pix_out_valid !== pix_expected)
        report("pix_out_valid", pix_out_valid, "not the input of two cycles before");
      pixel_samples = pixel_samples + 1;
    end

    // Core links low from the second edge until the fifth edge after release
    if (cycle >= 2 && (core_release < 0 || cycle < core_release + 5)) begin
      check_low("seg_ready", seg_ready);
      check_low("roi_valid", roi_valid);
    end

    // Control port low from the second edge until the second edge after release
    if (ctrl_cycle >= 2 && (ctrl_release < 0 || ctrl_cycle < ctrl_release + 2)) begin
      check_low("axi_awready", axi_awready);
      check_low("axi_wready", axi_wready);
      check_low("axi_bvalid", axi_bvalid);
      check_low("axi_arready", axi_arready);
      check_low("axi_rvalid", axi_rvalid);
    end

    // Every control output known after release
    if (core_release >= 0 && ctrl_release >= 0) begin
      check_known("seg_ready", seg_ready);
      check_known("roi_valid", roi_valid);
      check_known("axi_awready", axi_awready);
      check_known("axi_wready", axi_wready);
      check_known("axi_bvalid", axi_bvalid);
      check_known("axi_arready", axi_arready);
      check_known("axi_rvalid", axi_rvalid);
      check_known("mbist_done", mbist_done);
      check_known("mbist_fail", mbist_fail);
      samples = samples + 1;
    end

    // VERDICT
    if (core_release >= 0 && cycle >= core_release + WATCH_CYCLES) begin
      $display("RESET INFO rst_n held %0d clk cycles, ctrl_rst_n %0d ctrl_clk cycles", core_release, ctrl_release);
      $display("RESET INFO %0d cycles watched after release, %0d pixel samples", samples, pixel_samples);
      $display("RESET INFO after release: seg_ready %b, roi_valid %b, axi_awready %b, axi_wready %b, axi_bvalid %b, axi_arready %b, axi_rvalid %b, mbist_done %b, mbist_fail %b",
               seg_ready, roi_valid, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, mbist_done, mbist_fail);
      if (errors == 0) begin
        $display("RESET PASS");
      end else begin
        $display("RESET FAIL: %0d errors", errors);
        $error("reset check failed");
      end
      $finish;
    end
  end

endmodule
