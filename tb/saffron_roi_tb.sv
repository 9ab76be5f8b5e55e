// Self-checking top-level testbench of the region-of-interest generator.
`timescale 1ns/1ps

module saffron_roi_tb;

  localparam SCAN_CHAINS   = 20;
  localparam LOAD_WORDS    = 16384;
  localparam CASE_SEGMENTS = 1024;
  localparam CASE_ROIS     = 4096;
  localparam STREAM_MAX    = 4096;
  localparam LATENCY_LIMIT = 56;
  localparam IDLE_SETTLE   = 100;      // clk cycles from the last access to the gate check
  localparam AXI_TIMEOUT   = 2000;     // ctrl_clk cycles for one access
  localparam OKAY          = 0;
  localparam SLVERR        = 2;
  localparam NO_RESPONSE   = -1;
  localparam NEVER         = 32'h7fffffff;

  localparam ADDR_ID        = 16'h0000;
  localparam ADDR_CONFIG    = 16'h0004;
  localparam ADDR_CTRL      = 16'h0008;
  localparam ADDR_STATUS    = 16'h000C;
  localparam ADDR_SEG_COUNT = 16'h0010;
  localparam ADDR_ROI_COUNT = 16'h0014;
  localparam ADDR_COV       = 16'h9000;
  localparam ADDR_GEOMETRY  = 16'hA000;

  localparam BACK_TO_BACK = 0;
  localparam INTERVAL     = 1;
  localparam AFTER_LAST   = 2;

  localparam READY_HIGH   = 0;
  localparam READY_RANDOM = 1;
  localparam READY_LOW    = 2;

  // CLOCKS

  real    period_ns;
  real    high_ns;
  real    low_ns;
  integer period_ps;
  reg     clk;
  reg     ctrl_clk;
  reg     ctrl_rise;           // this clk edge is also a ctrl_clk rising edge
  integer cycle;               // clk rising edges so far
  integer ctrl_cycle;          // ctrl_clk rising edges so far

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    ctrl_clk = 1'b0;
    ctrl_rise = 1'b0;
    cycle = 0;
    ctrl_cycle = 0;
    // verilator lint_off ZERODLY
    forever begin
      #(low_ns);
      ctrl_rise = ~ctrl_clk;
      cycle = cycle + 1;
      if (ctrl_rise)
        ctrl_cycle = ctrl_cycle + 1;
      clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(high_ns);
      clk = 1'b0;
    end
    // verilator lint_on ZERODLY
  end

  // DEVICE UNDER TEST

  reg                    rst_n;
  reg                    ctrl_rst_n;
  reg                    seg_valid;
  wire                   seg_ready;
  reg  [127:0]           seg_data;
  wire                   roi_valid;
  reg                    roi_ready;
  wire [63:0]            roi_data;
  reg                    pix_in_valid;
  reg  [127:0]           pix_in_data;
  wire                   pix_out_valid;
  wire [127:0]           pix_out_data;
  reg                    axi_awvalid;
  wire                   axi_awready;
  reg  [15:0]            axi_awaddr;
  reg                    axi_wvalid;
  wire                   axi_wready;
  reg  [31:0]            axi_wdata;
  reg  [3:0]             axi_wstrb;
  wire                   axi_bvalid;
  wire [1:0]             axi_bresp;
  reg                    axi_arvalid;
  wire                   axi_arready;
  reg  [15:0]            axi_araddr;
  wire                   axi_rvalid;
  wire [31:0]            axi_rdata;
  wire [1:0]             axi_rresp;
  reg                    test_mode;
  reg                    scan_en;
  reg  [SCAN_CHAINS-1:0] scan_in;
  wire [SCAN_CHAINS-1:0] scan_out;
  reg                    mbist_en;
  wire                   mbist_done;
  wire                   mbist_fail;

  saffron_roi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .seg_valid     (seg_valid),
    .seg_ready     (seg_ready),
    .seg_data      (seg_data),
    .roi_valid     (roi_valid),
    .roi_ready     (roi_ready),
    .roi_data      (roi_data),
    .pix_in_valid  (pix_in_valid),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_data  (pix_out_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'b000),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'b000),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (mbist_en),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ERRORS AND END OF RUN

  integer errors;
  reg     finished;
  integer watchdog_cycles;
  string  test_name;
  string  fault_name;          // SRAM master whose model plants faults in BIST
  integer phase;
  integer seg_done;            // segments whose last ROI has left
  integer roi_got;             // ROIs received in this stream
  integer seg_checked_total;
  integer roi_checked_total;
  integer pix_checked;

  task automatic fail(input string what);
    errors = errors + 1;
    if (errors <= 40 && !finished)
      $display("BENCH FAIL at %0.3f ns (cycle %0d): %s", $realtime, cycle, what);
  endtask

  // Print the verdict once, then hold the caller until the simulator stops
  task automatic finish_bench;
    if (!finished) begin
      $display("BENCH INFO %0s: %0d segments, %0d ROIs and %0d pixel words checked", test_name, seg_checked_total + seg_done, roi_checked_total + roi_got, pix_checked);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      finished = 1'b1;
      $finish;
    end
    forever
      @(posedge clk);
  endtask

  function automatic string resp_name(input integer resp);
    if (resp == OKAY)
      resp_name = "OKAY";
    else if (resp == SLVERR)
      resp_name = "SLVERR";
    else if (resp == NO_RESPONSE)
      resp_name = "no response";
    else
      resp_name = $sformatf("response %0d", resp);
  endfunction

  // Watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_bench;
    end
  end

  // PIXEL STREAM

  reg [128:0] pix_delay1;
  reg [128:0] pix_delay2;
  integer     pix_edges;

  always @(posedge clk) begin
    if (pix_edges >= 2) begin
      if ({pix_out_valid, pix_out_data} !== pix_delay2)
        fail($sformatf("pixel word %0h came out as %0h", pix_delay2, {pix_out_valid, pix_out_data}));
      pix_checked = pix_checked + 1;
    end
    pix_delay2 <= pix_delay1;
    pix_delay1 <= {pix_in_valid, pix_in_data};
    pix_edges = pix_edges + 1;

    pix_in_valid <= 1'b1;
    pix_in_data <= {$urandom, $urandom, $urandom, $urandom};
  end

  // TEST VECTORS

  reg [47:0]  load_mem [0:LOAD_WORDS];
  reg [127:0] seg_mem [0:CASE_SEGMENTS];
  reg [63:0]  roi_mem [0:CASE_ROIS];
  reg [31:0]  count_mem [0:CASE_SEGMENTS];
  integer     load_total;
  integer     seg_total;
  integer     roi_total;
  integer     lanes;
  integer     rounds;

  task automatic need_file(input string name);
    integer fd;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %0s", name));
      finish_bench;
    end
    $fclose(fd);
  endtask

  task automatic read_load_file;
    string name;
    name = $sformatf("tests/cases/load_L%0d.mem", lanes);
    need_file(name);
    $readmemh(name, load_mem);
    load_total = load_mem[0][31:0];
    if (^load_mem[0] === 1'bx || load_total < 1 || load_total > LOAD_WORDS) begin
      fail($sformatf("%0s holds %0d words", name, load_total));
      finish_bench;
    end
    if (^load_mem[load_total] === 1'bx) begin
      fail($sformatf("%0s ends before its word %0d", name, load_total));
      finish_bench;
    end
  endtask

  task automatic read_case(input string name);
    integer i;
    integer sum;
    integer nominal;
    for (i = 0; i <= CASE_SEGMENTS; i = i + 1) begin
      seg_mem[i] = 128'bx;
      count_mem[i] = 32'bx;
    end
    for (i = 0; i <= CASE_ROIS; i = i + 1)
      roi_mem[i] = 64'bx;
    need_file({"tests/cases/", name, "_seg.mem"});
    need_file({"tests/cases/", name, "_roi.mem"});
    need_file({"tests/cases/", name, "_count.mem"});
    $readmemh({"tests/cases/", name, "_seg.mem"}, seg_mem);
    $readmemh({"tests/cases/", name, "_roi.mem"}, roi_mem);
    $readmemh({"tests/cases/", name, "_count.mem"}, count_mem);
    seg_total = seg_mem[0][31:0];
    roi_total = roi_mem[0][31:0];

    // Sizes
    nominal = 0;
    if (name == "workload")
      nominal = 240;
    if (name == "partial")
      nominal = 40;
    if (name == "latency")
      nominal = 16;
    if (name == "short")
      nominal = 64;
    if (^seg_mem[0] === 1'bx || seg_total < 1 || seg_total > CASE_SEGMENTS || seg_total != nominal) begin
      fail($sformatf("case %0s has %0d segments, expected %0d", name, seg_total, nominal));
      finish_bench;
    end
    if (^roi_mem[0] === 1'bx || roi_total < 1 || roi_total > CASE_ROIS) begin
      fail($sformatf("case %0s has %0d ROIs", name, roi_total));
      finish_bench;
    end
    if (count_mem[0] !== seg_total) begin
      fail($sformatf("case %0s counts %0d segments in its count file, %0d in its segment file", name, count_mem[0], seg_total));
      finish_bench;
    end

    // Per-segment counts
    sum = 0;
    for (i = 1; i <= seg_total; i = i + 1) begin
      if (^seg_mem[i] === 1'bx)
        fail($sformatf("case %0s: segment %0d unreadable", name, i - 1));
      if (^count_mem[i] === 1'bx || count_mem[i] < 1 || count_mem[i] > 4)
        fail($sformatf("case %0s: segment %0d gives %0d ROIs", name, i - 1, count_mem[i]));
      else
        sum = sum + count_mem[i];
    end
    for (i = 1; i <= roi_total; i = i + 1) begin
      if (^roi_mem[i] === 1'bx)
        fail($sformatf("case %0s: ROI %0d unreadable", name, i - 1));
    end
    if (sum != roi_total) begin
      fail($sformatf("case %0s: counts add up to %0d ROIs, the ROI file holds %0d", name, sum, roi_total));
      finish_bench;
    end
  endtask

  function automatic reg is_geometry(input [15:0] addr);
    is_geometry = (addr >= ADDR_GEOMETRY && addr < ADDR_GEOMETRY + 16'h0080);
  endfunction

  // Low half of word index of a bank, the covariance bank being bank 8
  function automatic [15:0] bank_word(input integer bank, input integer index);
    integer addr;
    addr = 4096 + 4096 * bank + 8 * index;
    bank_word = addr[15:0];
  endfunction

  function automatic [15:0] geometry_word(input integer index);
    integer addr;
    addr = 40960 + 4 * index;
    geometry_word = addr[15:0];
  endfunction

  // Last load word written to an address, 0 when the load never writes it
  function automatic integer load_index(input [15:0] addr);
    integer i;
    load_index = 0;
    for (i = 1; i <= load_total; i = i + 1) begin
      if (load_mem[i][47:32] == addr)
        load_index = i;
    end
  endfunction

  function automatic [31:0] loaded_mask(input [15:0] addr);
    loaded_mask = (load_index(addr) != 0) ? 32'hffffffff : 32'h0;
  endfunction

  // Value a read of a loaded address returns
  function automatic [31:0] loaded_value(input [15:0] addr);
    integer i;
    i = load_index(addr);
    if (is_geometry(addr))
      loaded_value = {16'h0000, load_mem[i][15:0]};
    else
      loaded_value = load_mem[i][31:0];
  endfunction

  // ROI LINK AND SCOREBOARD

  integer roi_ready_mode;
  reg     seg_busy;
  integer seg_sent;            // segments accepted in this stream
  integer roi_due;             // ROIs of the accepted segments
  integer seg_since_reset;     // segments accepted since the last core reset
  integer roi_since_reset;     // ROIs received since the last core reset
  integer roi_left;            // ROIs still due for segment seg_done
  reg     roi_forbidden;
  integer seg_accept_cycle [0:STREAM_MAX-1];
  integer seg_done_cycle [0:STREAM_MAX-1];
  real    seg_done_time [0:STREAM_MAX-1];
  reg     roi_waiting;
  reg [63:0] roi_waiting_data;
  reg [3:0]  rst_history;

  always @(posedge clk) begin
    case (roi_ready_mode)
      READY_HIGH:
        roi_ready <= 1'b1;
      READY_RANDOM:
        roi_ready <= ($urandom_range(0, 1) != 0);
      default:
        roi_ready <= 1'b0;
    endcase
  end

  function automatic [127:0] stream_segment(input integer index);
    stream_segment = seg_mem[1 + index % seg_total];
  endfunction

  function automatic integer stream_count(input integer index);
    stream_count = count_mem[1 + index % seg_total];
  endfunction

  task automatic roi_transfer(input [63:0] word);
    reg [63:0]  expected;
    reg [127:0] segment;
    roi_since_reset = roi_since_reset + 1;
    if (roi_forbidden) begin
      fail($sformatf("ROI %0h left while none may leave", word));
    end
    else if (roi_got >= roi_due) begin
      fail($sformatf("ROI %0h left with no segment left to give it (%0d ROIs so far, %0d segments accepted)", word, roi_got, seg_sent));
      roi_got = roi_got + 1;
    end
    else begin
      expected = roi_mem[1 + roi_got % roi_total];
      segment = stream_segment(seg_done);
      if (word !== expected)
        fail($sformatf("ROI %0d of segment %0d is %016h, expected %016h", roi_got, seg_done, word, expected));
      else if (word[62:52] !== segment[127:117])
        fail($sformatf("ROI %0d carries tag %0h, its segment %0d has tag %0h", roi_got, word[62:52], seg_done, segment[127:117]));
      roi_got = roi_got + 1;
      roi_left = roi_left - 1;
      if (roi_left == 0) begin
        seg_done_cycle[seg_done] = cycle;
        seg_done_time[seg_done] = $realtime;
        seg_done = seg_done + 1;
        roi_left = stream_count(seg_done);
      end
    end
  endtask

  // Outputs are judged only once the first reset has acted, from the second
  // edge of its clock after it is seen low (specification, Resets); before
  // that they hold whatever the flops powered up with.
  reg     core_reset_acted;
  reg     ctrl_reset_acted;
  integer core_reset_edges;
  integer ctrl_reset_edges;

  initial begin
    core_reset_acted = 1'b0;
    ctrl_reset_acted = 1'b0;
    core_reset_edges = 0;
    ctrl_reset_edges = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges < 3)
      core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges >= 3)
      core_reset_acted <= 1'b1;
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_rst_n === 1'b0 && ctrl_reset_edges < 3)
      ctrl_reset_edges = ctrl_reset_edges + 1;
    if (ctrl_reset_edges >= 3)
      ctrl_reset_acted <= 1'b1;
  end

  always @(posedge clk) begin
    if (core_reset_acted !== 1'b1) begin
    end
    else if (roi_valid === 1'b1 && roi_ready === 1'b1)
      roi_transfer(roi_data);
    else if (rst_history == 4'hf && rst_n === 1'b1 && roi_valid !== 1'b0 && roi_valid !== 1'b1)
      fail("roi_valid unknown");

    // Valid held with its data until the transfer
    if (roi_waiting && rst_history == 4'hf && rst_n === 1'b1) begin
      if (roi_valid !== 1'b1 || roi_data !== roi_waiting_data)
        fail($sformatf("ROI %016h withdrawn or changed before its transfer", roi_waiting_data));
    end
    roi_waiting = (roi_valid === 1'b1 && roi_ready !== 1'b1);
    roi_waiting_data = roi_data;

    if (rst_history == 4'hf && rst_n === 1'b1 && seg_ready !== 1'b0 && seg_ready !== 1'b1)
      fail("seg_ready unknown");
    rst_history = {rst_history[2:0], rst_n === 1'b1};
  end

  // New stream, checked from its first ROI
  task automatic stream_start;
    seg_checked_total = seg_checked_total + seg_done;
    roi_checked_total = roi_checked_total + roi_got;
    seg_sent = 0;
    roi_due = 0;
    roi_got = 0;
    seg_done = 0;
    roi_left = stream_count(0);
  endtask

  task automatic wait_stream_done(input integer timeout);
    integer start;
    start = cycle;
    while ((seg_done < seg_sent || seg_busy) && cycle < start + timeout)
      @(posedge clk);
    if (seg_done < seg_sent || seg_busy)
      fail($sformatf("only %0d of %0d segments gave all their ROIs within %0d cycles", seg_done, seg_sent, timeout));

    // Nothing beyond the stream
    repeat (60)
      @(posedge clk);
    if (roi_got != roi_due)
      fail($sformatf("%0d ROIs received for %0d segments, expected %0d", roi_got, seg_sent, roi_due));
  endtask

  // Quiet outputs while the core is in reset or in BIST
  integer quiet_from;
  integer quiet_to;
  integer quiet_failures;

  always @(posedge clk) begin
    if (cycle >= quiet_from && cycle <= quiet_to) begin
      if (seg_ready !== 1'b0 || roi_valid !== 1'b0) begin
        quiet_failures = quiet_failures + 1;
        if (quiet_failures <= 3)
          fail($sformatf("seg_ready %b and roi_valid %b, both must be low", seg_ready, roi_valid));
      end
    end
  end

  // CLOCK GATES IN IDLE
  // The monitors of tb/idle_gates.sv, bound to every clock-gate cell, count
  // themselves and their gated edges while gate_watch is set. Sign-off's
  // bench may not reach inside the design, so it builds without them, and
  // then no monitor reports.

  reg     gate_watch;
  integer gate_cells;          // monitors that saw the watch window
  integer gate_edges;          // gated clock edges inside the window
  string  gate_first;          // monitor that saw the first of them

  task automatic check_idle_gates(input integer watched);
    if (gate_cells == 0)
      $display("BENCH INFO idle: no clock-gate monitor in this build, the idle gate check did not run");
    else if (gate_cells != 12 + lanes)
      fail($sformatf("idle: %0d clock-gate cells reported, %0d units have one", gate_cells, 12 + lanes));
    else if (gate_edges != 0)
      fail($sformatf("idle: %0d gated clock edges in %0d idle cycles, the first at %0s", gate_edges, watched, gate_first));
    else
      $display("BENCH INFO idle: all %0d unit clock gates closed for %0d cycles", gate_cells, watched);
  endtask

  // SEGMENT DRIVER

  integer drive_count;
  integer drive_mode;
  integer drive_interval;
  reg     drive_go;
  reg     seg_stop;
  integer seg_limit;

  always @(posedge clk) begin
    if (drive_go) begin
      drive_go = 1'b0;
      send_segments;
    end
  end

  task automatic send_segments;
    integer next_offer;
    reg     accepted;
    seg_limit = seg_sent + drive_count;
    next_offer = cycle;
    while (seg_sent < seg_limit && !seg_stop) begin
      if (drive_mode == INTERVAL) begin
        while (cycle < next_offer && !seg_stop)
          @(posedge clk);
      end
      if (drive_mode == AFTER_LAST) begin
        while (seg_done < seg_sent && !seg_stop)
          @(posedge clk);
      end
      next_offer = cycle + drive_interval;
      seg_valid <= 1'b1;
      seg_data <= stream_segment(seg_sent);
      accepted = 1'b0;
      while (!accepted && !seg_stop) begin
        @(posedge clk);
        accepted = (seg_ready === 1'b1);
      end
      if (accepted) begin
        roi_due = roi_due + stream_count(seg_sent);
        seg_accept_cycle[seg_sent] = cycle;
        seg_sent = seg_sent + 1;
        seg_since_reset = seg_since_reset + 1;
      end

      // Drop valid unless the next segment follows at once
      if (drive_mode == AFTER_LAST || (drive_mode == INTERVAL && cycle < next_offer))
        seg_valid <= 1'b0;
    end
    seg_valid <= 1'b0;
    seg_busy = 1'b0;
  endtask

  task automatic start_segments(input integer count, input integer mode, input integer interval);
    drive_count = count;
    drive_mode = mode;
    drive_interval = interval;
    seg_stop = 1'b0;
    seg_busy = 1'b1;
    drive_go = 1'b1;
  endtask

  task automatic stop_segments;
    seg_stop = 1'b1;
    while (seg_busy)
      @(posedge clk);
    seg_stop = 1'b0;
  endtask

  // CONTROL PORT DRIVER

  reg        axi_abort;
  integer    wr_issued;
  integer    wr_answered;
  integer    rd_issued;
  integer    rd_answered;
  reg        wr_busy;
  reg        rd_busy;
  integer    wr_resp;
  integer    rd_resp;
  reg [31:0] rd_data;
  integer    axi_quiet_from;
  integer    axi_quiet_to;
  integer    axi_quiet_failures;

  always @(posedge ctrl_clk) begin
    if (ctrl_reset_acted !== 1'b1) begin
    end
    else if (axi_bvalid === 1'b1 && wr_answered >= wr_issued)
      fail("write response with no write outstanding");
    else if (axi_bvalid === 1'b1)
      wr_answered = wr_answered + 1;
    if (ctrl_reset_acted !== 1'b1) begin
    end
    else if (axi_rvalid === 1'b1 && rd_answered >= rd_issued)
      fail("read response with no read outstanding");
    else if (axi_rvalid === 1'b1)
      rd_answered = rd_answered + 1;
    if (ctrl_cycle >= axi_quiet_from && ctrl_cycle <= axi_quiet_to) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000) begin
        axi_quiet_failures = axi_quiet_failures + 1;
        if (axi_quiet_failures <= 3)
          fail($sformatf("control port not quiet in reset: awready %b wready %b arready %b bvalid %b rvalid %b", axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
      end
    end
  end

  // Write with address and data offered after their own delays in ctrl_clk cycles
  task automatic axi_write(input [15:0] addr, input [31:0] data, input [3:0] strb, input integer aw_delay, input integer w_delay);
    integer aw_state;
    integer w_state;
    integer guard;
    wr_busy = 1'b1;
    wr_resp = NO_RESPONSE;
    wr_issued = wr_issued + 1;
    aw_state = 0;
    w_state = 0;
    guard = 0;
    while ((aw_state != 2 || w_state != 2) && !axi_abort && guard < AXI_TIMEOUT) begin
      if (aw_state == 0 && aw_delay <= 0) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= addr;
        aw_state = 1;
      end
      if (w_state == 0 && w_delay <= 0) begin
        axi_wvalid <= 1'b1;
        axi_wdata <= data;
        axi_wstrb <= strb;
        w_state = 1;
      end
      @(posedge ctrl_clk);
      guard = guard + 1;
      aw_delay = aw_delay - 1;
      w_delay = w_delay - 1;
      if (aw_state == 1 && axi_awready === 1'b1) begin
        axi_awvalid <= 1'b0;
        aw_state = 2;
      end
      if (w_state == 1 && axi_wready === 1'b1) begin
        axi_wvalid <= 1'b0;
        w_state = 2;
      end
    end

    // Response
    if (aw_state == 2 && w_state == 2) begin
      do begin
        @(posedge ctrl_clk);
        guard = guard + 1;
      end while (axi_bvalid !== 1'b1 && !axi_abort && guard < AXI_TIMEOUT);
      if (axi_bvalid === 1'b1)
        wr_resp = {30'd0, axi_bresp};
    end
    if (guard >= AXI_TIMEOUT)
      fail($sformatf("write to %04h not finished after %0d ctrl_clk cycles", addr, AXI_TIMEOUT));
    // Valids are dropped here only on abort or time-out. Verilator lost the valid
    // of the next access when a second non-blocking write hit it in the same step.
    if (aw_state != 2)
      axi_awvalid <= 1'b0;
    if (w_state != 2)
      axi_wvalid <= 1'b0;
    wr_busy = 1'b0;
  endtask

  task automatic axi_read(input [15:0] addr);
    integer guard;
    rd_busy = 1'b1;
    rd_resp = NO_RESPONSE;
    rd_data = 32'bx;
    rd_issued = rd_issued + 1;
    guard = 0;
    axi_arvalid <= 1'b1;
    axi_araddr <= addr;
    do begin
      @(posedge ctrl_clk);
      guard = guard + 1;
    end while (axi_arready !== 1'b1 && !axi_abort && guard < AXI_TIMEOUT);
    axi_arvalid <= 1'b0;

    // Response
    if (axi_arready === 1'b1) begin
      do begin
        @(posedge ctrl_clk);
        guard = guard + 1;
      end while (axi_rvalid !== 1'b1 && !axi_abort && guard < AXI_TIMEOUT);
      if (axi_rvalid === 1'b1) begin
        rd_resp = {30'd0, axi_rresp};
        rd_data = axi_rdata;
      end
    end
    if (guard >= AXI_TIMEOUT)
      fail($sformatf("read of %04h not finished after %0d ctrl_clk cycles", addr, AXI_TIMEOUT));
    rd_busy = 1'b0;
  endtask

  task automatic wait_ctrl_edge;
    @(posedge clk);
    while (!ctrl_rise)
      @(posedge clk);
  endtask

  task automatic write_expect(input [15:0] addr, input [31:0] data, input integer expected, input string what);
    axi_write(addr, data, 4'hf, 0, 0);
    if (wr_resp != expected)
      fail($sformatf("%0s: write of %08h to %04h answered %0s, expected %0s", what, data, addr, resp_name(wr_resp), resp_name(expected)));
  endtask

  task automatic read_expect(input [15:0] addr, input [31:0] value, input [31:0] mask, input integer expected, input string what);
    axi_read(addr);
    if (rd_resp != expected)
      fail($sformatf("%0s: read of %04h answered %0s, expected %0s", what, addr, resp_name(rd_resp), resp_name(expected)));
    else if (((rd_data ^ value) & mask) !== 32'h0)
      fail($sformatf("%0s: read of %04h gave %08h, expected %08h under mask %08h", what, addr, rd_data, value, mask));
  endtask

  task automatic read_status(output [31:0] value);
    axi_read(ADDR_STATUS);
    if (rd_resp != OKAY)
      fail($sformatf("STATUS read answered %0s", resp_name(rd_resp)));
    value = rd_data;
  endtask

  task automatic wait_status(input [31:0] value, input [31:0] mask, input integer timeout, input string what);
    reg [31:0] status;
    integer    start;
    start = cycle;
    read_status(status);
    while (((status ^ value) & mask) != 0 && cycle < start + timeout)
      read_status(status);
    if (((status ^ value) & mask) != 0)
      fail($sformatf("%0s: STATUS still %08h after %0d cycles", what, status, timeout));
  endtask

  // Bit of MBIST_MAP for one macro of a master, counted from STATUS bit 16
  function automatic integer map_bit(input string master, input integer macro);
    if (master == "ib")
      map_bit = macro;
    else if (master == "bank")
      map_bit = 4 + macro;
    else
      map_bit = lanes + 5 + macro;
  endfunction

  function automatic integer master_macros(input string master);
    if (master == "ib")
      master_macros = 4;
    else if (master == "bank")
      master_macros = lanes + 1;
    else
      master_macros = 2;
  endfunction

  // STATUS once BIST is done. MBIST_FAIL, in STATUS and on the port, must
  // equal the OR of MBIST_MAP. DRAINED and CONST_VALID are not judged.
  task automatic check_bist_map(input [14:0] map, input string what);
    reg [31:0] status;
    reg [31:0] expected;
    expected = {1'b0, map, 11'd0, |map, 1'b1, 3'b000};
    read_status(status);
    $display("BENCH INFO %0s: STATUS %08h", what, status);
    if ((status & 32'hfffffffc) !== expected)
      fail($sformatf("%0s: STATUS reads %08h, expected MBIST_MAP %04h, MBIST_FAIL %b and MBIST_DONE 1", what, status, map, |map));
    if (mbist_fail !== status[4] || mbist_fail !== |status[30:16])
      fail($sformatf("%0s: mbist_fail %b with STATUS %08h", what, mbist_fail, status));
  endtask

  // SEQUENCES

  task automatic power_on;
    repeat (10)
      @(posedge clk);
    wait_ctrl_edge;
    rst_n <= 1'b1;
    ctrl_rst_n <= 1'b1;
    repeat (8)
      @(posedge clk);
    wait_ctrl_edge;
  endtask

  task automatic read_config;
    read_expect(ADDR_ID, 32'h53524f49, 32'hffffffff, OKAY, "ID");
    axi_read(ADDR_CONFIG);
    lanes = {28'd0, rd_data[3:0]};
    rounds = {28'd0, rd_data[7:4]};
    if (rd_resp != OKAY || lanes < 5 || lanes > 8) begin
      fail($sformatf("CONFIG reads %08h (%0s)", rd_data, resp_name(rd_resp)));
      finish_bench;
    end
    if (rounds != (lanes <= 6 ? 4 : 3) || rd_data[31:8] != 0)
      fail($sformatf("CONFIG reads %08h, rounds do not match %0d lanes", rd_data, lanes));
  endtask

  task automatic bring_up(input string case_name);
    power_on;
    read_config;
    read_load_file;
    read_case(case_name);
    stream_start;
  endtask

  // Full tables and RUN on a new case, from power-on or after an earlier part
  // of the run has finished its stream
  task automatic restart(input string case_name, input reg first);
    if (first)
      bring_up(case_name);
    else begin
      write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");
      wait_status(32'h2, 32'h2, 400, "DRAINED");
      read_case(case_name);
      stream_start;
    end
    load_tables(1'b0);
    start_engine;
  endtask

  // Load words in file order; the timing of address and data rotates
  task automatic load_tables(input reg geometry_only);
    integer    i;
    reg [15:0] addr;
    for (i = 1; i <= load_total; i = i + 1) begin
      addr = load_mem[i][47:32];
      if (!geometry_only || is_geometry(addr)) begin
        axi_write(addr, load_mem[i][31:0], 4'hf, (i % 3 == 1) ? 1 : 0, (i % 3 == 2) ? 1 : 0);
        if (wr_resp != OKAY)
          fail($sformatf("load word %0d (%04h) answered %0s", i, addr, resp_name(wr_resp)));
      end
    end
  endtask

  task automatic start_engine;
    write_expect(ADDR_STATUS, 32'h1, OKAY, "CONST_VALID");
    write_expect(ADDR_CTRL, 32'h1, OKAY, "RUN");
    read_expect(ADDR_CTRL, 32'h1, 32'hffffffff, OKAY, "CTRL after RUN");
  endtask

  task automatic check_counters;
    repeat (20)
      @(posedge clk);
    read_expect(ADDR_SEG_COUNT, seg_since_reset % 65536, 32'hffffffff, OKAY, "SEG_COUNT");
    read_expect(ADDR_ROI_COUNT, roi_since_reset % 65536, 32'hffffffff, OKAY, "ROI_COUNT");
  endtask

  task automatic core_reset_pulse(input integer hold);
    integer fall;
    @(posedge clk);
    rst_n <= 1'b0;
    fall = cycle;
    quiet_from = fall + 3;
    quiet_to = NEVER;
    repeat (hold)
      @(posedge clk);
    rst_n <= 1'b1;
    quiet_to = cycle + 2;
    seg_since_reset = 0;
    roi_since_reset = 0;
  endtask

  // TESTS

  task automatic test_workload;
    integer first;
    integer last;
    real    rate;
    real    nominal;
    bring_up("workload");
    load_tables(1'b0);
    start_engine;
    $display("FIGURE lanes %0d", lanes);
    start_segments(seg_total, BACK_TO_BACK, 0);
    wait_stream_done(40 * seg_total + 2000);
    check_counters;

    // Steady-state rate, fill and drain excluded
    first = seg_total / 4;
    last = (3 * seg_total) / 4;
    if (seg_done > last) begin
      rate = (seg_done_cycle[last] - seg_done_cycle[first]) * 1.0 / (last - first);
      nominal = (lanes <= 6) ? 12.0 : 9.0;
      $display("FIGURE cycles_per_segment %0.2f", rate);
      $display("FIGURE workload_start_ns %0.3f", seg_done_time[first]);
      $display("FIGURE workload_end_ns %0.3f", seg_done_time[last]);
      if (rate > nominal + 0.1)
        fail($sformatf("%0.2f cycles a segment at %0d lanes, the schedule gives %0.0f", rate, lanes, nominal));
    end
    read_expect(ADDR_STATUS, 32'h0, 32'hffff0000, OKAY, "MBIST_MAP in func");
  endtask

  task automatic test_partial;
    real start_ns;
    bring_up("partial");
    load_tables(1'b0);
    start_engine;
    start_ns = $realtime;
    start_segments(seg_total, INTERVAL, 48);
    wait_stream_done(48 * seg_total + 2000);
    check_counters;
    if (seg_done == seg_total) begin
      $display("FIGURE partial_start_ns %0.3f", start_ns);
      $display("FIGURE partial_end_ns %0.3f", seg_done_time[seg_total - 1]);
    end
  endtask

  task automatic test_idle;
    real start_ns;
    bring_up("short");
    load_tables(1'b0);
    start_engine;
    roi_forbidden = 1'b1;
    start_ns = $realtime;

    // Every unit's clock gate closed once the last access has settled
    repeat (IDLE_SETTLE)
      @(posedge clk);
    gate_watch = 1'b1;
    repeat (2100 - IDLE_SETTLE)
      @(posedge clk);
    gate_watch = 1'b0;
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_idle_gates(2100 - IDLE_SETTLE);
    if (roi_since_reset != 0)
      fail("ROIs left with no segment sent");
    if (pix_checked < 2000)
      fail($sformatf("only %0d pixel words checked", pix_checked));
  endtask

  task automatic test_latency;
    integer k;
    integer worst;
    integer latency;
    bring_up("latency");
    load_tables(1'b0);
    start_engine;
    start_segments(seg_total, AFTER_LAST, 0);
    wait_stream_done(200 * seg_total + 2000);
    check_counters;
    worst = 0;
    for (k = 0; k < seg_done; k = k + 1) begin
      latency = seg_done_cycle[k] - seg_accept_cycle[k];
      if (latency > worst)
        worst = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("segment %0d took %0d cycles from acceptance to its last ROI", k, latency));
    end
    if (seg_done == seg_total)
      $display("FIGURE latency_cycles %0d", worst);
  endtask

  task automatic test_backpressure;
    integer low_run;
    integer start;
    bring_up("workload");
    load_tables(1'b0);
    start_engine;
    roi_ready_mode = READY_LOW;
    start_segments(3 * seg_total, BACK_TO_BACK, 0);

    // Fill both buffers
    low_run = 0;
    start = cycle;
    while (low_run < 200 && cycle < start + 15 * 3 * seg_total) begin
      @(posedge clk);
      if (seg_ready === 1'b0)
        low_run = low_run + 1;
      else
        low_run = 0;
    end
    if (low_run < 200)
      fail("seg_ready never stayed low with roi_ready held low");
    if (roi_got != 0)
      fail("ROIs transferred while roi_ready was low");
    $display("BENCH INFO backpressure: %0d segments held with roi_ready low", seg_sent);

    // Drain with random ready, finishing the segment on offer
    seg_limit = seg_sent + 1;
    roi_ready_mode = READY_RANDOM;
    wait_stream_done(30 * seg_sent + 4000);
    roi_ready_mode = READY_HIGH;
    check_counters;
  endtask

  task automatic test_core_reset(input reg first);
    integer    fall;
    reg        fall_on_edge;
    integer    hold;
    reg [15:0] bank_addr;
    restart("workload", first);
    roi_ready_mode = READY_RANDOM;
    stream_start;
    start_segments(seg_total, BACK_TO_BACK, 0);
    while (roi_got < 30)
      @(posedge clk);

    // Memory read in flight at the reset edge
    bank_addr = bank_word(0, 0);
    wait_ctrl_edge;
    fork
      axi_read(bank_word(0, 0));
    join_none
    @(posedge clk);
    while (!(ctrl_rise && axi_arvalid === 1'b1 && axi_arready === 1'b1))
      @(posedge clk);
    if (phase != 0)
      @(posedge clk);
    rst_n <= 1'b0;
    fall = cycle;
    fall_on_edge = ctrl_rise;
    quiet_from = fall + 3;
    quiet_to = NEVER;
    seg_stop = 1'b1;
    while (rd_busy)
      @(posedge clk);
    if (rd_resp != SLVERR)
      fail($sformatf("memory read in flight at the core reset answered %0s", resp_name(rd_resp)));
    stop_segments;
    $display("BENCH INFO core reset at cycle %0d, %0s, after %0d ROIs of %0d segments", fall, fall_on_edge ? "on a ctrl_clk rising edge" : "between ctrl_clk rising edges", roi_got, seg_sent);

    // Register and memory accesses in reset
    while (cycle < fall + 10)
      @(posedge clk);
    read_expect(ADDR_STATUS, 32'h4, 32'hffffffff, OKAY, "STATUS in core reset");
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL in core reset");
    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, "SEG_COUNT in core reset");
    read_expect(ADDR_ROI_COUNT, 32'h0, 32'hffffffff, OKAY, "ROI_COUNT in core reset");
    read_expect(ADDR_ID, 32'h53524f49, 32'hffffffff, OKAY, "ID in core reset");
    read_expect(bank_addr, 32'h0, 32'h0, SLVERR, "bank read in core reset");
    write_expect(ADDR_GEOMETRY, 32'h0, SLVERR, "geometry write in core reset");

    // Release on the same phase
    read_case("short");
    stream_start;
    hold = cycle - fall;
    while (hold < 16 || ctrl_rise != (phase == 0)) begin
      @(posedge clk);
      hold = cycle - fall;
    end
    rst_n <= 1'b1;
    quiet_to = cycle + 2;
    seg_since_reset = 0;
    roi_since_reset = 0;

    // Segment and access in the first cycle after release
    @(posedge clk);
    seg_valid <= 1'b1;
    seg_data <= stream_segment(0);
    start_segments(seg_total, BACK_TO_BACK, 0);
    if (!ctrl_rise)
      @(posedge clk);
    axi_read(bank_addr);
    if (rd_resp == OKAY && ((rd_data ^ loaded_value(bank_addr)) & loaded_mask(bank_addr)) != 0)
      fail($sformatf("bank word %04h reads %08h after the core reset, loaded %08h", bank_addr, rd_data, loaded_value(bank_addr)));
    else if (rd_resp != OKAY && rd_resp != SLVERR)
      fail($sformatf("bank read right after the core reset answered %0s", resp_name(rd_resp)));

    // Geometry only is reloaded
    wait_status(32'h0, 32'h4, 200, "core reset release");
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL after core reset");
    read_expect(ADDR_STATUS, 32'h0, 32'h1, OKAY, "CONST_VALID after core reset");
    read_expect(bank_addr, loaded_value(bank_addr), loaded_mask(bank_addr), OKAY, "lane bank word kept through core reset");
    read_expect(ADDR_COV, loaded_value(ADDR_COV), loaded_mask(ADDR_COV), OKAY, "covariance word kept through core reset");
    if (roi_since_reset != 0)
      fail("ROIs left before CONST_VALID and RUN were set again");
    load_tables(1'b1);
    start_engine;
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
  endtask

  task automatic test_ctrl_reset(input reg first);
    integer    fall;
    reg [15:0] word_addr;
    reg [31:0] new_low;
    reg [31:0] new_high;
    reg [31:0] low;
    reg [31:0] high;
    reg        aw_seen;
    reg        w_seen;
    reg        kept;
    reg        loaded;
    integer    index;
    integer    done_then;
    restart("workload", first);
    roi_ready_mode = READY_HIGH;
    start_segments(seg_total, BACK_TO_BACK, 0);
    while (roi_got < 30)
      @(posedge clk);

    // Bank word with its high half in flight at the reset edge
    word_addr = bank_word(0, 5);
    if (load_index(word_addr) == 0 || load_index(word_addr + 4) == 0)
      fail($sformatf("the load does not write lane bank 0 word 5 (%04h)", word_addr));
    new_low = ~loaded_value(word_addr);
    new_high = ~loaded_value(word_addr + 4);
    wait_ctrl_edge;
    write_expect(word_addr, new_low, OKAY, "low half staged");
    fork
      axi_write(word_addr + 4, new_high, 4'hf, 0, 0);
    join_none
    aw_seen = 1'b0;
    w_seen = 1'b0;
    while (!(aw_seen && w_seen)) begin
      @(posedge clk);
      if (ctrl_rise && axi_awvalid === 1'b1 && axi_awready === 1'b1)
        aw_seen = 1'b1;
      if (ctrl_rise && axi_wvalid === 1'b1 && axi_wready === 1'b1)
        w_seen = 1'b1;
    end
    if (phase != 0)
      @(posedge clk);
    ctrl_rst_n <= 1'b0;
    axi_abort = 1'b1;
    fall = ctrl_cycle;
    axi_quiet_from = fall + 3;
    axi_quiet_to = NEVER;
    $display("BENCH INFO control reset at cycle %0d, %0s, after %0d ROIs of %0d segments", cycle, ctrl_rise ? "on a ctrl_clk rising edge" : "between ctrl_clk rising edges", roi_got, seg_sent);
    while (wr_busy)
      @(posedge clk);
    axi_abort = 1'b0;

    // Engine drains, segments stay queued
    repeat (200)
      @(posedge clk);
    done_then = seg_done;
    repeat (200)
      @(posedge clk);
    if (seg_done != done_then)
      fail($sformatf("segments still finishing %0d cycles after the control reset", 400));
    if (seg_done >= seg_total)
      fail("no segment left queued at the control reset");

    // Release, access in the first ctrl_clk cycle
    wait_ctrl_edge;
    ctrl_rst_n <= 1'b1;
    axi_quiet_to = ctrl_cycle + 2;
    wr_answered = wr_issued;
    rd_answered = rd_issued;
    @(posedge ctrl_clk);
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL after control reset");
    wait_status(32'h2, 32'h7, 200, "STATUS after control reset");

    // Bank words around the one in flight
    for (index = 3; index <= 7; index = index + 1) begin
      axi_read(bank_word(0, index));
      low = rd_data;
      if (rd_resp != OKAY)
        fail($sformatf("bank read of word %0d answered %0s", index, resp_name(rd_resp)));
      axi_read(bank_word(0, index) + 4);
      high = rd_data;
      if (rd_resp != OKAY)
        fail($sformatf("bank read of word %0d answered %0s", index, resp_name(rd_resp)));
      kept = (low === loaded_value(bank_word(0, index)) && high === loaded_value(bank_word(0, index) + 4));
      loaded = (load_index(bank_word(0, index)) != 0 && load_index(bank_word(0, index) + 4) != 0);
      if (index == 5 && low === new_low && high === new_high) begin
        $display("BENCH INFO the bank write accepted before the control reset was done");
        write_expect(word_addr, loaded_value(word_addr), OKAY, "restore low half");
        write_expect(word_addr + 4, loaded_value(word_addr + 4), OKAY, "restore high half");
      end
      else if (loaded && !kept)
        fail($sformatf("lane bank 0 word %0d reads %08h_%08h after the control reset", index, high, low));
    end

    // Queued segments resume
    start_engine;
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
  endtask

  task automatic test_axi;
    integer    bank;
    integer    word;
    reg [15:0] addr;
    reg [31:0] low;
    reg [31:0] high;
    reg [31:0] value;
    bring_up("short");

    // Reset values
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL reset value");
    read_expect(ADDR_STATUS, 32'h0, 32'hfffffffd, OKAY, "STATUS reset value");
    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, "SEG_COUNT reset value");
    read_expect(ADDR_ROI_COUNT, 32'h0, 32'hffffffff, OKAY, "ROI_COUNT reset value");
    read_expect(ADDR_STATUS, 32'h0, 32'hffff0000, OKAY, "MBIST_MAP reset value");

    // Unmapped addresses and missing lane banks
    read_expect(16'h0018, 32'h0, 32'hffffffff, SLVERR, "unmapped");
    read_expect(16'h0ffc, 32'h0, 32'hffffffff, SLVERR, "unmapped");
    read_expect(16'ha080, 32'h0, 32'hffffffff, SLVERR, "unmapped");
    read_expect(16'hb000, 32'h0, 32'hffffffff, SLVERR, "unmapped");
    read_expect(16'hfffc, 32'h0, 32'hffffffff, SLVERR, "unmapped");
    write_expect(16'h0018, 32'h1, SLVERR, "unmapped");
    write_expect(16'hb000, 32'h1, SLVERR, "unmapped");
    for (bank = lanes; bank < 8; bank = bank + 1) begin
      addr = bank_word(bank, 0);
      read_expect(addr, 32'h0, 32'hffffffff, SLVERR, "lane bank beyond LANES");
      read_expect(addr + 16'h0ffc, 32'h0, 32'hffffffff, SLVERR, "lane bank beyond LANES");
      write_expect(addr, 32'h1, SLVERR, "low half beyond LANES");
      write_expect(addr + 4, 32'h1, SLVERR, "lane bank beyond LANES");
    end

    // Read-only registers
    write_expect(ADDR_ID, 32'h0, SLVERR, "ID write");
    write_expect(ADDR_CONFIG, 32'h0, SLVERR, "CONFIG write");
    write_expect(ADDR_SEG_COUNT, 32'h5, SLVERR, "SEG_COUNT write");
    write_expect(ADDR_ROI_COUNT, 32'h5, SLVERR, "ROI_COUNT write");
    read_expect(ADDR_ID, 32'h53524f49, 32'hffffffff, OKAY, "ID after write");
    read_expect(ADDR_CONFIG, {24'h0, rounds[3:0], lanes[3:0]}, 32'hffffffff, OKAY, "CONFIG after write");
    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, "SEG_COUNT after write");
    read_expect(ADDR_ROI_COUNT, 32'h0, 32'hffffffff, OKAY, "ROI_COUNT after write");
    write_expect(ADDR_STATUS, 32'hffffffff, OKAY, "STATUS write");
    read_expect(ADDR_STATUS, 32'h2, 32'hffffffff, OKAY, "STATUS RO bits after write, no geometry loaded");
    write_expect(ADDR_STATUS, 32'h0fff0000, OKAY, "STATUS write");
    read_expect(ADDR_STATUS, 32'h0, 32'hffff0000, OKAY, "MBIST_MAP after write");
    write_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS write");
    write_expect(ADDR_CTRL, 32'hfffffffe, OKAY, "CTRL unused bits");
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL unused bits");

    // Partial write strobes, on loaded tables
    load_tables(1'b0);
    write_expect(ADDR_STATUS, 32'hffffffff, OKAY, "STATUS write");
    read_expect(ADDR_STATUS, 32'h3, 32'hffffffff, OKAY, "STATUS RO bits after write, geometry loaded");
    write_expect(ADDR_STATUS, 32'h0, OKAY, "STATUS write");
    axi_write(ADDR_CTRL, 32'h1, 4'b0001, 0, 0);
    if (wr_resp != SLVERR)
      fail($sformatf("CTRL write with wstrb 0001 answered %0s", resp_name(wr_resp)));
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL after partial strobe");
    axi_write(ADDR_GEOMETRY, 32'h1234, 4'b0011, 1, 0);
    if (wr_resp != SLVERR)
      fail($sformatf("geometry write with wstrb 0011 answered %0s", resp_name(wr_resp)));
    read_expect(ADDR_GEOMETRY, loaded_value(ADDR_GEOMETRY), 32'hffffffff, OKAY, "geometry after partial strobe");
    addr = bank_word(0, 300);
    write_expect(addr, 32'h01234567, OKAY, "staging");
    axi_write(addr, 32'h89abcdef, 4'b0111, 0, 1);
    if (wr_resp != SLVERR)
      fail($sformatf("low-half write with wstrb 0111 answered %0s", resp_name(wr_resp)));
    write_expect(addr + 4, 32'h76543210, OKAY, "high half");
    read_expect(addr, 32'h01234567, 32'hffffffff, OKAY, "staged half kept through a refused write");
    axi_write(addr + 4, 32'h0, 4'b1110, 0, 0);
    if (wr_resp != SLVERR)
      fail($sformatf("high-half write with wstrb 1110 answered %0s", resp_name(wr_resp)));
    read_expect(addr + 4, 32'h76543210, 32'hffffffff, OKAY, "high half after partial strobe");

    // Write and read waiting together, write first
    wait_ctrl_edge;
    value = loaded_value(geometry_word(1)) ^ 32'h00005a5a;
    fork
      axi_write(geometry_word(1), value, 4'hf, 0, 0);
      axi_read(geometry_word(1));
    join
    if (wr_resp != OKAY || rd_resp != OKAY || rd_data !== {16'h0, value[15:0]})
      fail($sformatf("geometry write and read together: %0s, then %0s with %08h, expected %08h", resp_name(wr_resp), resp_name(rd_resp), rd_data, {16'h0, value[15:0]}));
    wait_ctrl_edge;
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hf, 0, 0);
      axi_read(ADDR_CTRL);
    join
    if (wr_resp != OKAY || rd_resp != OKAY || rd_data !== 32'h1)
      fail($sformatf("CTRL write and read together: %0s, then %0s with %08h", resp_name(wr_resp), resp_name(rd_resp), rd_data));
    write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");
    write_expect(geometry_word(1), loaded_value(geometry_word(1)), OKAY, "geometry restore");

    // Bank round trips
    for (bank = 0; bank <= lanes; bank = bank + 1) begin
      addr = bank_word((bank == lanes) ? 8 : bank, 400 + bank);
      low = $urandom;
      high = $urandom;
      write_expect(addr, low, OKAY, "bank low half");
      write_expect(addr + 4, high, OKAY, "bank high half");
      read_expect(addr, low, 32'hffffffff, OKAY, "bank low half round trip");
      read_expect(addr + 4, high, 32'hffffffff, OKAY, "bank high half round trip");
    end

    // Geometry round trip, then the loaded table back
    for (word = 0; word < 32; word = word + 1) begin
      value = $urandom;
      write_expect(geometry_word(word), value, OKAY, "geometry round trip");
      read_expect(geometry_word(word), {16'h0, value[15:0]}, 32'hffffffff, OKAY, "geometry round trip");
    end
    load_tables(1'b1);
    for (word = 0; word < 32; word = word + 1) begin
      addr = geometry_word(word);
      if (load_index(addr) != 0)
        read_expect(addr, loaded_value(addr), 32'hffffffff, OKAY, "geometry reloaded");
    end

    // Memory accesses while RUN is 1
    addr = bank_word(0, 0);
    write_expect(ADDR_CTRL, 32'h1, OKAY, "RUN");
    read_expect(addr, 32'h0, 32'h0, SLVERR, "bank read with RUN 1");
    write_expect(ADDR_GEOMETRY, 32'h0, SLVERR, "geometry write with RUN 1");
    write_expect(bank_word(0, 301), 32'h0, OKAY, "staging with RUN 1");
    write_expect(bank_word(0, 301) + 4, 32'h0, SLVERR, "bank write with RUN 1");
    write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");
    read_expect(ADDR_GEOMETRY, loaded_value(ADDR_GEOMETRY), 32'hffffffff, OKAY, "geometry after a refused write");

    // RUN 1 write and bank read together
    wait_ctrl_edge;
    fork
      axi_write(ADDR_CTRL, 32'h1, 4'hf, 0, 0);
      axi_read(addr);
    join
    if (wr_resp != OKAY || rd_resp != SLVERR)
      fail($sformatf("RUN 1 write and bank read together answered %0s and %0s", resp_name(wr_resp), resp_name(rd_resp)));
    write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");

    // RUN 0 write and bank read together with segments in flight
    start_engine;
    start_segments(seg_total, BACK_TO_BACK, 0);
    while (roi_got < 4)
      @(posedge clk);
    wait_ctrl_edge;
    fork
      axi_write(ADDR_CTRL, 32'h0, 4'hf, 0, 0);
      axi_read(addr);
    join
    if (wr_resp != OKAY || rd_resp != SLVERR)
      fail($sformatf("RUN 0 write and bank read before the drain answered %0s and %0s", resp_name(wr_resp), resp_name(rd_resp)));
    wait_status(32'h2, 32'h2, 400, "DRAINED");
    read_expect(addr, loaded_value(addr), loaded_mask(addr), OKAY, "bank read after the drain");
    write_expect(ADDR_CTRL, 32'h1, OKAY, "RUN again");
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
  endtask

  task automatic test_bist;
    integer    start;
    reg [15:0] bank_addr;
    bring_up("workload");
    load_tables(1'b0);
    start_engine;
    stream_start;
    start_segments(seg_total, BACK_TO_BACK, 0);
    while (roi_got < 30)
      @(posedge clk);

    // Into BIST through a core reset
    @(posedge clk);
    rst_n <= 1'b0;
    quiet_from = cycle + 3;
    quiet_to = NEVER;
    seg_stop = 1'b1;
    repeat (2)
      @(posedge clk);
    mbist_en <= 1'b1;
    stop_segments;
    read_case("short");
    stream_start;
    roi_forbidden = 1'b1;
    repeat (8)
      @(posedge clk);
    rst_n <= 1'b1;
    seg_since_reset = 0;
    roi_since_reset = 0;
    start_segments(seg_total, BACK_TO_BACK, 0);

    // During BIST
    bank_addr = bank_word(0, 0);
    repeat (20)
      @(posedge clk);
    read_expect(bank_addr, 32'h0, 32'h0, SLVERR, "bank read in BIST");
    write_expect(ADDR_GEOMETRY, 32'h0, SLVERR, "geometry write in BIST");
    start = cycle;
    while (mbist_done !== 1'b1 && cycle < start + 200000)
      @(posedge clk);
    if (mbist_done !== 1'b1) begin
      fail("mbist_done not raised");
      finish_bench;
    end
    $display("BENCH INFO BIST done after %0d cycles", cycle - start + 20);
    if (mbist_fail !== 1'b0)
      fail($sformatf("mbist_fail is %b", mbist_fail));
    read_expect(ADDR_STATUS, 32'h08, 32'h18, OKAY, "STATUS after BIST");
    check_bist_map(15'h0, "clean BIST");
    if (seg_sent != 0)
      fail("segment accepted in BIST");

    // Out of BIST through a core reset
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2)
      @(posedge clk);
    mbist_en <= 1'b0;
    repeat (8)
      @(posedge clk);
    rst_n <= 1'b1;
    quiet_to = cycle + 2;
    repeat (10)
      @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b after the core reset", mbist_done, mbist_fail));
    wait_status(32'h0, 32'h4, 200, "core reset release");
    read_expect(ADDR_STATUS, 32'h0, 32'h19, OKAY, "STATUS after BIST exit");
    read_expect(ADDR_STATUS, 32'h0, 32'hffff0000, OKAY, "MBIST_MAP after BIST exit");
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL after BIST exit");

    // RUN without CONST_VALID pops nothing
    write_expect(ADDR_CTRL, 32'h1, OKAY, "RUN without CONST_VALID");
    read_expect(ADDR_CTRL, 32'h1, 32'hffffffff, OKAY, "RUN without CONST_VALID");
    repeat (400)
      @(posedge clk);
    if (seg_sent == 0)
      fail("no segment accepted after BIST");

    // Full reload
    write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");
    wait_status(32'h2, 32'h2, 200, "DRAINED");
    load_tables(1'b0);
    roi_forbidden = 1'b0;
    start_engine;
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
  endtask

  // Both resets, each with its edges on either clk phase
  task automatic test_resets;
    phase = 0;
    test_core_reset(1'b1);
    phase = 1;
    test_core_reset(1'b0);
    phase = 0;
    test_ctrl_reset(1'b0);
    phase = 1;
    test_ctrl_reset(1'b0);
  endtask

  // BIST sessions on the fault models of the SRAMs. The model of the master
  // named by +fault plants no fault in the first session, then a read bit
  // stuck at 0, a read bit stuck at 1 and a coupling fault, one a session.
  task automatic test_bist_faults;
    integer session;
    integer start;
    reg     expected;
    integer macro;
    reg [14:0] map;
    bring_up("short");
    roi_forbidden = 1'b1;
    for (session = 0; session < 4; session = session + 1) begin

      // Each session starts from a core reset with mbist_en high
      @(posedge clk);
      rst_n <= 1'b0;
      quiet_from = cycle + 3;
      quiet_to = NEVER;
      repeat (2)
        @(posedge clk);
      mbist_en <= 1'b1;
      repeat (8)
        @(posedge clk);
      rst_n <= 1'b1;

      start = cycle;
      while (mbist_done !== 1'b1 && cycle < start + 200000)
        @(posedge clk);
      if (mbist_done !== 1'b1) begin
        fail($sformatf("mbist_done not raised in session %0d", session));
        finish_bench;
      end
      expected = (session != 0);
      $display("BENCH INFO %0s BIST session %0d done after %0d cycles, mbist_fail %b", fault_name, session, cycle - start, mbist_fail);
      if (mbist_fail !== expected)
        fail($sformatf("%0s BIST session %0d ends with mbist_fail %b, expected %b", fault_name, session, mbist_fail, expected));
      check_bist_map(expected ? 15'd1 << map_bit(fault_name, 0) : 15'd0, $sformatf("%0s BIST session %0d", fault_name, session));
    end

    // One session for each further macro of the master, its fault alone.
    // The core reset between sessions is held until STATUS has been read in
    // it, because only that reset clears MBIST_MAP.
    map = 15'd0;
    for (session = 4; session < 3 + master_macros(fault_name); session = session + 1) begin
      macro = session - 3;
      @(posedge clk);
      rst_n <= 1'b0;
      quiet_from = cycle + 3;
      quiet_to = NEVER;
      wait_status(32'h4, 32'h4, 200, "core reset between BIST sessions");
      read_expect(ADDR_STATUS, 32'h4, 32'hffffffff, OKAY, "STATUS in core reset after a failed BIST session");
      repeat (8)
        @(posedge clk);
      rst_n <= 1'b1;

      start = cycle;
      while (mbist_done !== 1'b1 && cycle < start + 200000)
        @(posedge clk);
      if (mbist_done !== 1'b1) begin
        fail($sformatf("mbist_done not raised in session %0d", session));
        finish_bench;
      end
      $display("BENCH INFO %0s BIST session %0d done after %0d cycles on macro %0d, mbist_fail %b", fault_name, session, cycle - start, macro, mbist_fail);
      if (mbist_fail !== 1'b1)
        fail($sformatf("%0s BIST session %0d on macro %0d ends with mbist_fail %b, expected 1", fault_name, session, macro, mbist_fail));
      map = 15'd1 << map_bit(fault_name, macro);
      check_bist_map(map, $sformatf("%0s BIST session %0d on macro %0d", fault_name, session, macro));
    end

    // A control reset leaves MBIST_MAP as it is
    wait_ctrl_edge;
    ctrl_rst_n <= 1'b0;
    axi_quiet_from = ctrl_cycle + 3;
    axi_quiet_to = NEVER;
    repeat (20)
      @(posedge clk);
    wait_ctrl_edge;
    ctrl_rst_n <= 1'b1;
    axi_quiet_to = ctrl_cycle + 2;
    @(posedge ctrl_clk);
    check_bist_map(map, $sformatf("%0s BIST session %0d after a control reset", fault_name, session - 1));

    // Out of BIST, then the short case on the reloaded tables
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2)
      @(posedge clk);
    mbist_en <= 1'b0;
    repeat (8)
      @(posedge clk);
    rst_n <= 1'b1;
    quiet_to = cycle + 2;
    seg_since_reset = 0;
    roi_since_reset = 0;
    repeat (10)
      @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("mbist_done %b and mbist_fail %b after the core reset", mbist_done, mbist_fail));
    wait_status(32'h0, 32'h4, 200, "core reset release");
    read_expect(ADDR_STATUS, 32'h0, 32'hffff0000, OKAY, "MBIST_MAP in func after failed BIST sessions");
    roi_forbidden = 1'b0;
    load_tables(1'b0);
    start_engine;
    start_segments(seg_total, BACK_TO_BACK, 0);
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
  endtask

  task automatic test_hazards;
    reg [31:0] value;
    bring_up("short");
    load_tables(1'b0);
    start_engine;

    // Geometry write right after RUN is cleared
    start_segments(4, BACK_TO_BACK, 0);
    while (seg_sent < 1)
      @(posedge clk);
    repeat (8)
      @(posedge clk);
    wait_ctrl_edge;
    value = loaded_value(ADDR_GEOMETRY) ^ 32'h00005a5a;
    write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");
    write_expect(ADDR_GEOMETRY, value, SLVERR, "geometry write before the drain");
    wait_status(32'h2, 32'h2, 400, "DRAINED");
    read_expect(ADDR_GEOMETRY, loaded_value(ADDR_GEOMETRY), 32'hffffffff, OKAY, "geometry after a refused write");
    write_expect(ADDR_CTRL, 32'h1, OKAY, "RUN again");
    wait_stream_done(400);

    // Plain core reset with RUN 1
    core_reset_pulse(8);
    wait_status(32'h0, 32'h4, 200, "core reset release");
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, "CTRL after core reset");
    read_expect(ADDR_STATUS, 32'h0, 32'h1, OKAY, "CONST_VALID after core reset");
    stream_start;
    roi_forbidden = 1'b1;
    start_segments(seg_total, INTERVAL, 20);
    repeat (300)
      @(posedge clk);
    write_expect(ADDR_CTRL, 32'h1, OKAY, "RUN alone");
    repeat (300)
      @(posedge clk);
    write_expect(ADDR_CTRL, 32'h0, OKAY, "RUN off");
    load_tables(1'b1);
    roi_forbidden = 1'b0;
    start_engine;
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
  endtask

  // RESET CASES OF RELEASE 1.4

  string  case_label;
  integer case_errors;
  integer bist_cycles;         // length of an uncut BIST session

  task automatic case_begin(input string label);
    case_label = $sformatf("%0s, phase %0d", label, phase);
    case_errors = errors;
    $display("BENCH INFO %0s: start at cycle %0d", case_label, cycle);
  endtask

  task automatic case_end;
    if (errors == case_errors)
      $display("BENCH INFO %0s: passed", case_label);
    else
      $display("BENCH FAIL %0s: %0d errors", case_label, errors - case_errors);
  endtask

  // Next clk edge of the phase under test: a ctrl_clk rising edge in phase 0,
  // the edge between two of them in phase 1
  task automatic wait_phase_edge;
    @(posedge clk);
    while (ctrl_rise != (phase == 0))
      @(posedge clk);
  endtask

  // Every word of the load file read back. The geometry table reads 0 after a
  // core reset.
  task automatic check_tables(input reg geometry_cleared, input string what);
    integer    i;
    integer    words;
    integer    wrong;
    reg [15:0] addr;
    reg [31:0] expected;
    words = 0;
    wrong = 0;
    for (i = 1; i <= load_total; i = i + 1) begin
      addr = load_mem[i][47:32];
      if (load_index(addr) == i) begin
        expected = (geometry_cleared && is_geometry(addr)) ? 32'h0 : loaded_value(addr);
        axi_read(addr);
        words = words + 1;
        if (rd_resp != OKAY || rd_data !== expected) begin
          wrong = wrong + 1;
          if (wrong <= 4)
            fail($sformatf("%0s: %04h reads %08h (%0s), expected %08h", what, addr, rd_data, resp_name(rd_resp), expected));
        end
      end
    end
    if (wrong != 0)
      fail($sformatf("%0s: %0d of %0d words differ", what, wrong, words));
    else
      $display("BENCH INFO %0s: %0d words as expected", what, words);
  endtask

  // Control reset from this time step, held for 8 ctrl_clk cycles and
  // released on the phase under test. An access still open once the reset
  // has acted is abandoned, since its answer is dropped.
  task automatic ctrl_reset_pulse;
    integer fall;
    ctrl_rst_n <= 1'b0;
    fall = ctrl_cycle;
    axi_quiet_from = fall + 3;
    axi_quiet_to = NEVER;
    repeat (3)
      @(posedge ctrl_clk);
    axi_abort = 1'b1;
    while (wr_busy || rd_busy)
      @(posedge clk);
    axi_abort = 1'b0;
    while (ctrl_cycle < fall + 8)
      @(posedge clk);
    wait_phase_edge;
    ctrl_rst_n <= 1'b1;
    axi_quiet_to = ctrl_cycle + 2;
    wr_answered = wr_issued;
    rd_answered = rd_issued;
    @(posedge ctrl_clk);
  endtask

  // Case 1. The engine is stopped, so every bank write is granted. The reset
  // falls from one ctrl_clk cycle before the high half is offered to four
  // after it, on another bank each time.
  task automatic eco_bank_write_reset;
    integer    slot;
    integer    offset;
    integer    bank;
    integer    index;
    integer    answer;
    integer    left_out;
    integer    written;
    reg [15:0] word_addr;
    reg [15:0] spare_addr;
    reg [31:0] new_low;
    reg [31:0] new_high;
    reg [31:0] low;
    reg [31:0] high;
    string     outcome;
    case_begin("case 1, control reset in a bank write");
    left_out = 0;
    written = 0;
    for (slot = 0; slot <= lanes; slot = slot + 1) begin
      offset = slot - 1;
      bank = (slot == lanes) ? 8 : slot;
      index = (7 + 3 * slot + phase) % 32;
      word_addr = bank_word(bank, index);
      if (load_index(word_addr) == 0 || load_index(word_addr + 4) == 0)
        fail($sformatf("%0s: the load does not write bank %0d word %0d", case_label, bank, index));
      new_low = ~loaded_value(word_addr);
      new_high = ~loaded_value(word_addr + 4);
      write_expect(word_addr, new_low, OKAY, {case_label, ", low half staged"});

      // Reset around the high half
      wait_ctrl_edge;
      fork
        axi_write(word_addr + 4, new_high, 4'hf, 0, 0);
      join_none
      if (offset >= 0) begin
        wait_ctrl_edge;
        repeat (offset)
          wait_ctrl_edge;
      end
      if (phase != 0)
        @(posedge clk);
      ctrl_reset_pulse;
      answer = wr_resp;

      // Word in flight, read first after the release
      axi_read(word_addr);
      low = rd_data;
      if (rd_resp != OKAY)
        fail($sformatf("%0s: low half read answered %0s", case_label, resp_name(rd_resp)));
      axi_read(word_addr + 4);
      high = rd_data;
      if (rd_resp != OKAY)
        fail($sformatf("%0s: high half read answered %0s", case_label, resp_name(rd_resp)));
      if (low === loaded_value(word_addr) && high === loaded_value(word_addr + 4)) begin
        outcome = "left out";
        left_out = left_out + 1;
        if (answer == OKAY)
          fail($sformatf("%0s: write to bank %0d word %0d answered OKAY, the bank holds the old word", case_label, bank, index));
      end
      else if (low === new_low && high === new_high) begin
        outcome = "written";
        written = written + 1;
        write_expect(word_addr, loaded_value(word_addr), OKAY, {case_label, ", restore low half"});
        write_expect(word_addr + 4, loaded_value(word_addr + 4), OKAY, {case_label, ", restore high half"});
      end
      else begin
        outcome = "broken";
        fail($sformatf("%0s: bank %0d word %0d reads %08h_%08h, loaded %08h_%08h, written %08h_%08h", case_label, bank, index,
                       high, low, loaded_value(word_addr + 4), loaded_value(word_addr), new_high, new_low));
      end
      $display("BENCH INFO %0s: reset %0d ctrl_clk cycles after the offer, bank %0d word %0d %0s, answer %0s", case_label, offset, bank, index, outcome, resp_name(answer));

      // A new word after the release
      spare_addr = bank_word(bank, 480 + slot);
      low = $urandom;
      high = $urandom;
      write_expect(spare_addr, low, OKAY, {case_label, ", low half after release"});
      write_expect(spare_addr + 4, high, OKAY, {case_label, ", high half after release"});
      read_expect(spare_addr, low, 32'hffffffff, OKAY, {case_label, ", low half after release"});
      read_expect(spare_addr + 4, high, 32'hffffffff, OKAY, {case_label, ", high half after release"});
    end

    // The sweep must see both outcomes, or it no longer crosses the reset edge
    if (left_out == 0 || written == 0)
      fail($sformatf("%0s: %0d writes left out and %0d written, the sweep must see both", case_label, left_out, written));
    check_tables(1'b0, {case_label, ", readback"});
    case_end;
  endtask

  // Case 2. Six control resets in the workload stream, spread over the
  // ctrl_clk cycles of a segment.
  task automatic eco_fitting_reset;
    integer slot;
    integer start;
    integer target;
    integer done_then;
    case_begin("case 2, control reset in fitting");
    read_case("workload");
    stream_start;
    start_engine;
    start_segments(seg_total, BACK_TO_BACK, 0);
    for (slot = 0; slot < 6; slot = slot + 1) begin
      start = cycle;
      target = roi_got + 8;
      while (roi_got < target && cycle < start + 2000)
        @(posedge clk);
      if (roi_got < target)
        fail($sformatf("%0s: no ROI for 2000 cycles before reset %0d", case_label, slot));
      repeat (2 * slot)
        @(posedge clk);
      wait_phase_edge;
      $display("BENCH INFO %0s: reset %0d at cycle %0d, %0d segments accepted, %0d done", case_label, slot, cycle, seg_sent, seg_done);
      ctrl_reset_pulse;

      // Engine drains with RUN cleared, segments stay queued
      read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, {case_label, ", CTRL after the control reset"});
      read_expect(ADDR_STATUS, 32'h0, 32'h1, OKAY, {case_label, ", CONST_VALID after the control reset"});
      wait_status(32'h2, 32'h2, 400, {case_label, ", DRAINED after the control reset"});
      repeat (20)
        @(posedge clk);
      done_then = seg_done;
      repeat (200)
        @(posedge clk);
      if (seg_done != done_then)
        fail($sformatf("%0s: segments finish with RUN cleared after DRAINED", case_label));
      if (seg_done >= seg_sent)
        fail($sformatf("%0s: no segment left queued at reset %0d", case_label, slot));
      start_engine;
    end

    // Queued segments resume
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
    write_expect(ADDR_CTRL, 32'h0, OKAY, {case_label, ", RUN off"});
    wait_status(32'h2, 32'h2, 400, {case_label, ", DRAINED"});
    check_tables(1'b0, {case_label, ", readback"});
    case_end;
  endtask

  task automatic wait_bist_done(output integer length);
    integer start;
    start = cycle;
    while (mbist_done !== 1'b1 && cycle < start + 50000)
      @(posedge clk);
    length = cycle - start;
    if (mbist_done !== 1'b1)
      fail($sformatf("%0s: mbist_done not raised within 50000 cycles", case_label));
  endtask

  // Sessions start on a ctrl_clk rising edge, so a cut falls an even number
  // of cycles into its session in phase 0 and an odd number in phase 1.
  task automatic bist_restart;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (10)
      @(posedge clk);
    while (!ctrl_rise)
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Core reset in an element that reads ones: one third into the session
  // (up r1 w0), or three quarters when BIST is left (down r1 w0). Asserted
  // and released on the phase under test.
  task automatic bist_cut(input reg leave);
    integer start;
    integer fall;
    start = cycle;
    while (cycle < start + (leave ? 3 * bist_cycles / 4 : bist_cycles / 3))
      @(posedge clk);
    if (mbist_done !== 1'b0)
      fail($sformatf("%0s: BIST done before the cut", case_label));
    wait_phase_edge;
    rst_n <= 1'b0;
    fall = cycle;
    $display("BENCH INFO %0s: cut %0d cycles into the session%0s", case_label, fall - start, leave ? ", leaving BIST" : "");
    repeat (2)
      @(posedge clk);
    if (leave)
      mbist_en <= 1'b0;
    while (cycle < fall + 16 || ctrl_rise != (phase == 0))
      @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Case 3. A session cut and run again must end as an uncut one, and a
  // session left at the cut must leave the block usable.
  task automatic eco_bist_reset;
    integer length;
    case_begin("case 3, core reset in BIST");
    read_case("short");
    stream_start;

    // Into BIST
    @(posedge clk);
    rst_n <= 1'b0;
    quiet_from = cycle + 3;
    quiet_to = NEVER;
    repeat (2)
      @(posedge clk);
    mbist_en <= 1'b1;
    repeat (8)
      @(posedge clk);
    while (!ctrl_rise)
      @(posedge clk);
    rst_n <= 1'b1;
    if (bist_cycles == 0) begin
      wait_bist_done(bist_cycles);
      $display("BENCH INFO %0s: uncut BIST session of %0d cycles", case_label, bist_cycles);
      if (mbist_fail !== 1'b0)
        fail($sformatf("%0s: uncut session ends with mbist_fail %b", case_label, mbist_fail));
      bist_restart;
    end

    // Cut and run again
    bist_cut(1'b0);
    wait_bist_done(length);
    $display("BENCH INFO %0s: session after the cut took %0d cycles", case_label, length);
    if (length < bist_cycles - 2 || length > bist_cycles + 2)
      fail($sformatf("%0s: session after the cut took %0d cycles, an uncut one %0d", case_label, length, bist_cycles));
    if (mbist_fail !== 1'b0)
      fail($sformatf("%0s: session after the cut ends with mbist_fail %b", case_label, mbist_fail));
    check_bist_map(15'h0, {case_label, ", session after the cut"});

    // Cut and leave
    bist_restart;
    bist_cut(1'b1);
    quiet_to = cycle + 2;
    seg_since_reset = 0;
    roi_since_reset = 0;
    repeat (10)
      @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail($sformatf("%0s: mbist_done %b and mbist_fail %b after leaving BIST", case_label, mbist_done, mbist_fail));
    wait_status(32'h0, 32'h4, 200, {case_label, ", core reset release"});
    read_expect(ADDR_STATUS, 32'h2, 32'hffffffff, OKAY, {case_label, ", STATUS after leaving BIST"});
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, {case_label, ", CTRL after leaving BIST"});

    // Segments accepted again, held until the reload
    roi_forbidden = 1'b1;
    start_segments(seg_total, BACK_TO_BACK, 0);
    repeat (100)
      @(posedge clk);
    if (seg_sent == 0)
      fail($sformatf("%0s: no segment accepted after leaving BIST", case_label));

    // Reload and readback
    load_tables(1'b0);
    check_tables(1'b0, {case_label, ", readback of the reload"});
    if (mbist_done !== 1'b0)
      fail($sformatf("%0s: mbist_done raised after leaving BIST", case_label));
    roi_forbidden = 1'b0;
    start_engine;
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
    case_end;
  endtask

  // Case 4. Core reset on an edge that takes a segment, after the given
  // number of segments of the stream.
  task automatic eco_buffer_write_reset(input integer accepted);
    integer start;
    integer fall;
    reg     taken;
    case_begin($sformatf("case 4, core reset in an input-buffer write after %0d segments", accepted));
    read_case("workload");
    stream_start;
    start_segments(seg_total, BACK_TO_BACK, 0);
    start = cycle;
    while (seg_sent < accepted && cycle < start + 2000)
      @(posedge clk);
    taken = 1'b0;
    while (!taken && cycle < start + 2000) begin
      wait_phase_edge;
      taken = (seg_valid === 1'b1 && seg_ready === 1'b1);
    end
    if (!taken)
      fail($sformatf("%0s: no segment taken on a phase %0d edge", case_label, phase));
    rst_n <= 1'b0;
    fall = cycle;
    quiet_from = fall + 3;
    quiet_to = NEVER;

    // Segments stay on offer until the reset has acted
    while (cycle < fall + 3)
      @(posedge clk);
    stop_segments;
    $display("BENCH INFO %0s: reset at cycle %0d, %0d segments accepted, %0d done", case_label, fall, seg_sent, seg_done);

    // In reset
    while (cycle < fall + 10)
      @(posedge clk);
    read_expect(ADDR_STATUS, 32'h4, 32'hffffffff, OKAY, {case_label, ", STATUS in core reset"});
    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, {case_label, ", SEG_COUNT in core reset"});
    while (cycle < fall + 16 || ctrl_rise != (phase == 0))
      @(posedge clk);
    rst_n <= 1'b1;
    quiet_to = cycle + 2;
    seg_since_reset = 0;
    roi_since_reset = 0;

    // Banks kept, geometry cleared
    wait_status(32'h0, 32'h4, 200, {case_label, ", core reset release"});
    read_expect(ADDR_STATUS, 32'h2, 32'hffffffff, OKAY, {case_label, ", STATUS after the core reset"});
    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, {case_label, ", CTRL after the core reset"});
    check_tables(1'b1, {case_label, ", readback"});

    // Nothing left in the buffer
    load_tables(1'b1);
    stream_start;
    roi_forbidden = 1'b1;
    start_engine;
    repeat (300)
      @(posedge clk);
    read_expect(ADDR_STATUS, 32'h3, 32'hffffffff, OKAY, {case_label, ", STATUS with RUN and no segment"});
    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, {case_label, ", SEG_COUNT with no segment sent"});
    read_expect(ADDR_ROI_COUNT, 32'h0, 32'hffffffff, OKAY, {case_label, ", ROI_COUNT with no segment sent"});
    roi_forbidden = 1'b0;

    // Short case on the same tables
    read_case("short");
    stream_start;
    start_segments(seg_total, BACK_TO_BACK, 0);
    wait_stream_done(40 * seg_total + 2000);
    check_counters;
    case_end;
  endtask

  task automatic test_eco_resets;
    bring_up("short");
    load_tables(1'b0);
    bist_cycles = 0;
    for (phase = 0; phase < 2; phase = phase + 1)
      eco_bank_write_reset;
    for (phase = 0; phase < 2; phase = phase + 1)
      eco_fitting_reset;
    for (phase = 0; phase < 2; phase = phase + 1)
      eco_bist_reset;
    for (phase = 0; phase < 2; phase = phase + 1) begin
      eco_buffer_write_reset(2);
      eco_buffer_write_reset(100);
    end
  endtask

  // RUN

  reg started;

  initial begin
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    mbist_en = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = {SCAN_CHAINS{1'b0}};
    seg_valid = 1'b0;
    seg_data = 128'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 16'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_arvalid = 1'b0;
    axi_araddr = 16'h0;
    started = 1'b0;
    errors = 0;
    finished = 1'b0;
    watchdog_cycles = 200000;
    pix_edges = 0;
    pix_checked = 0;
    pix_in_valid = 1'b0;
    pix_in_data = 128'b0;
    roi_ready_mode = READY_HIGH;
    roi_ready = 1'b1;
    roi_forbidden = 1'b0;
    roi_waiting = 1'b0;
    rst_history = 4'h0;
    seg_sent = 0;
    roi_due = 0;
    seg_since_reset = 0;
    roi_got = 0;
    roi_since_reset = 0;
    seg_done = 0;
    roi_left = 0;
    seg_checked_total = 0;
    roi_checked_total = 0;
    seg_total = 1;
    roi_total = 1;
    count_mem[1] = 1;
    drive_go = 1'b0;
    seg_busy = 1'b0;
    seg_stop = 1'b0;
    seg_limit = 0;
    axi_abort = 1'b0;
    wr_issued = 0;
    wr_answered = 0;
    rd_issued = 0;
    rd_answered = 0;
    wr_busy = 1'b0;
    rd_busy = 1'b0;
    quiet_from = NEVER;
    quiet_to = -1;
    quiet_failures = 0;
    gate_watch = 1'b0;
    gate_cells = 0;
    gate_edges = 0;
    gate_first = "";
    axi_quiet_from = NEVER;
    axi_quiet_to = -1;
    axi_quiet_failures = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    phase = 0;
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "";
    if (test_name == "bist")
      watchdog_cycles = 400000;
  end

  // Tests run from an always block because Verilator executes non-blocking
  // assignments of initial blocks as blocking ones, which races the design.
  always @(posedge clk) begin
    if (!started) begin
      started = 1'b1;
      run_test;
    end
  end

  task automatic run_test;
    if (test_name == "workload")
      test_workload;
    else if (test_name == "partial")
      test_partial;
    else if (test_name == "idle")
      test_idle;
    else if (test_name == "latency")
      test_latency;
    else if (test_name == "backpressure")
      test_backpressure;
    else if (test_name == "resets")
      test_resets;
    else if (test_name == "axi")
      test_axi;
    else if (test_name == "bist" && fault_name == "")
      test_bist;
    else if (test_name == "bist")
      test_bist_faults;
    else if (test_name == "hazards")
      test_hazards;
    else if (test_name == "eco_resets")
      test_eco_resets;
    else
      fail($sformatf("unknown test %0s", test_name));
    finish_bench;
  endtask

endmodule
