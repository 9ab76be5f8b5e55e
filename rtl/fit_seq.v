// Fit sequencer: segment pop, round schedule, curvature terms and memory access.
module fit_seq #(
    parameter LANES = 6
) (
    input                      clk,
    input                      rst_n,
    input                      test_en,

    // INPUT BUFFER AND OUTPUT ROOM
    input                      ib_valid,
    input      [127:0]         ib_data,
    output reg                 ib_pop,
    input      [9:0]           ob_free,
    input                      seg_done,
    input                      bist_mode,

    // CONTROL DOMAIN
    input                      mreq_toggle,
    input                      mreq_write,
    input      [15:0]          mreq_addr,
    input      [63:0]          mreq_wdata,
    output reg                 mack_toggle,
    output reg                 mack_err,
    output reg [63:0]          mack_rdata,
    input                      ctrl_run,
    input                      ctrl_const_valid,
    input                      ctrl_in_reset,
    output reg                 core_drained,

    // GEOMETRY TABLE
    output reg                 geo_we,
    output reg [4:0]           geo_addr,
    output reg [15:0]          geo_wdata,
    input      [15:0]          geo_rdata,

    // LANE BROADCAST
    output reg [1:0]           issue_round,
    output reg [1:0]           issue_phase,
    output reg                 issue_current,
    output reg                 issue_deferred,
    output     [95:0]          term_x,
    output     [63:0]          term_z,
    output     [15:0]          term_z3_deferred,
    output reg [15:0]          term_c,
    output reg [15:0]          term_csq,
    input      [36*LANES-1:0]  lane_sums,

    // CONSTANT STORE REQUESTS
    output                     read_go,
    output     [1:0]           read_round,
    output                     read_current,
    output                     read_deferred,
    output     [6:0]           read_ss,
    output     [6:0]           read_deferred_ss,
    output                     cov_go,
    output     [1:0]           cov_word,
    output     [6:0]           cov_ss,
    output                     mem_go,
    output                     mem_write,
    output     [3:0]           mem_bank,
    output     [8:0]           mem_addr,
    output     [63:0]          mem_wdata,
    input      [63:0]          mem_rdata,

    // HALF SUMS TO THE POST BAND
    output reg                 half_valid,
    output reg [1:0]           half_round,
    output reg                 half_current,
    output reg                 half_deferred,
    output reg [36*LANES-1:0]  half_data,
    output     [10:0]          post_tag
);

    localparam [1:0]  LAST_ROUND = (LANES <= 6) ? 2'd3 : 2'd2;
    localparam        DEFER      = (LANES >= 7) ? 1 : 0;
    localparam [31:0] COV_BANK   = LANES;

    function [15:0] sat_shift;
        input [36:15] value;
        begin
            if (value[36:30] == {7{value[36]}}) begin
                sat_shift = value[30:15];
            end else if (value[36]) begin
                sat_shift = 16'h8000;
            end else begin
                sat_shift = 16'h7fff;
            end
        end
    endfunction

    // STATE DECLARATIONS
    reg          run_copy;
    reg          const_copy;
    reg  [7:0]   inflight;

    reg          window_active;
    reg  [1:0]   window_round;
    reg  [1:0]   window_phase;
    reg          window_flush;
    reg          window_deferred;
    reg          deferred_pending;

    reg  [127:0] pending_seg;
    reg  [65:0]  active_x;
    reg  [43:0]  active_z;
    reg  [6:0]   active_ss;
    reg  [10:0]  active_tag;
    reg  [10:0]  z3_deferred;

    reg          step_valid;
    reg  [1:0]   step_round;
    reg  [1:0]   step_phase;
    reg          step_current;
    reg          step_deferred;

    reg  [5:0]   wait_valid;
    reg  [11:0]  wait_round;
    reg  [5:0]   wait_current;
    reg  [5:0]   wait_deferred;

    reg          csq_pp_valid;
    reg          csq_sum_valid;
    reg  signed [24:0] csq_pp_low;
    reg  signed [23:0] csq_pp_high;

    reg          mreq_seen;
    reg          access_busy;
    reg  [1:0]   access_step;
    reg          access_write;
    reg          access_geo;

    // REQUEST DECODE
    wire [3:0]   req_region = mreq_addr[15:12];
    wire         req_lane   = (req_region >= 4'd1) && ({28'd0, req_region} <= LANES);
    wire         req_cov    = (req_region == 4'd9);
    wire         req_geo    = (req_region == 4'd10) && (mreq_addr[11:7] == 5'd0);
    wire         req_mapped = (req_lane | req_cov | req_geo) & (mreq_addr[1:0] == 2'd0);
    wire         req_new    = (mreq_toggle != mreq_seen) & ~access_busy & ~ctrl_in_reset;
    wire         req_grant  = ~run_copy & core_drained & ~bist_mode & req_mapped;

    // POP AND ROUND WINDOWS
    wire         window_last   = (window_round == (window_flush ? 2'd0 : LAST_ROUND)) && (window_phase == 2'd2);
    wire         slot_free     = ~window_active | window_last;
    wire [10:0]  ob_needed     = {1'b0, inflight + 8'd1, 2'b00};
    wire         ob_room       = ({1'b0, ob_free} >= ob_needed);
    wire         pop_go        = slot_free & ib_valid & run_copy & const_copy & ~access_busy & ob_room;
    wire         flush_go      = (DEFER != 0) & slot_free & ~pop_go & deferred_pending;
    wire [7:0]   inflight_next = inflight + {7'd0, pop_go} - {7'd0, seg_done};

    // SEQUENCER CLOCK
    wire         curvature_event = half_valid & half_current & (half_round == 2'd0);
    wire         seq_busy = ib_pop | window_active | step_valid | issue_current | issue_deferred | (|wait_valid) |
                            half_valid | csq_pp_valid | csq_sum_valid | deferred_pending;
    wire         ctrl_busy = access_busy | geo_we | (mreq_toggle != mreq_seen) |
                             (ctrl_run != run_copy) | (ctrl_const_valid != const_copy) |
                             (ctrl_in_reset & (mack_toggle | mreq_seen));
    wire         seq_enable = seq_busy | ctrl_busy | (inflight != 8'd0) | seg_done |
                              (ib_valid & run_copy & const_copy);
    wire         seq_clk;

    clock_gate u_seq_gate (
        .clk         (clk),
        .enable      (seq_enable),
        .test_enable (test_en),
        .gated_clk   (seq_clk)
    );

    // CONTROL COPIES AND IN-FLIGHT COUNT
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_copy     <= 1'b0;
            const_copy   <= 1'b0;
            inflight     <= 8'd0;
            core_drained <= 1'b1;
        end else begin
            run_copy     <= ctrl_run;
            const_copy   <= ctrl_const_valid;
            inflight     <= inflight_next;
            core_drained <= (inflight_next == 8'd0);
        end
    end

    // ROUND WINDOWS
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            ib_pop           <= 1'b0;
            window_active    <= 1'b0;
            window_round     <= 2'd0;
            window_phase     <= 2'd0;
            window_flush     <= 1'b0;
            window_deferred  <= 1'b0;
            deferred_pending <= 1'b0;
        end else begin
            ib_pop <= pop_go;
            if (pop_go | flush_go) begin
                window_active    <= 1'b1;
                window_round     <= 2'd0;
                window_phase     <= 2'd0;
                window_flush     <= flush_go;
                window_deferred  <= deferred_pending;
                deferred_pending <= pop_go & (DEFER != 0);
            end else if (window_active) begin
                if (window_last) begin
                    window_active <= 1'b0;
                end else if (window_phase == 2'd2) begin
                    window_round <= window_round + 2'd1;
                    window_phase <= 2'd0;
                end else begin
                    window_phase <= window_phase + 2'd1;
                end
            end
        end
    end

    // SEGMENT REGISTERS
    wire         load_active = window_active & ~window_flush & (window_round == 2'd0) & (window_phase == 2'd1);
    wire         load_z3_deferred = window_active & (window_round == 2'd0) & (window_phase == 2'd1);

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_seg <= 128'd0;
        end else if (ib_pop) begin
            pending_seg <= ib_data;
        end
    end

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_x   <= 66'd0;
            active_z   <= 44'd0;
            active_ss  <= 7'd0;
            active_tag <= 11'd0;
        end else if (load_active) begin
            active_x   <= pending_seg[65:0];
            active_z   <= pending_seg[109:66];
            active_ss  <= pending_seg[116:110];
            active_tag <= pending_seg[127:117];
        end
    end

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            z3_deferred <= 11'd0;
        end else if (load_z3_deferred) begin
            z3_deferred <= active_z[43:33];
        end
    end

    genvar term_index;
    generate
        for (term_index = 0; term_index < 6; term_index = term_index + 1) begin : g_x
            assign term_x[16*term_index+15:16*term_index] =
                {{5{active_x[11*term_index+10]}}, active_x[11*term_index+10:11*term_index]};
        end
        for (term_index = 0; term_index < 4; term_index = term_index + 1) begin : g_z
            assign term_z[16*term_index+15:16*term_index] =
                {{5{active_z[11*term_index+10]}}, active_z[11*term_index+10:11*term_index]};
        end
    endgenerate

    assign term_z3_deferred = {{5{z3_deferred[10]}}, z3_deferred};
    assign post_tag         = active_tag;

    // BANK READS
    // Round 0 of a new segment takes its sub-sector from the buffer head, since
    // the pending register loads in that same cycle.
    assign read_go          = window_active & (window_phase == 2'd0);
    assign read_round       = window_round;
    assign read_current     = ~window_flush;
    assign read_deferred    = window_deferred & (window_round == 2'd0);
    assign read_ss          = ib_pop ? ib_data[116:110] : pending_seg[116:110];
    assign read_deferred_ss = pending_seg[116:110];

    // TERM BROADCAST
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid    <= 1'b0;
            step_round    <= 2'd0;
            step_phase    <= 2'd0;
            step_current  <= 1'b0;
            step_deferred <= 1'b0;
        end else begin
            step_valid    <= window_active;
            step_round    <= window_round;
            step_phase    <= window_phase;
            step_current  <= ~window_flush;
            step_deferred <= window_deferred & (window_round == 2'd0);
        end
    end

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_round    <= 2'd0;
            issue_phase    <= 2'd0;
            issue_current  <= 1'b0;
            issue_deferred <= 1'b0;
        end else begin
            issue_round    <= step_round;
            issue_phase    <= step_phase;
            issue_current  <= step_valid & step_current;
            issue_deferred <= step_valid & step_deferred;
        end
    end

    // COVARIANCE READS
    // The words are read late in the segment so that cov_valid falls after
    // fit_valid of the segment before it, even at nine cycles a segment.
    wire cov_slot = (issue_round == 2'd1 && issue_phase == 2'd2) || (issue_round == 2'd2);

    assign cov_go   = issue_current & cov_slot;
    assign cov_word = (issue_round == 2'd1) ? 2'd0 : issue_phase + 2'd1;
    assign cov_ss   = active_ss;

    // HALF-SUM COLLECTION
    // A round's half sums sit in the accumulators for one cycle only, six
    // cycles after its first term was broadcast.
    wire round_start = (issue_current | issue_deferred) & (issue_phase == 2'd0);

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_valid    <= 6'd0;
            wait_round    <= 12'd0;
            wait_current  <= 6'd0;
            wait_deferred <= 6'd0;
        end else begin
            wait_valid    <= {wait_valid[4:0], round_start};
            wait_round    <= {wait_round[9:0], issue_round};
            wait_current  <= {wait_current[4:0], issue_current};
            wait_deferred <= {wait_deferred[4:0], issue_deferred};
        end
    end

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_valid    <= 1'b0;
            half_round    <= 2'd0;
            half_current  <= 1'b0;
            half_deferred <= 1'b0;
        end else begin
            half_valid    <= wait_valid[5];
            half_round    <= wait_round[11:10];
            half_current  <= wait_valid[5] & wait_current[5];
            half_deferred <= wait_valid[5] & wait_deferred[5];
        end
    end

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_data <= {36*LANES{1'b0}};
        end else if (wait_valid[5]) begin
            half_data <= lane_sums;
        end
    end

    // CURVATURE AND ITS SQUARE
    wire signed [36:0] c_sum    = {half_data[35], half_data[35:0]} + {half_data[71], half_data[71:36]};
    wire signed [15:0] c_signed = term_c;
    wire signed [8:0]  c_low    = {1'b0, term_c[7:0]};
    wire signed [7:0]  c_high   = term_c[15:8];
    wire        [30:0] c_square = {csq_pp_high[22:0], 8'd0} + {{6{csq_pp_low[24]}}, csq_pp_low};

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_c        <= 16'd0;
            term_csq      <= 16'd0;
            csq_pp_valid  <= 1'b0;
            csq_sum_valid <= 1'b0;
            csq_pp_low    <= 25'd0;
            csq_pp_high   <= 24'd0;
        end else begin
            csq_pp_valid  <= curvature_event;
            csq_sum_valid <= csq_pp_valid;
            if (curvature_event) begin
                term_c <= sat_shift(c_sum[36:15]);
            end
            if (csq_pp_valid) begin
                csq_pp_low  <= c_signed * c_low;
                csq_pp_high <= c_signed * c_high;
            end
            if (csq_sum_valid) begin
                term_csq <= c_square[30] ? 16'h7fff : {1'b0, c_square[29:15]};
            end
        end
    end

    // MEMORY ACCESS
    // A granted access goes to the bank or table registers in its arrival
    // cycle, so a control reset after the grant cannot change what is written.
    wire access_start = req_new & req_grant;
    wire access_done  = access_busy & (access_step == ((access_geo | access_write) ? 2'd0 : 2'd2));

    assign mem_go    = access_start & ~req_geo;
    assign mem_write = mreq_write;
    assign mem_bank  = req_cov ? COV_BANK[3:0] : req_region - 4'd1;
    assign mem_addr  = mreq_addr[11:3];
    assign mem_wdata = mreq_wdata;

    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            mreq_seen    <= 1'b0;
            access_busy  <= 1'b0;
            access_step  <= 2'd0;
            access_write <= 1'b0;
            access_geo   <= 1'b0;
        end else begin
            if (ctrl_in_reset) begin
                mreq_seen <= 1'b0;
            end else if (req_new) begin
                mreq_seen <= mreq_toggle;
            end
            if (access_start) begin
                access_busy  <= 1'b1;
                access_step  <= 2'd0;
                access_write <= mreq_write;
                access_geo   <= req_geo;
            end else if (access_busy) begin
                access_step <= access_step + 2'd1;
                if (access_done) begin
                    access_busy <= 1'b0;
                end
            end
        end
    end

    // Answers to a control domain in reset are dropped and the toggle returns to 0.
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            mack_toggle <= 1'b0;
            mack_err    <= 1'b0;
            mack_rdata  <= 64'd0;
        end else begin
            if (ctrl_in_reset) begin
                mack_toggle <= 1'b0;
            end else if ((req_new & ~req_grant) | access_done) begin
                mack_toggle <= ~mack_toggle;
            end
            if (req_new & ~req_grant) begin
                mack_err   <= 1'b1;
                mack_rdata <= 64'd0;
            end else if (access_done) begin
                mack_err <= 1'b0;
                if (access_write) begin
                    mack_rdata <= 64'd0;
                end else if (access_geo) begin
                    mack_rdata <= {48'd0, geo_rdata};
                end else begin
                    mack_rdata <= mem_rdata;
                end
            end
        end
    end

    // GEOMETRY ACCESS
    always @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n) begin
            geo_we    <= 1'b0;
            geo_addr  <= 5'd0;
            geo_wdata <= 16'd0;
        end else begin
            geo_we <= access_start & req_geo & mreq_write;
            if (access_start & req_geo) begin
                geo_addr  <= {mreq_addr[6], mreq_addr[5:2]};
                geo_wdata <= mreq_wdata[15:0];
            end
        end
    end

endmodule
