// Fit post-processing: products, track parameters and the chi-square flag.
module fit_post #(
    parameter LANES = 6
) (
    input                      clk,
    input                      rst_n,
    input                      test_en,
    input                      half_valid,
    input      [1:0]           half_round,
    input                      half_current,
    input                      half_deferred,
    input      [36*LANES-1:0]  half_data,
    input      [10:0]          post_tag,
    input      [15:0]          chi_cut,
    output reg                 fit_valid,
    output reg [10:0]          fit_tag,
    output reg [15:0]          fit_c,
    output reg [15:0]          fit_phi0,
    output reg [15:0]          fit_d0,
    output reg [15:0]          fit_z0,
    output reg [15:0]          fit_cot,
    output reg                 fit_chi_flag
);

    // JOB TABLE
    // Result: {active, deferred, job}. Same table as the lanes use.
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

    // Slot of a job: 32 * deferred + 8 * round + lane.
    function integer locate;
        input integer lanes;
        input integer job;
        integer       round;
        integer       lane;
        integer       job_index;
        reg   [1:0]   round_bits;
        reg   [6:0]   slot;
        begin
            locate = 0;
            for (round = 0; round < 4; round = round + 1) begin
                for (lane = 0; lane < lanes; lane = lane + 1) begin
                    round_bits = round[1:0];
                    slot = job_of(lanes, lane, round_bits);
                    job_index = {27'd0, slot[4:0]};
                    if (slot[6] && job_index == job) begin
                        locate = 32 * slot[5] + 8 * round + lane;
                    end
                end
            end
        end
    endfunction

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

    localparam integer FINAL_SLOT  = locate(LANES, 13);
    localparam integer RPHI_SLOT   = locate(LANES, 11);
    localparam integer FINAL_ROUND = (FINAL_SLOT / 8) % 4;
    localparam integer RPHI_ROUND  = (RPHI_SLOT / 8) % 4;

    // POST CLOCK
    reg          final_load;
    reg          final_compare;
    reg          rphi_first;
    reg          rphi_second;
    reg          rphi_third;
    reg          threshold_valid;
    wire         post_clk;

    clock_gate u_post_gate (
        .clk    (clk),
        .enable (half_valid | final_load | final_compare | rphi_first | rphi_second |
                      rphi_third | threshold_valid | fit_valid),
        .test_enable (test_en),
        .gated_clk   (post_clk)
    );

    // PRODUCTS
    wire [16*10-1:0] results;

    genvar product;
    generate
        for (product = 0; product < 10; product = product + 1) begin : g_product
            localparam integer SLOT0 = locate(LANES, 2 * product);
            localparam integer SLOT1 = locate(LANES, 2 * product + 1);
            localparam integer LANE0 = SLOT0 % 8;
            localparam integer LANE1 = SLOT1 % 8;
            localparam integer SAME  = ((SLOT0 / 8) == (SLOT1 / 8)) ? 1 : 0;
            localparam integer ROUND0 = (SLOT0 / 8) % 4;
            localparam integer ROUND1 = (SLOT1 / 8) % 4;

            wire arrive0 = half_valid & ({30'd0, half_round} == ROUND0) & ((SLOT0 >= 32) ? half_deferred : half_current);
            wire arrive1 = half_valid & ({30'd0, half_round} == ROUND1) & ((SLOT1 >= 32) ? half_deferred : half_current);

            reg  [35:0] first_half;
            reg  [15:0] result;
            wire [35:0] half0 = (SAME != 0) ? half_data[36*LANE0+35:36*LANE0] : first_half;
            wire [35:0] half1 = half_data[36*LANE1+35:36*LANE1];
            wire [36:0] sum   = {half0[35], half0} + {half1[35], half1};

            always @(posedge post_clk or negedge rst_n) begin
                if (!rst_n) begin
                    first_half <= 36'd0;
                end else if (arrive0) begin
                    first_half <= half_data[36*LANE0+35:36*LANE0];
                end
            end

            always @(posedge post_clk or negedge rst_n) begin
                if (!rst_n) begin
                    result <= 16'd0;
                end else if (arrive1) begin
                    result <= sat_shift(sum[36:15]);
                end
            end

            assign results[16*product+15:16*product] = result;
        end
    endgenerate

    wire final_event = half_valid & ({30'd0, half_round} == FINAL_ROUND) & ((FINAL_SLOT >= 32) ? half_deferred : half_current);
    wire rphi_event  = half_valid & ({30'd0, half_round} == RPHI_ROUND) & ((RPHI_SLOT >= 32) ? half_deferred : half_current);
    wire tag_event   = half_valid & half_current & (half_round == 2'd0);

    // PARAMETER HOLD
    // The next segment can overwrite C, phi0 and d0 at the final event, so
    // they are copied on that same edge.
    reg  [10:0] segment_tag;
    reg  [10:0] hold_tag;
    reg  [15:0] hold_c;
    reg  [15:0] hold_phi0;
    reg  [15:0] hold_d0;

    always @(posedge post_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_load  <= 1'b0;
            segment_tag <= 11'd0;
            hold_tag    <= 11'd0;
            hold_c      <= 16'd0;
            hold_phi0   <= 16'd0;
            hold_d0     <= 16'd0;
        end else begin
            final_load <= final_event;
            if (tag_event) begin
                segment_tag <= post_tag;
            end
            if (final_event) begin
                hold_tag  <= segment_tag;
                hold_c    <= results[15:0];
                hold_phi0 <= results[31:16];
                hold_d0   <= results[47:32];
            end
        end
    end

    // SHARED SQUARERS
    // Two squarers serve both parts: q0 and q1, then q2 after the r-phi
    // products, and q3 and q4 after the final event.
    wire signed [15:0] q0 = results[63:48];
    wire signed [15:0] q1 = results[79:64];
    wire signed [15:0] q2 = results[95:80];
    wire signed [15:0] q3 = results[143:128];
    wire signed [15:0] q4 = results[159:144];

    wire signed [15:0] square_a_in = final_load ? q3 : (rphi_first ? q0 : q2);
    wire signed [15:0] square_b_in = final_load ? q4 : (rphi_first ? q1 : 16'sd0);

    reg  signed [24:0] square_a_low;
    reg  signed [23:0] square_a_high;
    reg  signed [24:0] square_b_low;
    reg  signed [23:0] square_b_high;

    always @(posedge post_clk or negedge rst_n) begin
        if (!rst_n) begin
            square_a_low  <= 25'd0;
            square_a_high <= 24'd0;
            square_b_low  <= 25'd0;
            square_b_high <= 24'd0;
        end else if (rphi_first | rphi_second | final_load) begin
            square_a_low  <= square_a_in * $signed({1'b0, square_a_in[7:0]});
            square_a_high <= square_a_in * $signed(square_a_in[15:8]);
            square_b_low  <= square_b_in * $signed({1'b0, square_b_in[7:0]});
            square_b_high <= square_b_in * $signed(square_b_in[15:8]);
        end
    end

    wire [32:0] square_a = {square_a_high[23], square_a_high, 8'd0} + {{8{square_a_low[24]}}, square_a_low};
    wire [32:0] square_b = {square_b_high[23], square_b_high, 8'd0} + {{8{square_b_low[24]}}, square_b_low};

    // R-PHI PART AND THRESHOLD
    reg  [32:0]        rphi_sum;
    reg  signed [34:0] threshold;

    always @(posedge post_clk or negedge rst_n) begin
        if (!rst_n) begin
            rphi_first      <= 1'b0;
            rphi_second     <= 1'b0;
            rphi_third      <= 1'b0;
            threshold_valid <= 1'b0;
            rphi_sum        <= 33'd0;
            threshold       <= 35'd0;
        end else begin
            rphi_first      <= rphi_event;
            rphi_second     <= rphi_first;
            rphi_third      <= rphi_second;
            threshold_valid <= rphi_third;
            if (rphi_second) begin
                rphi_sum <= square_a + square_b;
            end else if (rphi_third) begin
                rphi_sum <= rphi_sum + square_a;
            end
            // (chi2 >> 12) > chi_cut holds exactly when the r-z part of chi2
            // exceeds chi_cut * 4096 + 4095 less the r-phi part.
            if (threshold_valid) begin
                threshold <= $signed({7'd0, chi_cut, 12'hfff}) - $signed({2'b00, rphi_sum});
            end
        end
    end

    // R-Z PART AND OUTPUT
    wire signed [34:0] rz_total = {2'b00, square_a} + {2'b00, square_b};

    always @(posedge post_clk or negedge rst_n) begin
        if (!rst_n) begin
            final_compare <= 1'b0;
        end else begin
            final_compare <= final_load;
        end
    end

    always @(posedge post_clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid    <= 1'b0;
            fit_tag      <= 11'd0;
            fit_c        <= 16'd0;
            fit_phi0     <= 16'd0;
            fit_d0       <= 16'd0;
            fit_z0       <= 16'd0;
            fit_cot      <= 16'd0;
            fit_chi_flag <= 1'b0;
        end else begin
            fit_valid <= final_compare;
            if (final_compare) begin
                fit_tag      <= hold_tag;
                fit_c        <= hold_c;
                fit_phi0     <= hold_phi0;
                fit_d0       <= hold_d0;
                fit_z0       <= results[111:96];
                fit_cot      <= results[127:112];
                fit_chi_flag <= (rz_total > threshold);
            end
        end
    end

endmodule
