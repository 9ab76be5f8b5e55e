// Fit lane: two-stage 16x16 signed multiply and a one-cycle accumulate loop.
module fit_lane #(
    parameter LANES = 6,
    parameter LANE  = 0
) (
    input                clk,
    input                rst_n,
    input                test_en,
    input        [1:0]   issue_round,
    input        [1:0]   issue_phase,
    input                issue_current,
    input                issue_deferred,
    input        [95:0]  term_x,            // x0 to x5
    input        [63:0]  term_z,            // z0 to z3
    input        [15:0]  term_z3_deferred,  // z3 of the segment whose curvature jobs are deferred
    input        [15:0]  term_c,
    input        [15:0]  term_csq,
    input        [63:0]  coef_word,
    output reg   [35:0]  half_sum
);

    // JOB TABLE
    // Result: {active, deferred, job}.
    function [6:0] job_of;
        input integer lanes;
        input integer lane;
        input [1:0]   round;
        integer       job;
        reg           deferred;
        begin
            job = -1;
            deferred = 1'b0;
            if (lanes == 5) begin
                case (round)
                    2'd0: job = lane;
                    2'd1: job = 5 + lane;
                    2'd2: job = (lane < 2) ? 10 + lane : 2 * lane + 8;
                    default: job = (lane < 4) ? 13 + 2 * lane : 18;
                endcase
            end else if (lanes == 6) begin
                case (round)
                    2'd0: job = lane;
                    2'd1: job = 6 + lane;
                    2'd2: job = (lane < 4) ? 12 + 2 * lane : -1;
                    default: job = (lane < 4) ? 13 + 2 * lane : -1;
                endcase
            end else if (lanes == 7) begin
                case (round)
                    2'd0: begin
                        if (lane < 2) begin
                            job = lane;
                        end else if (lane == 6) begin
                            job = 2;
                        end else begin
                            job = 9 + 2 * lane;
                            deferred = 1'b1;
                        end
                    end
                    2'd1: job = 3 + lane;
                    2'd2: job = (lane < 2) ? 10 + lane : ((lane < 6) ? 2 * lane + 8 : -1);
                    default: job = -1;
                endcase
            end else begin
                case (round)
                    2'd0: begin
                        if (lane < 2) begin
                            job = lane;
                        end else if (lane >= 6) begin
                            job = lane - 4;
                        end else begin
                            job = 9 + 2 * lane;
                            deferred = 1'b1;
                        end
                    end
                    2'd1: job = 4 + lane;
                    2'd2: job = (lane < 4) ? 12 + 2 * lane : -1;
                    default: job = -1;
                endcase
            end
            if (job < 0) begin
                job_of = 7'd0;
            end else begin
                job_of = {1'b1, deferred, job[4:0]};
            end
        end
    endfunction

    // TERM SELECT
    wire [6:0]  slot       = job_of(LANES, LANE, issue_round);
    wire        slot_live  = slot[6] & (slot[5] ? issue_deferred : issue_current);
    wire [4:0]  job        = slot[4:0];
    wire        rz_job     = (job >= 5'd12);
    wire        second     = job[0];

    reg  [15:0] term_next;

    always @(*) begin
        if (!rz_job) begin
            case ({second, issue_phase})
                3'b000:  term_next = term_x[15:0];
                3'b001:  term_next = term_x[31:16];
                3'b010:  term_next = term_x[47:32];
                3'b100:  term_next = term_x[63:48];
                3'b101:  term_next = term_x[79:64];
                default: term_next = term_x[95:80];
            endcase
        end else if (!second) begin
            case (issue_phase)
                2'd0:    term_next = term_z[15:0];
                2'd1:    term_next = term_z[31:16];
                default: term_next = term_z[47:32];
            endcase
        end else begin
            case (issue_phase)
                2'd0:    term_next = slot[5] ? term_z3_deferred : term_z[63:48];
                2'd1:    term_next = term_c;
                default: term_next = term_csq;
            endcase
        end
    end

    // LANE CLOCK
    reg         term_valid;
    reg         prod_valid;
    reg         sum_valid;
    wire        lane_clk;

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (slot_live | term_valid | prod_valid | sum_valid),
        .test_enable (test_en),
        .gated_clk   (lane_clk)
    );

    // TERM REGISTER
    // A term is issued one cycle before it enters the multiplier, so the
    // broadcast has a whole cycle to cross the spine.
    reg  [15:0] term;
    reg  [1:0]  term_phase;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            term       <= 16'd0;
            term_phase <= 2'd0;
            term_valid <= 1'b0;
        end else begin
            term_valid <= slot_live;
            if (slot_live) begin
                term       <= term_next;
                term_phase <= issue_phase;
            end
        end
    end

    // PARTIAL PRODUCTS
    reg  [15:0] coef;

    always @(*) begin
        case (term_phase)
            2'd0:    coef = coef_word[15:0];
            2'd1:    coef = coef_word[31:16];
            default: coef = coef_word[47:32];
        endcase
    end

    wire signed [15:0] term_signed  = term;
    wire signed [8:0]  coef_low     = {1'b0, coef[7:0]};
    wire signed [7:0]  coef_high    = coef[15:8];
    wire signed [24:0] pp_low_next  = term_signed * coef_low;
    wire signed [23:0] pp_high_next = term_signed * coef_high;

    reg  signed [24:0] pp_low;
    reg  signed [23:0] pp_high;
    reg                pp_first;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            pp_low     <= 25'd0;
            pp_high    <= 24'd0;
            pp_first   <= 1'b0;
            prod_valid <= 1'b0;
        end else begin
            prod_valid <= term_valid;
            if (term_valid) begin
                pp_low   <= pp_low_next;
                pp_high  <= pp_high_next;
                pp_first <= (term_phase == 2'd0);
            end
        end
    end

    // PRODUCT
    reg  signed [31:0] product;
    reg                product_first;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            product       <= 32'd0;
            product_first <= 1'b0;
            sum_valid     <= 1'b0;
        end else begin
            sum_valid <= prod_valid;
            if (prod_valid) begin
                product       <= {pp_high, 8'd0} + {{7{pp_low[24]}}, pp_low};
                product_first <= pp_first;
            end
        end
    end

    // ACCUMULATE
    // The offset is read from the bank word in the job's third cycle, while
    // the read register still holds that word.
    wire signed [35:0] offset_base = {{5{coef_word[63]}}, coef_word[63:48], 15'd0};
    wire signed [35:0] sum_base    = product_first ? offset_base : half_sum;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            half_sum <= 36'd0;
        end else if (sum_valid) begin
            half_sum <= sum_base + {{4{product[31]}}, product};
        end
    end

endmodule
