
    // SEGMENTS DONE AFTER THEIR HALF SUMS
    // A segment can be done only once fit_post has its last half sums, so
    // seg_done never runs ahead of the segments collected.
    wire      collect_last = half_valid & half_current & (half_round == LAST_ROUND);
    reg [7:0] collected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            collected <= 8'd0;
        else
            collected <= collected + {7'd0, collect_last} - {7'd0, seg_done};
    end

    always @(*) begin
        if (seg_done)
            assume (collected != 8'd0 || collect_last);
    end

    // The terms that survivor 32 takes out of seq_busy are never high while
    // the rest of the gate enable is low, so its gate enable is this one.
    // The segments collected and not yet done are part of the in-flight
    // count, and a segment still in the rounds adds to it.
    wire rounds_busy = ib_pop | window_active | step_valid | issue_current | issue_deferred | (|wait_valid);

    always @(*) begin
        assert (collected <= inflight);
        assert (!rounds_busy || inflight > collected);
        assert (!rounds_busy ||
                (half_valid | csq_pp_valid | csq_sum_valid | deferred_pending | ctrl_busy | (inflight != 8'd0) |
                 seg_done | (ib_valid & run_copy & const_copy)));
    end

    // A segment in the rounds while an earlier one waits to be done
    always @(*) begin
        cover (rounds_busy && collected != 8'd0 && window_active);
    end
