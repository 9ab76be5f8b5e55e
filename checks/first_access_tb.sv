// FIRST ACCESS AFTER A RESET
// Control-port accesses in the first ctrl_clk cycle after each reset ends,
// with the release on a ctrl_clk edge (phase 0) and on the clk edge between
// two ctrl_clk edges (phase 1): a CTRL.RUN write, a STATUS.CONST_VALID
// write, a bank word written and read back, a bank read after a control
// reset, a geometry write and a bank read after a core reset, and both
// resets released together. Every value is read back. The port must stay
// quiet (no ready, no valid) from the second ctrl_clk edge after
// ctrl_rst_n falls to the second edge after it rises. The last line is
// FIRST ACCESS PASS or FIRST ACCESS FAIL.
`timescale 1ns/1ps

module first_access_tb;

  localparam OKAY   = 2'b00;
  localparam SLVERR = 2'b10;
  localparam ADDR_CTRL     = 16'h0008;
  localparam ADDR_STATUS   = 16'h000C;
  localparam ADDR_BANK0    = 16'h1000;
  localparam ADDR_GEOMETRY = 16'hA000;
  localparam TIMEOUT = 200;

  // CLOCKS
  reg clk = 1'b0;
  reg ctrl_clk = 1'b0;
  integer cycle = 0;
  integer ctrl_cycle = 0;
  reg ctrl_rise = 1'b0;

  initial begin
    forever begin
      #4.348;
      ctrl_rise = ~ctrl_clk;
      cycle = cycle + 1;
      if (ctrl_rise)
        ctrl_cycle = ctrl_cycle + 1;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #4.347;
      clk = 1'b0;
    end
  end

  // DEVICE
  reg         rst_n = 1'b0;
  reg         ctrl_rst_n = 1'b0;
  reg         axi_awvalid = 1'b0;
  reg  [15:0] axi_awaddr = 16'd0;
  reg         axi_wvalid = 1'b0;
  reg  [31:0] axi_wdata = 32'd0;
  reg         axi_arvalid = 1'b0;
  reg  [15:0] axi_araddr = 16'd0;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;
  wire        seg_ready;
  wire        roi_valid;
  wire [63:0] roi_data;
  wire        pix_out_valid;
  wire [127:0] pix_out_data;
  wire [19:0] scan_out;
  wire        mbist_done;
  wire        mbist_fail;

  saffron_roi dut (
    .clk (clk), .rst_n (rst_n), .ctrl_clk (ctrl_clk), .ctrl_rst_n (ctrl_rst_n),
    .seg_valid (1'b0), .seg_ready (seg_ready), .seg_data (128'd0),
    .roi_valid (roi_valid), .roi_ready (1'b1), .roi_data (roi_data),
    .pix_in_valid (1'b0), .pix_in_data (128'd0), .pix_out_valid (pix_out_valid), .pix_out_data (pix_out_data),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr), .axi_awprot (3'b000),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (4'hf),
    .axi_bvalid (axi_bvalid), .axi_bready (1'b1), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr), .axi_arprot (3'b000),
    .axi_rvalid (axi_rvalid), .axi_rready (1'b1), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out),
    .mbist_en (1'b0), .mbist_done (mbist_done), .mbist_fail (mbist_fail)
  );

  integer errors = 0;
  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL at ctrl cycle %0d: %0s", ctrl_cycle, what);
  endtask

  // AXI MASTER
  // Valid is raised in the cycle after the call and held until ready.
  integer    accept_cycle;
  reg [1:0]  resp;
  reg [31:0] data;

  task automatic write(input [15:0] addr, input [31:0] value);
    integer guard;
    axi_awvalid <= 1'b1;
    axi_awaddr  <= addr;
    axi_wvalid  <= 1'b1;
    axi_wdata   <= value;
    guard = 0;
    do begin
      @(posedge ctrl_clk);
      guard = guard + 1;
    end while (axi_awready !== 1'b1 && guard < TIMEOUT);
    accept_cycle = ctrl_cycle;
    axi_awvalid <= 1'b0;
    axi_wvalid  <= 1'b0;
    do begin
      @(posedge ctrl_clk);
      guard = guard + 1;
    end while (axi_bvalid !== 1'b1 && guard < TIMEOUT);
    resp = axi_bresp;
    if (guard >= TIMEOUT)
      fail($sformatf("write to %04h not answered", addr));
  endtask

  task automatic read(input [15:0] addr);
    integer guard;
    axi_arvalid <= 1'b1;
    axi_araddr  <= addr;
    guard = 0;
    do begin
      @(posedge ctrl_clk);
      guard = guard + 1;
    end while (axi_arready !== 1'b1 && guard < TIMEOUT);
    accept_cycle = ctrl_cycle;
    axi_arvalid <= 1'b0;
    do begin
      @(posedge ctrl_clk);
      guard = guard + 1;
    end while (axi_rvalid !== 1'b1 && guard < TIMEOUT);
    resp = axi_rresp;
    data = axi_rdata;
    if (guard >= TIMEOUT)
      fail($sformatf("read of %04h not answered", addr));
  endtask

  task automatic expect_write(input [15:0] addr, input [31:0] value, input [1:0] expected, input string what);
    write(addr, value);
    $display("INFO %0s: write %04h <= %08h answered %0d, accepted at ctrl cycle %0d", what, addr, value, resp, accept_cycle);
    if (resp !== expected)
      fail($sformatf("%0s: write %04h answered %0d, expected %0d", what, addr, resp, expected));
  endtask

  task automatic expect_read(input [15:0] addr, input [31:0] value, input [1:0] expected, input string what);
    read(addr);
    $display("INFO %0s: read %04h = %08h answered %0d, accepted at ctrl cycle %0d", what, addr, data, resp, accept_cycle);
    if (resp !== expected || data !== value)
      fail($sformatf("%0s: read %04h gave %08h (%0d), expected %08h (%0d)", what, addr, data, resp, value, expected));
  endtask

  // Next clk edge that is (phase 0) or is not (phase 1) a ctrl_clk edge
  task automatic wait_phase(input integer phase);
    @(posedge clk);
    while (ctrl_rise != (phase == 0))
      @(posedge clk);
  endtask

  // QUIET PORT
  // From the second ctrl_clk edge after the fall to the second after the rise
  integer quiet_from = -1;
  integer quiet_to = -1;
  always @(posedge ctrl_clk) begin
    if (ctrl_cycle >= quiet_from && ctrl_cycle <= quiet_to && quiet_from >= 0)
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail("control port not quiet in reset");
  end

  task automatic ctrl_reset(input integer phase, input integer hold);
    integer fall;
    wait_phase(phase);
    ctrl_rst_n <= 1'b0;
    fall = ctrl_cycle;
    quiet_from = fall + 2;
    quiet_to = 32'h7fffffff;
    while (ctrl_cycle < fall + hold)
      @(posedge clk);
    wait_phase(phase);
    ctrl_rst_n <= 1'b1;
    quiet_to = ctrl_cycle + 2;
    $display("INFO control reset released at clk cycle %0d, ctrl cycle %0d", cycle, ctrl_cycle);
  endtask

  task automatic core_reset(input integer phase, input integer hold);
    wait_phase(phase);
    rst_n <= 1'b0;
    repeat (hold)
      @(posedge clk);
    wait_phase(phase);
    rst_n <= 1'b1;
    $display("INFO core reset released at clk cycle %0d, ctrl cycle %0d", cycle, ctrl_cycle);
  endtask

  // A CONST_VALID write takes effect only with every geometry word
  // written since the last core reset
  task automatic load_geometry;
    integer word;
    for (word = 0; word < 32; word = word + 1)
      expect_write(ADDR_GEOMETRY + 4 * word, 32'h0000_1000 + word, OKAY, "geometry load");
  endtask

  integer phase;
  reg [31:0] low;
  reg [31:0] high;

  initial begin
    repeat (12)
      @(posedge clk);
    wait_phase(0);
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    repeat (12)
      @(posedge ctrl_clk);
    expect_read(16'h0000, 32'h53524F49, OKAY, "ID after power-up");

    for (phase = 0; phase < 2; phase = phase + 1) begin
      // Register write in the first cycle after a control reset
      ctrl_reset(phase, 6);
      expect_write(ADDR_CTRL, 32'h1, OKAY, $sformatf("phase %0d, RUN in the first cycle after the control reset", phase));
      expect_read(ADDR_CTRL, 32'h1, OKAY, "RUN read back");
      expect_write(ADDR_CTRL, 32'h0, OKAY, "RUN off");

      // STATUS.CONST_VALID write in the first cycle after a control reset
      load_geometry;
      ctrl_reset(phase, 6);
      expect_write(ADDR_STATUS, 32'h1, OKAY, $sformatf("phase %0d, CONST_VALID in the first cycle after the control reset", phase));
      expect_read(ADDR_STATUS, 32'h3, OKAY, "CONST_VALID and DRAINED read back");
      expect_write(ADDR_STATUS, 32'h0, OKAY, "CONST_VALID off");

      // Bank word written from the first cycle after a control reset
      ctrl_reset(phase, 6);
      low = 32'h1234_0000 + phase;
      high = 32'h5678_0000 + phase;
      expect_write(ADDR_BANK0 + 16'h40, low, OKAY, $sformatf("phase %0d, bank low half in the first cycle after the control reset", phase));
      expect_write(ADDR_BANK0 + 16'h44, high, OKAY, "bank high half");
      expect_read(ADDR_BANK0 + 16'h40, low, OKAY, "bank low half read back");
      expect_read(ADDR_BANK0 + 16'h44, high, OKAY, "bank high half read back");

      // Bank read as the first access after a control reset
      ctrl_reset(phase, 6);
      expect_read(ADDR_BANK0 + 16'h44, high, OKAY, $sformatf("phase %0d, bank read in the first cycle after the control reset", phase));

      // Geometry write and read in the first cycle after a core reset
      core_reset(phase, 8);
      expect_write(ADDR_GEOMETRY + 16'h4, 32'h0000_4321 + phase, OKAY, $sformatf("phase %0d, geometry write in the first cycle after the core reset", phase));
      expect_read(ADDR_GEOMETRY + 16'h4, 32'h0000_4321 + phase, OKAY, "geometry read back");

      // Bank read in the first cycle after a core reset
      core_reset(phase, 8);
      expect_read(ADDR_BANK0 + 16'h40, low, OKAY, $sformatf("phase %0d, bank read in the first cycle after the core reset", phase));

      // Both resets together, released in the same cycle
      fork
        core_reset(phase, 16);
        ctrl_reset(phase, 8);
      join
      expect_write(ADDR_BANK0 + 16'h48, 32'hCAFE_0000, OKAY, $sformatf("phase %0d, staging after both resets", phase));
      expect_write(ADDR_BANK0 + 16'h4C, 32'hBEEF_0000, OKAY, "high half after both resets");
      expect_read(ADDR_BANK0 + 16'h4C, 32'hBEEF_0000, OKAY, "high half read back after both resets");
    end

    if (errors == 0)
      $display("FIRST ACCESS PASS");
    else
      $display("FIRST ACCESS FAIL: %0d errors", errors);
    if (errors != 0)
      $error("first access bench failed");
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $finish;
  end

endmodule
