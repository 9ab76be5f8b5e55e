`timescale 1ns/1ps

module table_loss_tb #(
  parameter LANES = 0                 // 0 keeps the design's own default
);

  localparam OKAY = 2'b00;
  localparam ADDR_ID       = 16'h0000;
  localparam ADDR_CONFIG   = 16'h0004;
  localparam ADDR_CTRL     = 16'h0008;
  localparam ADDR_STATUS   = 16'h000C;
  localparam ADDR_GEOMETRY = 16'hA000;
  localparam GEOMETRY_WORDS = 32;
  localparam LOAD_WORDS     = 16384;
  localparam CASE_SEGMENTS  = 1024;
  localparam SEGMENTS       = 4;      // offered in every case
  localparam ROI_LOG        = 1024;
  localparam TIMEOUT        = 2000;   // ctrl_clk cycles for one access
  localparam BLOCKED_CYCLES = 600;    // clk cycles watched with RUN set and no valid table
  localparam QUIET_CYCLES   = 200;    // clk cycles with no new ROI that end a collection
  localparam COLLECT_LIMIT  = 4000;
  localparam BIST_LIMIT     = 200000;

  localparam LOAD_ALL      = 0;
  localparam LOAD_GEOMETRY = 1;
  localparam LOAD_BANKS    = 2;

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
  reg          rst_n = 1'b0;
  reg          ctrl_rst_n = 1'b0;
  reg          mbist_en = 1'b0;
  reg          seg_valid = 1'b0;
  reg  [127:0] seg_data = 128'd0;
  reg          axi_awvalid = 1'b0;
  reg  [15:0]  axi_awaddr = 16'd0;
  reg          axi_wvalid = 1'b0;
  reg  [31:0]  axi_wdata = 32'd0;
  reg          axi_arvalid = 1'b0;
  reg  [15:0]  axi_araddr = 16'd0;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         seg_ready;
  wire         roi_valid;
  wire [63:0]  roi_data;
  wire         pix_out_valid;
  wire [127:0] pix_out_data;
  wire [19:0]  scan_out;
  wire         mbist_done;
  wire         mbist_fail;

`define TABLE_LOSS_PORTS \
    .clk (clk), .rst_n (rst_n), .ctrl_clk (ctrl_clk), .ctrl_rst_n (ctrl_rst_n), \
    .seg_valid (seg_valid), .seg_ready (seg_ready), .seg_data (seg_data), \
    .roi_valid (roi_valid), .roi_ready (1'b1), .roi_data (roi_data), \
    .pix_in_valid (1'b0), .pix_in_data (128'd0), .pix_out_valid (pix_out_valid), .pix_out_data (pix_out_data), \
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr), .axi_awprot (3'b000), \
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (4'hf), \
    .axi_bvalid (axi_bvalid), .axi_bready (1'b1), .axi_bresp (axi_bresp), \
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr), .axi_arprot (3'b000), \
    .axi_rvalid (axi_rvalid), .axi_rready (1'b1), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp), \
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (20'd0), .scan_out (scan_out), \
    .mbist_en (mbist_en), .mbist_done (mbist_done), .mbist_fail (mbist_fail)

  // The routed netlist has no LANES parameter, so the override is left out
  // unless a lane count is given.
  if (LANES == 0) begin : device
    saffron_roi dut (`TABLE_LOSS_PORTS);
  end
  else begin : device
    saffron_roi #(.LANES (LANES)) dut (`TABLE_LOSS_PORTS);
  end

`undef TABLE_LOSS_PORTS

  // ERRORS
  integer errors = 0;
  string  case_name = "power-up";

  task automatic fail(input string what);
    errors = errors + 1;
    $display("FAIL %0s at clk cycle %0d: %0s", case_name, cycle, what);
  endtask

  task automatic verdict;
    if (errors == 0)
      $display("TABLE LOSS PASS");
    else
      $display("TABLE LOSS FAIL: %0d errors", errors);
    if (errors != 0)
      $error("table loss bench failed");
    $finish;
  endtask

  // CONTROL PORT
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

  task automatic expect_write(input [15:0] addr, input [31:0] value, input string what);
    write(addr, value);
    if (resp !== OKAY)
      fail($sformatf("%0s: write %04h <= %08h answered %0d", what, addr, value, resp));
  endtask

  task automatic expect_read(input [15:0] addr, input [31:0] value, input [31:0] mask, input string what);
    read(addr);
    $display("INFO %0s: %0s reads %08h", case_name, what, data);
    if (resp !== OKAY)
      fail($sformatf("%0s: read %04h answered %0d", what, addr, resp));
    else if (((data ^ value) & mask) !== 32'd0)
      fail($sformatf("%0s: read %04h gave %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  task automatic wait_status(input [31:0] value, input [31:0] mask, input integer limit, input string what);
    integer start;
    start = cycle;
    read(ADDR_STATUS);
    while (((data ^ value) & mask) !== 32'd0 && cycle < start + limit)
      read(ADDR_STATUS);
    if (((data ^ value) & mask) !== 32'd0)
      fail($sformatf("%0s: STATUS still %08h after %0d clk cycles", what, data, limit));
  endtask

  task automatic wait_phase(input integer phase);
    @(posedge clk);
    while (ctrl_rise != (phase == 0))
      @(posedge clk);
  endtask

  // RESETS
  task automatic core_reset(input integer hold);
    wait_phase(0);
    rst_n <= 1'b0;
    repeat (hold)
      @(posedge clk);
    rst_n <= 1'b1;
    $display("INFO %0s: core reset of %0d clk cycles released at clk cycle %0d", case_name, hold, cycle);
  endtask

  task automatic ctrl_reset(input integer hold);
    @(posedge ctrl_clk);
    ctrl_rst_n <= 1'b0;
    repeat (hold)
      @(posedge ctrl_clk);
    ctrl_rst_n <= 1'b1;
    $display("INFO %0s: control reset of %0d ctrl_clk cycles released at clk cycle %0d", case_name, hold, cycle);
    repeat (4)
      @(posedge ctrl_clk);
  endtask

  // mbist_en changes only while rst_n is low
  task automatic bist_run;
    integer start;
    core_reset_with_mode(1'b1);
    start = cycle;
    while (mbist_done !== 1'b1 && cycle < start + BIST_LIMIT)
      @(posedge clk);
    if (mbist_done !== 1'b1)
      fail($sformatf("mbist_done not raised within %0d clk cycles", BIST_LIMIT));
    else
      $display("INFO %0s: BIST done after %0d clk cycles", case_name, cycle - start);
    if (mbist_fail !== 1'b0)
      fail($sformatf("mbist_fail is %b", mbist_fail));
    core_reset_with_mode(1'b0);
    repeat (10)
      @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b after leaving BIST", mbist_done, mbist_fail));
  endtask

  task automatic core_reset_with_mode(input reg bist);
    wait_phase(0);
    rst_n <= 1'b0;
    repeat (2)
      @(posedge clk);
    mbist_en <= bist;
    repeat (6)
      @(posedge clk);
    rst_n <= 1'b1;
    $display("INFO %0s: core reset released with mbist_en %b at clk cycle %0d", case_name, bist, cycle);
  endtask

  // TABLES AND SEGMENTS
  reg [47:0]  load_mem [0:LOAD_WORDS];
  reg [127:0] seg_mem [0:CASE_SEGMENTS];
  integer     load_total;
  integer     lanes;

  function automatic reg is_geometry(input [15:0] addr);
    is_geometry = (addr >= ADDR_GEOMETRY && addr < ADDR_GEOMETRY + 4 * GEOMETRY_WORDS);
  endfunction

  task automatic need_file(input string name, output reg found);
    integer fd;
    fd = $fopen(name, "r");
    found = (fd != 0);
    if (found)
      $fclose(fd);
    else
      fail($sformatf("cannot open %0s", name));
  endtask

  task automatic read_files(output reg usable);
    string     name;
    reg        found;
    reg [31:0] seen;
    integer    i;
    usable = 1'b0;
    name = $sformatf("tests/cases/load_L%0d.mem", lanes);
    need_file(name, found);
    if (!found)
      return;
    $readmemh(name, load_mem);
    load_total = load_mem[0][31:0];
    if (^load_mem[0] === 1'bx || load_total < 1 || load_total > LOAD_WORDS || ^load_mem[load_total] === 1'bx) begin
      fail($sformatf("%0s does not hold the %0d words that it counts", name, load_total));
      return;
    end

    // Every geometry word must be in the load
    seen = 32'd0;
    for (i = 1; i <= load_total; i = i + 1)
      if (is_geometry(load_mem[i][47:32]))
        seen[load_mem[i][38:34]] = 1'b1;
    if (seen !== 32'hffffffff) begin
      fail($sformatf("%0s writes geometry words %08h, not all 32", name, seen));
      return;
    end

    need_file("tests/cases/short_seg.mem", found);
    if (!found)
      return;
    $readmemh("tests/cases/short_seg.mem", seg_mem);
    if (^seg_mem[0] === 1'bx || seg_mem[0] < SEGMENTS || ^seg_mem[SEGMENTS] === 1'bx) begin
      fail($sformatf("tests/cases/short_seg.mem holds fewer than %0d segments", SEGMENTS));
      return;
    end
    $display("INFO %0s: %0d load words from %0s", case_name, load_total, name);
    usable = 1'b1;
  endtask

  // Load words in file order, low half of a bank word before its high half
  task automatic load(input integer part, input string what);
    integer    i;
    integer    written;
    reg [15:0] addr;
    reg        geometry;
    written = 0;
    for (i = 1; i <= load_total; i = i + 1) begin
      addr = load_mem[i][47:32];
      geometry = is_geometry(addr);
      if (part == LOAD_ALL || (part == LOAD_GEOMETRY) == geometry) begin
        write(addr, load_mem[i][31:0]);
        if (resp !== OKAY)
          fail($sformatf("%0s: load word %0d (%04h) answered %0d", what, i, addr, resp));
        written = written + 1;
      end
    end
    $display("INFO %0s: %0s, %0d words written", case_name, what, written);
  endtask

  // SEGMENT LINK
  integer seg_offered = 0;
  integer seg_taken = 0;

  always @(posedge clk) begin
    if (seg_valid === 1'b1 && seg_ready === 1'b1)
      seg_taken = seg_taken + 1;
    if (seg_taken < seg_offered) begin
      seg_valid <= 1'b1;
      seg_data  <= seg_mem[1 + seg_taken];
    end
    else
      seg_valid <= 1'b0;
  end

  task automatic offer_segments;
    if (seg_taken != seg_offered)
      fail($sformatf("%0d of %0d segments of the last offer still waiting", seg_offered - seg_taken, seg_offered));
    seg_taken = 0;
    seg_offered = SEGMENTS;
  endtask

  // ROI LINK
  reg [63:0] roi_log [0:ROI_LOG-1];
  reg [63:0] reference [0:ROI_LOG-1];
  integer    roi_count = 0;
  integer    reference_count = 0;

  always @(posedge clk) begin
    if (roi_valid === 1'b1) begin
      if (roi_count < ROI_LOG)
        roi_log[roi_count] = roi_data;
      roi_count = roi_count + 1;
    end
  end

  // Until every segment is taken and no ROI has left for QUIET_CYCLES
  task automatic collect(input integer first, output integer count);
    integer start;
    integer last_count;
    integer last_change;
    start = cycle;
    last_count = roi_count;
    last_change = cycle;
    while ((seg_taken < seg_offered || cycle < last_change + QUIET_CYCLES) && cycle < start + COLLECT_LIMIT) begin
      @(posedge clk);
      if (roi_count != last_count) begin
        last_count = roi_count;
        last_change = cycle;
      end
    end
    if (seg_taken < seg_offered) begin
      fail($sformatf("only %0d of %0d segments taken", seg_taken, seg_offered));
      seg_offered = seg_taken;
    end
    count = roi_count - first;
    if (roi_count > ROI_LOG) begin
      fail($sformatf("more than %0d ROIs in the run", ROI_LOG));
      count = 0;
    end
  endtask

  task automatic compare_reference(input integer first);
    integer count;
    integer i;
    collect(first, count);
    $display("INFO %0s: %0d ROIs, the reference gave %0d", case_name, count, reference_count);
    if (count != reference_count)
      fail($sformatf("%0d ROIs left, the reference gave %0d", count, reference_count));
    for (i = 0; i < count && i < reference_count; i = i + 1)
      if (roi_log[first + i] !== reference[i])
        fail($sformatf("ROI %0d is %016h, the reference gave %016h", i, roi_log[first + i], reference[i]));
  endtask

  // ENGINE
  task automatic start_engine(input reg table_valid);
    expect_write(ADDR_STATUS, 32'h1, "CONST_VALID");
    expect_read(ADDR_STATUS, {31'd0, table_valid}, 32'h1, "CONST_VALID");
    expect_write(ADDR_CTRL, 32'h1, "RUN");
    expect_read(ADDR_CTRL, 32'h1, 32'hffffffff, "CTRL");
  endtask

  task automatic stop_engine;
    expect_write(ADDR_CTRL, 32'h0, "RUN off");
    wait_status(32'h2, 32'h2, 1000, "DRAINED");
  endtask

  // The four segments are offered with RUN set while CONST_VALID must stay 0
  task automatic blocked_start;
    integer first;
    integer offer_cycle;
    first = roi_count;
    expect_write(ADDR_STATUS, 32'h1, "CONST_VALID with no valid table");
    expect_write(ADDR_CTRL, 32'h1, "RUN with no valid table");
    offer_cycle = cycle;
    offer_segments;
    expect_read(ADDR_STATUS, 32'h0, 32'h1, "CONST_VALID with no valid table");
    expect_read(ADDR_CTRL, 32'h1, 32'hffffffff, "CTRL with no valid table");
    while (cycle < offer_cycle + BLOCKED_CYCLES)
      @(posedge clk);
    $display("INFO %0s: %0d segments taken, %0d ROIs left in %0d clk cycles with RUN set", case_name, seg_taken, roi_count - first, cycle - offer_cycle);
    if (roi_count != first)
      fail($sformatf("%0d ROIs left with no valid geometry table", roi_count - first));
    stop_engine;
  endtask

  // CASES
  task automatic reference_case(output reg usable);
    integer first;
    integer i;
    case_name = "reference";
    repeat (12)
      @(posedge clk);
    wait_phase(0);
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    repeat (12)
      @(posedge ctrl_clk);
    expect_read(ADDR_ID, 32'h53524F49, 32'hffffffff, "ID");
    read(ADDR_CONFIG);
    lanes = data[3:0];
    $display("INFO %0s: CONFIG reads %08h, %0d lanes", case_name, data, lanes);
    usable = 1'b0;
    if (resp !== OKAY || lanes < 5 || lanes > 8) begin
      fail($sformatf("CONFIG reads %08h (%0d)", data, resp));
      return;
    end
    if (LANES != 0 && lanes != LANES)
      fail($sformatf("CONFIG gives %0d lanes, the bench was built for %0d", lanes, LANES));
    read_files(usable);
    if (!usable)
      return;

    load(LOAD_ALL, "full load");
    start_engine(1'b1);
    first = roi_count;
    offer_segments;
    collect(first, reference_count);
    for (i = 0; i < reference_count; i = i + 1)
      reference[i] = roi_log[first + i];
    $display("INFO %0s: %0d ROIs from %0d segments", case_name, reference_count, SEGMENTS);
    if (reference_count == 0)
      fail("no ROI left");
    stop_engine;
  endtask

  task automatic core_reset_case;
    integer first;
    case_name = "core reset";
    core_reset(6);
    repeat (40)
      @(posedge clk);
    blocked_start;

    load(LOAD_GEOMETRY, "geometry reload");
    first = roi_count;
    start_engine(1'b1);
    compare_reference(first);
    stop_engine;
  endtask

  task automatic bist_case;
    integer first;
    case_name = "bist";
    bist_run;
    repeat (40)
      @(posedge clk);
    blocked_start;

    // The banks hold test patterns
    load(LOAD_ALL, "full reload");
    first = roi_count;
    start_engine(1'b1);
    compare_reference(first);
    stop_engine;
  endtask

  task automatic load_reset_case;
    integer first;
    case_name = "reset inside the load";
    load(LOAD_GEOMETRY, "geometry first");
    core_reset(6);
    repeat (40)
      @(posedge clk);
    load(LOAD_BANKS, "bank words after the core reset");
    blocked_start;

    load(LOAD_GEOMETRY, "geometry reload");
    first = roi_count;
    start_engine(1'b1);
    compare_reference(first);
    stop_engine;
  endtask

  task automatic ctrl_reset_case;
    integer first;
    case_name = "control reset";
    load(LOAD_ALL, "full load");
    ctrl_reset(6);
    expect_read(ADDR_CTRL, 32'h0, 32'hffffffff, "CTRL after the control reset");
    expect_read(ADDR_STATUS, 32'h0, 32'h1, "CONST_VALID after the control reset");

    // No reload
    first = roi_count;
    start_engine(1'b1);
    offer_segments;
    compare_reference(first);
    stop_engine;
  endtask

  // RUN
  reg usable;

  initial begin
    reference_case(usable);
    if (usable) begin
      core_reset_case;
      bist_case;
      load_reset_case;
      ctrl_reset_case;
    end
    verdict;
  end

  initial begin
    #5000000;
    $error("time-out");
    $finish;
  end

endmodule
