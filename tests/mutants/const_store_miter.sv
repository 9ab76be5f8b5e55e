// Miters of const_store against a survivor's copy, alone and with its consumers, at five lanes.
module const_store_miter (
    input         clk,
    input [187:0] stimulus
);

    localparam LANES = 5;

    // STEP COUNT
    reg [7:0] steps = 8'd0;

    always @($global_clock) begin
        if (steps != 8'hff)
            steps <= steps + 8'd1;
    end

    always @($global_clock) begin
        assume (clk == steps[0]);
    end

    // INPUTS
    reg [187:0] held = 188'd0;

    always @(posedge clk)
        held <= stimulus;

    wire         rst_n            = held[0];
    wire         test_en          = held[1];
    wire         test_mode        = held[2];
    wire         bist_mode        = held[3];
    wire         read_go          = held[4];
    wire [1:0]   read_round       = held[6:5];
    wire         read_current     = held[7];
    wire         read_deferred    = held[8];
    wire [6:0]   read_ss          = held[15:9];
    wire [6:0]   read_deferred_ss = held[22:16];
    wire         cov_go           = held[23];
    wire [1:0]   cov_word         = held[25:24];
    wire [6:0]   cov_ss           = held[32:26];
    wire         mem_go           = held[33];
    wire         mem_write        = held[34];
    wire [3:0]   mem_bank         = held[38:35];
    wire [8:0]   mem_addr         = held[47:39];
    wire [63:0]  mem_wdata        = held[111:48];
    wire         bist_en          = held[112];
    wire         bist_cs_mem_en   = held[113];
    wire         bist_cs_we       = held[114];
    wire [8:0]   bist_cs_addr     = held[123:115];
    wire [63:0]  bist_cs_wdata    = held[187:124];

    // UNITS
`define CONST_STORE_PORTS(outputs) \
        .clk (clk), .rst_n (rst_n), .test_en (test_en), .test_mode (test_mode), .bist_mode (bist_mode), \
        .read_go (read_go), .read_round (read_round), .read_current (read_current), \
        .read_deferred (read_deferred), .read_ss (read_ss), .read_deferred_ss (read_deferred_ss), \
        .cov_go (cov_go), .cov_word (cov_word), .cov_ss (cov_ss), \
        .mem_go (mem_go), .mem_write (mem_write), .mem_bank (mem_bank), .mem_addr (mem_addr), \
        .mem_wdata (mem_wdata), .mem_rdata (outputs[63:0]), \
        .lane_words (outputs[383:64]), .cov_valid (outputs[384]), .cov_words (outputs[640:385]), \
        .bist_en (bist_en), .bist_cs_mem_en (bist_cs_mem_en), .bist_cs_we (bist_cs_we), \
        .bist_cs_addr (bist_cs_addr), .bist_cs_wdata (bist_cs_wdata), .cs_bist_rdata (outputs[1024:641])

    wire [1024:0] reference_out;
    wire [1024:0] mutant_out;

    const_store #(.LANES (LANES)) reference (`CONST_STORE_PORTS(reference_out));
    const_store_mutant #(.LANES (LANES)) mutant (`CONST_STORE_PORTS(mutant_out));

    // COMPARE
    always @(*) begin
        assert (reference_out == mutant_out);
    end

endmodule

module const_store_core_miter (
    input         clk,
    input [318:0] stimulus
);

    localparam LANES = 5;

    // STEP COUNT
    reg [7:0] steps = 8'd0;

    always @($global_clock) begin
        if (steps != 8'hff)
            steps <= steps + 8'd1;
    end

    always @($global_clock) begin
        assume (clk == steps[0]);
    end

    // INPUTS
    // The sequencer's inputs and the BIST controller's outputs are free and
    // taken on the rising clk edge. The scan controls are off.
    reg [318:0] held = 319'd0;

    always @(posedge clk)
        held <= stimulus;

    wire         rst_n            = held[0];
    wire         ib_valid         = held[1];
    wire [127:0] ib_data          = held[129:2];
    wire [9:0]   ob_free          = held[139:130];
    wire         seg_done         = held[140];
    wire         bist_mode        = held[141];
    wire         mreq_toggle      = held[142];
    wire         mreq_write       = held[143];
    wire [15:0]  mreq_addr        = held[159:144];
    wire [63:0]  mreq_wdata       = held[223:160];
    wire         ctrl_run         = held[224];
    wire         ctrl_const_valid = held[225];
    wire         ctrl_in_reset    = held[226];
    wire [15:0]  geo_rdata        = held[242:227];
    wire         bist_en          = held[243];
    wire         bist_cs_mem_en   = held[244];
    wire         bist_cs_we       = held[245];
    wire [8:0]   bist_cs_addr     = held[254:246];
    wire [63:0]  bist_cs_wdata    = held[318:255];
    wire         test_en          = ~rst_n;

    // REFERENCE AND MUTANT CORES
`define CORE(name, store) \
    wire [596:0]       name``_seq; \
    wire [10:0]        name``_tag; \
    wire [64*LANES-1:0] name``_words; \
    wire [36*LANES-1:0] name``_sums; \
    wire [63:0]        name``_rdata; \
    wire               name``_cov_valid; \
    wire [255:0]       name``_cov_words; \
    wire [64*LANES+63:0] name``_bist_rdata; \
    fit_seq #(.LANES (LANES)) name``_fit_seq ( \
        .clk (clk), .rst_n (rst_n), .test_en (test_en), \
        .ib_valid (ib_valid), .ib_data (ib_data), .ib_pop (name``_seq[0]), .ob_free (ob_free), \
        .seg_done (seg_done), .bist_mode (bist_mode), \
        .mreq_toggle (mreq_toggle), .mreq_write (mreq_write), .mreq_addr (mreq_addr), .mreq_wdata (mreq_wdata), \
        .mack_toggle (name``_seq[1]), .mack_err (name``_seq[2]), .mack_rdata (name``_seq[66:3]), \
        .ctrl_run (ctrl_run), .ctrl_const_valid (ctrl_const_valid), .ctrl_in_reset (ctrl_in_reset), \
        .core_drained (name``_seq[67]), \
        .geo_we (name``_seq[68]), .geo_addr (name``_seq[73:69]), .geo_wdata (name``_seq[89:74]), .geo_rdata (geo_rdata), \
        .issue_round (name``_seq[91:90]), .issue_phase (name``_seq[93:92]), .issue_current (name``_seq[94]), \
        .issue_deferred (name``_seq[95]), .term_x (name``_seq[191:96]), .term_z (name``_seq[255:192]), \
        .term_z3_deferred (name``_seq[271:256]), .term_c (name``_seq[287:272]), .term_csq (name``_seq[303:288]), \
        .lane_sums (name``_sums), \
        .read_go (name``_seq[304]), .read_round (name``_seq[306:305]), .read_current (name``_seq[307]), \
        .read_deferred (name``_seq[308]), .read_ss (name``_seq[315:309]), .read_deferred_ss (name``_seq[322:316]), \
        .cov_go (name``_seq[323]), .cov_word (name``_seq[325:324]), .cov_ss (name``_seq[332:326]), \
        .mem_go (name``_seq[333]), .mem_write (name``_seq[334]), .mem_bank (name``_seq[338:335]), \
        .mem_addr (name``_seq[347:339]), .mem_wdata (name``_seq[411:348]), .mem_rdata (name``_rdata), \
        .half_valid (name``_seq[412]), .half_round (name``_seq[414:413]), .half_current (name``_seq[415]), \
        .half_deferred (name``_seq[416]), .half_data (name``_seq[596:417]), .post_tag (name``_tag)); \
    store #(.LANES (LANES)) name``_store ( \
        .clk (clk), .rst_n (rst_n), .test_en (test_en), .test_mode (1'b0), .bist_mode (bist_mode), \
        .read_go (name``_seq[304]), .read_round (name``_seq[306:305]), .read_current (name``_seq[307]), \
        .read_deferred (name``_seq[308]), .read_ss (name``_seq[315:309]), .read_deferred_ss (name``_seq[322:316]), \
        .cov_go (name``_seq[323]), .cov_word (name``_seq[325:324]), .cov_ss (name``_seq[332:326]), \
        .mem_go (name``_seq[333]), .mem_write (name``_seq[334]), .mem_bank (name``_seq[338:335]), \
        .mem_addr (name``_seq[347:339]), .mem_wdata (name``_seq[411:348]), .mem_rdata (name``_rdata), \
        .lane_words (name``_words), .cov_valid (name``_cov_valid), .cov_words (name``_cov_words), \
        .bist_en (bist_en), .bist_cs_mem_en (bist_cs_mem_en), .bist_cs_we (bist_cs_we), \
        .bist_cs_addr (bist_cs_addr), .bist_cs_wdata (bist_cs_wdata), .cs_bist_rdata (name``_bist_rdata)); \
    for (lane = 0; lane < LANES; lane = lane + 1) begin : name``_lanes \
        fit_lane #(.LANES (LANES), .LANE (lane)) u_fit_lane ( \
            .clk (clk), .rst_n (rst_n), .test_en (test_en), \
            .issue_round (name``_seq[91:90]), .issue_phase (name``_seq[93:92]), .issue_current (name``_seq[94]), \
            .issue_deferred (name``_seq[95]), .term_x (name``_seq[191:96]), .term_z (name``_seq[255:192]), \
            .term_z3_deferred (name``_seq[271:256]), .term_c (name``_seq[287:272]), .term_csq (name``_seq[303:288]), \
            .coef_word (name``_words[64*lane+63:64*lane]), .half_sum (name``_sums[36*lane+35:36*lane])); \
    end

    genvar lane;
    `CORE(reference, const_store)
    `CORE(mutant, const_store_mutant)

    // SEGMENTS DONE AFTER THEIR HALF SUMS
    // As in the sequencer's miter, seg_done never runs ahead of the
    // segments collected, so memory writes come only with the engine
    // drained.
    wire       collect_last = reference_seq[412] & reference_seq[415] & (reference_seq[414:413] == 2'd3);
    reg  [7:0] collected = 8'd0;

    always @(posedge clk) begin
        if (!rst_n)
            collected <= 8'd0;
        else
            collected <= collected + {7'd0, collect_last} - {7'd0, seg_done};
    end

    always @(*) begin
        if (rst_n && seg_done)
            assume (collected != 8'd0 || collect_last);
    end

    // BIST CONTROLLER AND INPUT BUFFER
    // bist_mode can rise only from a reset, since mbist_en changes only in
    // reset. mbist raises bist_en only in bist_mode, and the input buffer,
    // emptied by the reset that enters BIST, offers no segment in it.
    reg bist_mode_before = 1'b1;
    reg rst_n_before = 1'b0;

    always @(posedge clk) begin
        bist_mode_before <= bist_mode;
        rst_n_before     <= rst_n;
    end

    always @(*) begin
        if (bist_mode && !bist_mode_before)
            assume (!rst_n_before);
        assume (!bist_en || bist_mode);
        assume (!ib_valid || !bist_mode);
    end

    // BIST READS
    // A BIST read returns its word at the read register two cycles after
    // the request.
    wire      bist_read = bist_mode & bist_en & bist_cs_mem_en & ~bist_cs_we;
    reg [1:0] bist_read_due = 2'd0;

    always @(posedge clk) begin
        if (!rst_n)
            bist_read_due <= 2'd0;
        else
            bist_read_due <= {bist_read_due[0] & bist_mode & bist_en, bist_read};
    end

    // COMPARE
    // The sequencer's outputs carry the bank reads of the control port and
    // the lanes' half sums. fit_post takes post_tag, and roi_sizer the
    // covariance words, both unchanged here.
    always @(*) begin
        assert (reference_seq == mutant_seq);
        assert (reference_tag == mutant_tag);
        assert (reference_cov_valid == mutant_cov_valid);
        assert (reference_cov_words == mutant_cov_words);
        if (bist_read_due[1])
            assert (reference_bist_rdata == mutant_bist_rdata);
    end

    // REACH
    // A write to bank 3 followed by the first round of a segment, whose
    // bank reads are the first uses of the word after the write.
    reg bank_written = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            bank_written <= 1'b0;
        else if (reference_seq[333] & reference_seq[334] & (reference_seq[338:335] == 4'd3))
            bank_written <= 1'b1;
    end

    always @(*) begin
        cover (bank_written & reference_seq[304]);
    end

endmodule
