// Window half-widths at both pixel layers from the covariance of a segment's sub-sector.
module roi_sizer (
    input          clk,
    input          rst_n,
    input          test_en,
    input          cov_valid,
    input  [255:0] cov_words,
    input  [31:0]  geo_radius,
    output         hw_valid,     // head of the result queue
    output [43:0]  hw_data,      // {hw_z_outer, hw_phi_outer, hw_z_inner, hw_phi_inner}
    input          hw_pop
);

    wire        gated_clk;

    // captured covariance terms
    reg  [15:0] v00;
    reg  [15:0] v01;
    reg  [15:0] v11;
    reg  [15:0] v33;
    reg  [15:0] v34;
    reg  [15:0] v44;
    reg  [4:1]  step;           // cycles after cov_valid

    // products by layer
    reg  [15:0] r2 [0:1];       // (R*R) >> 16
    reg  [15:0] scaled_phi [0:1];   // (V00*r2) >> 16
    reg  [15:0] scaled_z [0:1];     // (V44*r2) >> 16
    reg  [16:0] cross_phi [0:1];    // (V01*R) >>> 16
    reg  [16:0] cross_z [0:1];      // (V34*R) >>> 16

    // square roots, two result bits a cycle
    reg  [2:0]  root_count [0:1];
    reg  [15:0] radicand_phi [0:1];
    reg  [15:0] radicand_z [0:1];
    reg  [9:0]  remainder_phi [0:1];
    reg  [9:0]  remainder_z [0:1];
    reg  [8:0]  root_phi [0:1];
    reg  [8:0]  root_z [0:1];
    reg         root_done;

    // result queue
    reg  [43:0] queue_data [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;

    integer     layer;

    // CLOCK GATE
    wire busy = (root_count[0] != 3'd0) | (root_count[1] != 3'd0);
    wire clock_enable = cov_valid | (step != 4'd0) | busy | root_done | hw_pop;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
    );

    // COVARIANCE CAPTURE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            v00 <= 16'd0;
            v01 <= 16'd0;
            v11 <= 16'd0;
            v33 <= 16'd0;
            v34 <= 16'd0;
            v44 <= 16'd0;
        end else if (cov_valid) begin
            v00 <= cov_words[15:0];
            v01 <= cov_words[31:16];
            v11 <= cov_words[95:80];
            v33 <= cov_words[207:192];
            v34 <= cov_words[223:208];
            v44 <= cov_words[239:224];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 4'd0;
        end else begin
            step <= {step[3:1], cov_valid};
        end
    end

    // MULTIPLIER SCHEDULE
    // Three multipliers take the ten products in four cycles:
    //   cov_valid  R0*R0   R1*R1   V01*R0
    //   step 1     V00*r2  V44*r2  V34*R0   (inner layer)
    //   step 2     V00*r2  V44*r2  V01*R1   (outer layer)
    //   step 3                     V34*R1
    wire [15:0] radius_inner = geo_radius[15:0];
    wire [15:0] radius_outer = geo_radius[31:16];

    wire [15:0] first_a  = cov_valid ? radius_inner : v00;
    wire [15:0] first_b  = cov_valid ? radius_inner : (step[1] ? r2[0] : r2[1]);
    wire [15:0] second_a = cov_valid ? radius_outer : v44;
    wire [15:0] second_b = cov_valid ? radius_outer : (step[1] ? r2[0] : r2[1]);
    wire [15:0] third_a  = cov_valid ? cov_words[31:16] : ((step[1] | step[3]) ? v34 : v01);
    wire [15:0] third_b  = (cov_valid | step[1]) ? radius_inner : radius_outer;

    wire signed [15:0] third_signed = third_a;
    wire signed [16:0] third_radius = {1'b0, third_b};

    wire [31:0]        first_product  = first_a * first_b;
    wire [31:0]        second_product = second_a * second_b;
    wire signed [32:0] third_product  = third_signed * third_radius;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (layer = 0; layer < 2; layer = layer + 1) begin
                r2[layer]         <= 16'd0;
                scaled_phi[layer] <= 16'd0;
                scaled_z[layer]   <= 16'd0;
                cross_phi[layer]  <= 17'd0;
                cross_z[layer]    <= 17'd0;
            end
        end else begin
            if (cov_valid) begin
                r2[0]        <= first_product[31:16];
                r2[1]        <= second_product[31:16];
                cross_phi[0] <= third_product[32:16];
            end
            if (step[1]) begin
                scaled_phi[0] <= first_product[31:16];
                scaled_z[0]   <= second_product[31:16];
                cross_z[0]    <= third_product[32:16];
            end
            if (step[2]) begin
                scaled_phi[1] <= first_product[31:16];
                scaled_z[1]   <= second_product[31:16];
                cross_phi[1]  <= third_product[32:16];
            end
            if (step[3]) begin
                cross_z[1] <= third_product[32:16];
            end
        end
    end

    // VARIANCES
    // The inner layer has all its products by step 2, the outer one by step 4.
    wire        start_outer = step[4];
    wire [18:0] total_phi = {3'b000, v11} + {cross_phi[start_outer][16], cross_phi[start_outer], 1'b0} + {3'b000, scaled_phi[start_outer]};
    wire [18:0] total_z   = {3'b000, v33} + {cross_z[start_outer][16], cross_z[start_outer], 1'b0} + {3'b000, scaled_z[start_outer]};
    wire [17:0] var_phi   = total_phi[18] ? 18'd0 : total_phi[17:0];
    wire [17:0] var_z     = total_z[18] ? 18'd0 : total_z[17:0];

    // SQUARE ROOTS
    // The load takes the top bit pair, then four cycles take two pairs each.
    wire [18:0] phi_first [0:1];
    wire [18:0] phi_second [0:1];
    wire [18:0] z_first [0:1];
    wire [18:0] z_second [0:1];
    wire [18:0] phi_load = root_step(10'd0, 9'd0, var_phi[17:16]);
    wire [18:0] z_load   = root_step(10'd0, 9'd0, var_z[17:16]);

    genvar unit;
    generate
        for (unit = 0; unit < 2; unit = unit + 1) begin : g_root
            assign phi_first[unit]  = root_step(remainder_phi[unit], root_phi[unit], radicand_phi[unit][15:14]);
            assign phi_second[unit] = root_step(phi_first[unit][18:9], phi_first[unit][8:0], radicand_phi[unit][13:12]);
            assign z_first[unit]    = root_step(remainder_z[unit], root_z[unit], radicand_z[unit][15:14]);
            assign z_second[unit]   = root_step(z_first[unit][18:9], z_first[unit][8:0], radicand_z[unit][13:12]);
        end
    endgenerate

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (layer = 0; layer < 2; layer = layer + 1) begin
                root_count[layer]    <= 3'd0;
                radicand_phi[layer]  <= 16'd0;
                radicand_z[layer]    <= 16'd0;
                remainder_phi[layer] <= 10'd0;
                remainder_z[layer]   <= 10'd0;
                root_phi[layer]      <= 9'd0;
                root_z[layer]        <= 9'd0;
            end
        end else begin
            for (layer = 0; layer < 2; layer = layer + 1) begin
                if ((layer == 0) ? step[2] : step[4]) begin
                    root_count[layer]    <= 3'd4;
                    radicand_phi[layer]  <= var_phi[15:0];
                    radicand_z[layer]    <= var_z[15:0];
                    remainder_phi[layer] <= phi_load[18:9];
                    remainder_z[layer]   <= z_load[18:9];
                    root_phi[layer]      <= phi_load[8:0];
                    root_z[layer]        <= z_load[8:0];
                end else if (root_count[layer] != 3'd0) begin
                    root_count[layer]    <= root_count[layer] - 3'd1;
                    radicand_phi[layer]  <= {radicand_phi[layer][11:0], 4'd0};
                    radicand_z[layer]    <= {radicand_z[layer][11:0], 4'd0};
                    remainder_phi[layer] <= phi_second[layer][18:9];
                    remainder_z[layer]   <= z_second[layer][18:9];
                    root_phi[layer]      <= phi_second[layer][8:0];
                    root_z[layer]        <= z_second[layer][8:0];
                end
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            root_done <= 1'b0;
        end else begin
            root_done <= (root_count[1] == 3'd1);
        end
    end

    // RESULT QUEUE
    wire [10:0] hw_phi_inner = {2'b00, root_phi[0]} + {1'b0, root_phi[0], 1'b0};
    wire [10:0] hw_z_inner   = {2'b00, root_z[0]} + {1'b0, root_z[0], 1'b0};
    wire [10:0] hw_phi_outer = {2'b00, root_phi[1]} + {1'b0, root_phi[1], 1'b0};
    wire [10:0] hw_z_outer   = {2'b00, root_z[1]} + {1'b0, root_z[1], 1'b0};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write   <= 2'd0;
            queue_data[0] <= 44'd0;
            queue_data[1] <= 44'd0;
            queue_data[2] <= 44'd0;
            queue_data[3] <= 44'd0;
        end else if (root_done) begin
            queue_write             <= queue_write + 2'd1;
            queue_data[queue_write] <= {hw_z_outer, hw_phi_outer, hw_z_inner, hw_phi_inner};
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= 2'd0;
        end else if (hw_pop) begin
            queue_read <= queue_read + 2'd1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count + {2'b00, root_done} - {2'b00, hw_pop};
        end
    end

    assign hw_valid = (queue_count != 3'd0);
    assign hw_data  = queue_data[queue_read];

    // HELPERS
    // One digit of the square root: returns {remainder, root}.
    function automatic [18:0] root_step;
        input [9:0] remainder;
        input [8:0] root;
        input [1:0] pair;
        reg   [11:0] shifted;
        reg   [11:0] trial;
        reg   [9:0]  difference;
        begin
            shifted    = {remainder, pair};
            trial      = {1'b0, root, 2'b01};
            difference = shifted[9:0] - trial[9:0];
            if (shifted >= trial) begin
                root_step = {difference, root[7:0], 1'b1};
            end else begin
                root_step = {shifted[9:0], root[7:0], 1'b0};
            end
        end
    endfunction

endmodule
