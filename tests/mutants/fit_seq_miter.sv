// Miter of fit_seq against a survivor's copy, at five lanes.
module fit_seq_miter (
    input         clk,
    input [487:0] stimulus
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
    // Free inputs are taken on the rising clk edge, as the registers that
    // drive the unit would give them. Zero at the start holds the reset.
    reg [487:0] held = 488'd0;

    always @(posedge clk)
        held <= stimulus;

    wire           rst_n            = held[0];
    wire           ib_valid         = held[1];
    wire [127:0]   ib_data          = held[129:2];
    wire [9:0]     ob_free          = held[139:130];
    wire           seg_done         = held[140];
    wire           bist_mode        = held[141];
    wire           mreq_toggle      = held[142];
    wire           mreq_write       = held[143];
    wire [15:0]    mreq_addr        = held[159:144];
    wire [63:0]    mreq_wdata       = held[223:160];
    wire           ctrl_run         = held[224];
    wire           ctrl_const_valid = held[225];
    wire           ctrl_in_reset    = held[226];
    wire [15:0]    geo_rdata        = held[242:227];
    wire [179:0]   lane_sums        = held[422:243];
    wire [63:0]    mem_rdata        = held[486:423];
`ifdef FUNCTIONAL_MODE
    wire           test_en          = ~rst_n;
`else
    wire           test_en          = held[487];
`endif

    // UNITS
`define FIT_SEQ_PORTS(outputs, tag) \
        .clk (clk), .rst_n (rst_n), .test_en (test_en), \
        .ib_valid (ib_valid), .ib_data (ib_data), .ib_pop (outputs[0]), .ob_free (ob_free), \
        .seg_done (seg_done), .bist_mode (bist_mode), \
        .mreq_toggle (mreq_toggle), .mreq_write (mreq_write), .mreq_addr (mreq_addr), .mreq_wdata (mreq_wdata), \
        .mack_toggle (outputs[1]), .mack_err (outputs[2]), .mack_rdata (outputs[66:3]), \
        .ctrl_run (ctrl_run), .ctrl_const_valid (ctrl_const_valid), .ctrl_in_reset (ctrl_in_reset), \
        .core_drained (outputs[67]), \
        .geo_we (outputs[68]), .geo_addr (outputs[73:69]), .geo_wdata (outputs[89:74]), .geo_rdata (geo_rdata), \
        .issue_round (outputs[91:90]), .issue_phase (outputs[93:92]), .issue_current (outputs[94]), \
        .issue_deferred (outputs[95]), .term_x (outputs[191:96]), .term_z (outputs[255:192]), \
        .term_z3_deferred (outputs[271:256]), .term_c (outputs[287:272]), .term_csq (outputs[303:288]), \
        .lane_sums (lane_sums), \
        .read_go (outputs[304]), .read_round (outputs[306:305]), .read_current (outputs[307]), \
        .read_deferred (outputs[308]), .read_ss (outputs[315:309]), .read_deferred_ss (outputs[322:316]), \
        .cov_go (outputs[323]), .cov_word (outputs[325:324]), .cov_ss (outputs[332:326]), \
        .mem_go (outputs[333]), .mem_write (outputs[334]), .mem_bank (outputs[338:335]), \
        .mem_addr (outputs[347:339]), .mem_wdata (outputs[411:348]), .mem_rdata (mem_rdata), \
        .half_valid (outputs[412]), .half_round (outputs[414:413]), .half_current (outputs[415]), \
        .half_deferred (outputs[416]), .half_data (outputs[596:417]), .post_tag (tag)

    wire [596:0] reference_out;
    wire [596:0] mutant_out;
    wire [10:0]  reference_tag;
    wire [10:0]  mutant_tag;

    fit_seq #(.LANES (LANES)) reference (`FIT_SEQ_PORTS(reference_out, reference_tag));
`ifdef SINGLE_COPY
    assign mutant_out = reference_out;
    assign mutant_tag = reference_tag;
`else
    fit_seq_mutant #(.LANES (LANES)) mutant (`FIT_SEQ_PORTS(mutant_out, mutant_tag));
`endif

    // SEGMENTS DONE AFTER THEIR HALF SUMS
    // A segment can be done only once fit_post has its last half sums, so
    // seg_done never runs ahead of the segments collected.
`ifdef DONE_AFTER_COLLECTION
    wire       half_valid   = reference_out[412];
    wire [1:0] half_round   = reference_out[414:413];
    wire       half_current = reference_out[415];
    reg  [7:0] collected = 8'd0;       // segments collected and not yet done

    always @(posedge clk) begin
        if (!rst_n)
            collected <= 8'd0;
        else
            collected <= collected + {7'd0, half_valid & half_current & (half_round == 2'd3)} - {7'd0, seg_done};
    end

    always @(*) begin
        if (rst_n && seg_done)
            assume (collected != 8'd0 || (half_valid & half_current & (half_round == 2'd3)));
    end
`endif

    // COMPARE
    // fit_post takes post_tag only in a cycle with the round-0 half sums of
    // a current segment.
    wire tag_taken = reference_out[412] & reference_out[415] & (reference_out[414:413] == 2'd0);

    always @(*) begin
        assert (reference_out == mutant_out);
`ifdef TAG_WHEN_TAKEN
        if (tag_taken)
            assert (reference_tag == mutant_tag);
`else
        assert (reference_tag == mutant_tag);
`endif
    end

    // REACH
    // A segment through all its rounds, and the tags apart in a cycle in
    // which fit_post does not take them.
    always @(*) begin
        cover (reference_out[412] & reference_out[415] & (reference_out[414:413] == 2'd3));
`ifdef TAG_WHEN_TAKEN
        cover (reference_tag != mutant_tag);
`endif
    end

endmodule
