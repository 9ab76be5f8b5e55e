--- tb/saffron_roi_tb.sv
+++ tb/saffron_roi_tb.sv
@@ -1585,6 +1585,434 @@
     check_counters;
   endtask
 
+  // RESET CASES OF RELEASE 1.4
+
+  string  case_label;
+  integer case_errors;
+  integer bist_cycles;         // length of an uncut BIST session
+
+  task automatic case_begin(input string label);
+    case_label = $sformatf("%0s, phase %0d", label, phase);
+    case_errors = errors;
+    $display("BENCH INFO %0s: start at cycle %0d", case_label, cycle);
+  endtask
+
+  task automatic case_end;
+    if (errors == case_errors)
+      $display("BENCH INFO %0s: passed", case_label);
+    else
+      $display("BENCH FAIL %0s: %0d errors", case_label, errors - case_errors);
+  endtask
+
+  // Next clk edge of the phase under test: a ctrl_clk rising edge in phase 0,
+  // the edge between two of them in phase 1
+  task automatic wait_phase_edge;
+    @(posedge clk);
+    while (ctrl_rise != (phase == 0))
+      @(posedge clk);
+  endtask
+
+  // Every word of the load file read back. The geometry table reads 0 after a
+  // core reset.
+  task automatic check_tables(input reg geometry_cleared, input string what);
+    integer    i;
+    integer    words;
+    integer    wrong;
+    reg [15:0] addr;
+    reg [31:0] expected;
+    words = 0;
+    wrong = 0;
+    for (i = 1; i <= load_total; i = i + 1) begin
+      addr = load_mem[i][47:32];
+      if (load_index(addr) == i) begin
+        expected = (geometry_cleared && is_geometry(addr)) ? 32'h0 : loaded_value(addr);
+        axi_read(addr);
+        words = words + 1;
+        if (rd_resp != OKAY || rd_data !== expected) begin
+          wrong = wrong + 1;
+          if (wrong <= 4)
+            fail($sformatf("%0s: %04h reads %08h (%0s), expected %08h", what, addr, rd_data, resp_name(rd_resp), expected));
+        end
+      end
+    end
+    if (wrong != 0)
+      fail($sformatf("%0s: %0d of %0d words differ", what, wrong, words));
+    else
+      $display("BENCH INFO %0s: %0d words as expected", what, words);
+  endtask
+
+  // Control reset from this time step, held for 8 ctrl_clk cycles and
+  // released on the phase under test. An access still open once the reset
+  // has acted is abandoned, since its answer is dropped.
+  task automatic ctrl_reset_pulse;
+    integer fall;
+    ctrl_rst_n <= 1'b0;
+    fall = ctrl_cycle;
+    axi_quiet_from = fall + 3;
+    axi_quiet_to = NEVER;
+    repeat (3)
+      @(posedge ctrl_clk);
+    axi_abort = 1'b1;
+    while (wr_busy || rd_busy)
+      @(posedge clk);
+    axi_abort = 1'b0;
+    while (ctrl_cycle < fall + 8)
+      @(posedge clk);
+    wait_phase_edge;
+    ctrl_rst_n <= 1'b1;
+    axi_quiet_to = ctrl_cycle + 2;
+    wr_answered = wr_issued;
+    rd_answered = rd_issued;
+    @(posedge ctrl_clk);
+  endtask
+
+  // Case 1. The engine is stopped, so every bank write is granted. The reset
+  // falls from one ctrl_clk cycle before the high half is offered to four
+  // after it, on another bank each time.
+  task automatic eco_bank_write_reset;
+    integer    slot;
+    integer    offset;
+    integer    bank;
+    integer    index;
+    integer    answer;
+    integer    left_out;
+    integer    written;
+    reg [15:0] word_addr;
+    reg [15:0] spare_addr;
+    reg [31:0] new_low;
+    reg [31:0] new_high;
+    reg [31:0] low;
+    reg [31:0] high;
+    string     outcome;
+    case_begin("case 1, control reset in a bank write");
+    left_out = 0;
+    written = 0;
+    for (slot = 0; slot <= lanes; slot = slot + 1) begin
+      offset = slot - 1;
+      bank = (slot == lanes) ? 8 : slot;
+      index = (7 + 3 * slot + phase) % 32;
+      word_addr = bank_word(bank, index);
+      if (load_index(word_addr) == 0 || load_index(word_addr + 4) == 0)
+        fail($sformatf("%0s: the load does not write bank %0d word %0d", case_label, bank, index));
+      new_low = ~loaded_value(word_addr);
+      new_high = ~loaded_value(word_addr + 4);
+      write_expect(word_addr, new_low, OKAY, {case_label, ", low half staged"});
+
+      // Reset around the high half
+      wait_ctrl_edge;
+      fork
+        axi_write(word_addr + 4, new_high, 4'hf, 0, 0);
+      join_none
+      if (offset >= 0) begin
+        wait_ctrl_edge;
+        repeat (offset)
+          wait_ctrl_edge;
+      end
+      if (phase != 0)
+        @(posedge clk);
+      ctrl_reset_pulse;
+      answer = wr_resp;
+
+      // Word in flight, read first after the release
+      axi_read(word_addr);
+      low = rd_data;
+      if (rd_resp != OKAY)
+        fail($sformatf("%0s: low half read answered %0s", case_label, resp_name(rd_resp)));
+      axi_read(word_addr + 4);
+      high = rd_data;
+      if (rd_resp != OKAY)
+        fail($sformatf("%0s: high half read answered %0s", case_label, resp_name(rd_resp)));
+      if (low === loaded_value(word_addr) && high === loaded_value(word_addr + 4)) begin
+        outcome = "left out";
+        left_out = left_out + 1;
+        if (answer == OKAY)
+          fail($sformatf("%0s: write to bank %0d word %0d answered OKAY, the bank holds the old word", case_label, bank, index));
+      end
+      else if (low === new_low && high === new_high) begin
+        outcome = "written";
+        written = written + 1;
+        write_expect(word_addr, loaded_value(word_addr), OKAY, {case_label, ", restore low half"});
+        write_expect(word_addr + 4, loaded_value(word_addr + 4), OKAY, {case_label, ", restore high half"});
+      end
+      else begin
+        outcome = "broken";
+        fail($sformatf("%0s: bank %0d word %0d reads %08h_%08h, loaded %08h_%08h, written %08h_%08h", case_label, bank, index,
+                       high, low, loaded_value(word_addr + 4), loaded_value(word_addr), new_high, new_low));
+      end
+      $display("BENCH INFO %0s: reset %0d ctrl_clk cycles after the offer, bank %0d word %0d %0s, answer %0s", case_label, offset, bank, index, outcome, resp_name(answer));
+
+      // A new word after the release
+      spare_addr = bank_word(bank, 480 + slot);
+      low = $urandom;
+      high = $urandom;
+      write_expect(spare_addr, low, OKAY, {case_label, ", low half after release"});
+      write_expect(spare_addr + 4, high, OKAY, {case_label, ", high half after release"});
+      read_expect(spare_addr, low, 32'hffffffff, OKAY, {case_label, ", low half after release"});
+      read_expect(spare_addr + 4, high, 32'hffffffff, OKAY, {case_label, ", high half after release"});
+    end
+
+    // The sweep must see both outcomes, or it no longer crosses the reset edge
+    if (left_out == 0 || written == 0)
+      fail($sformatf("%0s: %0d writes left out and %0d written, the sweep must see both", case_label, left_out, written));
+    check_tables(1'b0, {case_label, ", readback"});
+    case_end;
+  endtask
+
+  // Case 2. Six control resets in the workload stream, spread over the
+  // ctrl_clk cycles of a segment.
+  task automatic eco_fitting_reset;
+    integer slot;
+    integer start;
+    integer target;
+    integer done_then;
+    case_begin("case 2, control reset in fitting");
+    read_case("workload");
+    stream_start;
+    start_engine;
+    start_segments(seg_total, BACK_TO_BACK, 0);
+    for (slot = 0; slot < 6; slot = slot + 1) begin
+      start = cycle;
+      target = roi_got + 8;
+      while (roi_got < target && cycle < start + 2000)
+        @(posedge clk);
+      if (roi_got < target)
+        fail($sformatf("%0s: no ROI for 2000 cycles before reset %0d", case_label, slot));
+      repeat (2 * slot)
+        @(posedge clk);
+      wait_phase_edge;
+      $display("BENCH INFO %0s: reset %0d at cycle %0d, %0d segments accepted, %0d done", case_label, slot, cycle, seg_sent, seg_done);
+      ctrl_reset_pulse;
+
+      // Engine drains with RUN cleared, segments stay queued
+      read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, {case_label, ", CTRL after the control reset"});
+      read_expect(ADDR_STATUS, 32'h0, 32'h1, OKAY, {case_label, ", CONST_VALID after the control reset"});
+      wait_status(32'h2, 32'h2, 400, {case_label, ", DRAINED after the control reset"});
+      repeat (20)
+        @(posedge clk);
+      done_then = seg_done;
+      repeat (200)
+        @(posedge clk);
+      if (seg_done != done_then)
+        fail($sformatf("%0s: segments finish with RUN cleared after DRAINED", case_label));
+      if (seg_done >= seg_sent)
+        fail($sformatf("%0s: no segment left queued at reset %0d", case_label, slot));
+      start_engine;
+    end
+
+    // Queued segments resume
+    wait_stream_done(40 * seg_total + 2000);
+    check_counters;
+    write_expect(ADDR_CTRL, 32'h0, OKAY, {case_label, ", RUN off"});
+    wait_status(32'h2, 32'h2, 400, {case_label, ", DRAINED"});
+    check_tables(1'b0, {case_label, ", readback"});
+    case_end;
+  endtask
+
+  task automatic wait_bist_done(output integer length);
+    integer start;
+    start = cycle;
+    while (mbist_done !== 1'b1 && cycle < start + 50000)
+      @(posedge clk);
+    length = cycle - start;
+    if (mbist_done !== 1'b1)
+      fail($sformatf("%0s: mbist_done not raised within 50000 cycles", case_label));
+  endtask
+
+  // Sessions start on a ctrl_clk rising edge, so a cut falls an even number
+  // of cycles into its session in phase 0 and an odd number in phase 1.
+  task automatic bist_restart;
+    @(posedge clk);
+    rst_n <= 1'b0;
+    repeat (10)
+      @(posedge clk);
+    while (!ctrl_rise)
+      @(posedge clk);
+    rst_n <= 1'b1;
+  endtask
+
+  // Core reset in an element that reads ones: one third into the session
+  // (up r1 w0), or three quarters when BIST is left (down r1 w0). Asserted
+  // and released on the phase under test.
+  task automatic bist_cut(input reg leave);
+    integer start;
+    integer fall;
+    start = cycle;
+    while (cycle < start + (leave ? 3 * bist_cycles / 4 : bist_cycles / 3))
+      @(posedge clk);
+    if (mbist_done !== 1'b0)
+      fail($sformatf("%0s: BIST done before the cut", case_label));
+    wait_phase_edge;
+    rst_n <= 1'b0;
+    fall = cycle;
+    $display("BENCH INFO %0s: cut %0d cycles into the session%0s", case_label, fall - start, leave ? ", leaving BIST" : "");
+    repeat (2)
+      @(posedge clk);
+    if (leave)
+      mbist_en <= 1'b0;
+    while (cycle < fall + 16 || ctrl_rise != (phase == 0))
+      @(posedge clk);
+    rst_n <= 1'b1;
+  endtask
+
+  // Case 3. A session cut and run again must end as an uncut one, and a
+  // session left at the cut must leave the block usable.
+  task automatic eco_bist_reset;
+    integer length;
+    case_begin("case 3, core reset in BIST");
+    read_case("short");
+    stream_start;
+
+    // Into BIST
+    @(posedge clk);
+    rst_n <= 1'b0;
+    quiet_from = cycle + 3;
+    quiet_to = NEVER;
+    repeat (2)
+      @(posedge clk);
+    mbist_en <= 1'b1;
+    repeat (8)
+      @(posedge clk);
+    while (!ctrl_rise)
+      @(posedge clk);
+    rst_n <= 1'b1;
+    if (bist_cycles == 0) begin
+      wait_bist_done(bist_cycles);
+      $display("BENCH INFO %0s: uncut BIST session of %0d cycles", case_label, bist_cycles);
+      if (mbist_fail !== 1'b0)
+        fail($sformatf("%0s: uncut session ends with mbist_fail %b", case_label, mbist_fail));
+      bist_restart;
+    end
+
+    // Cut and run again
+    bist_cut(1'b0);
+    wait_bist_done(length);
+    $display("BENCH INFO %0s: session after the cut took %0d cycles", case_label, length);
+    if (length < bist_cycles - 2 || length > bist_cycles + 2)
+      fail($sformatf("%0s: session after the cut took %0d cycles, an uncut one %0d", case_label, length, bist_cycles));
+    if (mbist_fail !== 1'b0)
+      fail($sformatf("%0s: session after the cut ends with mbist_fail %b", case_label, mbist_fail));
+    check_bist_map(15'h0, {case_label, ", session after the cut"});
+
+    // Cut and leave
+    bist_restart;
+    bist_cut(1'b1);
+    quiet_to = cycle + 2;
+    seg_since_reset = 0;
+    roi_since_reset = 0;
+    repeat (10)
+      @(posedge clk);
+    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
+      fail($sformatf("%0s: mbist_done %b and mbist_fail %b after leaving BIST", case_label, mbist_done, mbist_fail));
+    wait_status(32'h0, 32'h4, 200, {case_label, ", core reset release"});
+    read_expect(ADDR_STATUS, 32'h2, 32'hffffffff, OKAY, {case_label, ", STATUS after leaving BIST"});
+    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, {case_label, ", CTRL after leaving BIST"});
+
+    // Segments accepted again, held until the reload
+    roi_forbidden = 1'b1;
+    start_segments(seg_total, BACK_TO_BACK, 0);
+    repeat (100)
+      @(posedge clk);
+    if (seg_sent == 0)
+      fail($sformatf("%0s: no segment accepted after leaving BIST", case_label));
+
+    // Reload and readback
+    load_tables(1'b0);
+    check_tables(1'b0, {case_label, ", readback of the reload"});
+    if (mbist_done !== 1'b0)
+      fail($sformatf("%0s: mbist_done raised after leaving BIST", case_label));
+    roi_forbidden = 1'b0;
+    start_engine;
+    wait_stream_done(40 * seg_total + 2000);
+    check_counters;
+    case_end;
+  endtask
+
+  // Case 4. Core reset on an edge that takes a segment, after the given
+  // number of segments of the stream.
+  task automatic eco_buffer_write_reset(input integer accepted);
+    integer start;
+    integer fall;
+    reg     taken;
+    case_begin($sformatf("case 4, core reset in an input-buffer write after %0d segments", accepted));
+    read_case("workload");
+    stream_start;
+    start_segments(seg_total, BACK_TO_BACK, 0);
+    start = cycle;
+    while (seg_sent < accepted && cycle < start + 2000)
+      @(posedge clk);
+    taken = 1'b0;
+    while (!taken && cycle < start + 2000) begin
+      wait_phase_edge;
+      taken = (seg_valid === 1'b1 && seg_ready === 1'b1);
+    end
+    if (!taken)
+      fail($sformatf("%0s: no segment taken on a phase %0d edge", case_label, phase));
+    rst_n <= 1'b0;
+    fall = cycle;
+    quiet_from = fall + 3;
+    quiet_to = NEVER;
+
+    // Segments stay on offer until the reset has acted
+    while (cycle < fall + 3)
+      @(posedge clk);
+    stop_segments;
+    $display("BENCH INFO %0s: reset at cycle %0d, %0d segments accepted, %0d done", case_label, fall, seg_sent, seg_done);
+
+    // In reset
+    while (cycle < fall + 10)
+      @(posedge clk);
+    read_expect(ADDR_STATUS, 32'h4, 32'hffffffff, OKAY, {case_label, ", STATUS in core reset"});
+    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, {case_label, ", SEG_COUNT in core reset"});
+    while (cycle < fall + 16 || ctrl_rise != (phase == 0))
+      @(posedge clk);
+    rst_n <= 1'b1;
+    quiet_to = cycle + 2;
+    seg_since_reset = 0;
+    roi_since_reset = 0;
+
+    // Banks kept, geometry cleared
+    wait_status(32'h0, 32'h4, 200, {case_label, ", core reset release"});
+    read_expect(ADDR_STATUS, 32'h2, 32'hffffffff, OKAY, {case_label, ", STATUS after the core reset"});
+    read_expect(ADDR_CTRL, 32'h0, 32'hffffffff, OKAY, {case_label, ", CTRL after the core reset"});
+    check_tables(1'b1, {case_label, ", readback"});
+
+    // Nothing left in the buffer
+    load_tables(1'b1);
+    stream_start;
+    roi_forbidden = 1'b1;
+    start_engine;
+    repeat (300)
+      @(posedge clk);
+    read_expect(ADDR_STATUS, 32'h3, 32'hffffffff, OKAY, {case_label, ", STATUS with RUN and no segment"});
+    read_expect(ADDR_SEG_COUNT, 32'h0, 32'hffffffff, OKAY, {case_label, ", SEG_COUNT with no segment sent"});
+    read_expect(ADDR_ROI_COUNT, 32'h0, 32'hffffffff, OKAY, {case_label, ", ROI_COUNT with no segment sent"});
+    roi_forbidden = 1'b0;
+
+    // Short case on the same tables
+    read_case("short");
+    stream_start;
+    start_segments(seg_total, BACK_TO_BACK, 0);
+    wait_stream_done(40 * seg_total + 2000);
+    check_counters;
+    case_end;
+  endtask
+
+  task automatic test_eco_resets;
+    bring_up("short");
+    load_tables(1'b0);
+    bist_cycles = 0;
+    for (phase = 0; phase < 2; phase = phase + 1)
+      eco_bank_write_reset;
+    for (phase = 0; phase < 2; phase = phase + 1)
+      eco_fitting_reset;
+    for (phase = 0; phase < 2; phase = phase + 1)
+      eco_bist_reset;
+    for (phase = 0; phase < 2; phase = phase + 1) begin
+      eco_buffer_write_reset(2);
+      eco_buffer_write_reset(100);
+    end
+  endtask
+
   // RUN
 
   reg started;
@@ -1686,6 +2114,8 @@
       test_bist_faults;
     else if (test_name == "hazards")
       test_hazards;
+    else if (test_name == "eco_resets")
+      test_eco_resets;
     else
       fail($sformatf("unknown test %0s", test_name));
     finish_bench;
