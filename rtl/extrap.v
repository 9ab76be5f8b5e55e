// Track crossings at both pixel layers, ROI windows and their ladder and module lookup.
module extrap (
    input             clk,
    input             rst_n,
    input             test_en,
    input             fit_valid,
    input      [10:0] fit_tag,
    input      [15:0] fit_c,
    input      [15:0] fit_phi0,
    input      [15:0] fit_d0,
    input      [15:0] fit_z0,
    input      [15:0] fit_cot,
    input             fit_chi_flag,
    input      [31:0] geo_radius,
    input      [31:0] geo_rinv,
    input     [223:0] geo_ladder,
    input     [223:0] geo_module,
    input             hw_valid,
    input      [43:0] hw_data,
    output            hw_pop,
    output reg        lookup_valid,
    output reg [10:0] lookup_tag,
    output reg        lookup_chi_flag,
    output reg [19:0] lookup_phi,          // {phi_hi[15:6], phi_lo[15:6]} of the inner layer
    output reg [21:0] lookup_z,            // {z_hi[15:5], z_lo[15:5]} of the inner layer
    output reg [11:0] lookup_ranks,        // {last, first, lad_hi, lad_lo} of the inner layer
    output reg [19:0] lookup_phi_outer,
    output reg [21:0] lookup_z_outer,
    output reg [11:0] lookup_ranks_outer
);

    wire        gated_clk;

    // segment capture
    reg  [15:0] c;
    reg  [15:0] phi0;
    reg  [15:0] d0;
    reg  [15:0] z0;
    reg  [15:0] cot;
    reg  [10:0] tag;
    reg         chi_flag;
    reg         second_pass;

    // products
    reg         product_valid;
    reg         product_layer;
    reg  [20:0] bend;           // (C*R) >>> 12
    reg  [16:0] offset;         // (d0*RINV) >>> 16
    reg  [20:0] slope;          // (cot*R) >>> 12

    // sums
    reg         sum_valid;
    reg         sum_layer;
    reg  [21:0] phi_partial;
    reg  [16:0] offset_late;
    reg  [15:0] z_cross;

    // crossings
    reg         crossing_valid;
    reg         crossing_layer;
    reg  [15:0] phi_cross;
    reg  [15:0] z_cross_late;

    // windows
    reg         window_valid;
    reg         window_layer;
    reg  [15:0] phi_lo;
    reg  [15:0] phi_hi;
    reg  [15:0] z_lo;
    reg  [15:0] z_hi;

    // edge compares
    reg         compare_valid;
    reg         compare_layer;
    reg  [6:0]  above_phi_lo;
    reg  [6:0]  above_phi_hi;
    reg  [6:0]  above_z_lo;
    reg  [6:0]  above_z_hi;

    integer     edge_index;

    // CLOCK GATE
    wire clock_enable = fit_valid | second_pass | product_valid | sum_valid | crossing_valid | window_valid | compare_valid | lookup_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
    );

    // SEGMENT CAPTURE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            c        <= 16'd0;
            phi0     <= 16'd0;
            d0       <= 16'd0;
            z0       <= 16'd0;
            cot      <= 16'd0;
            tag      <= 11'd0;
            chi_flag <= 1'b0;
        end else if (fit_valid) begin
            c        <= fit_c;
            phi0     <= fit_phi0;
            d0       <= fit_d0;
            z0       <= fit_z0;
            cot      <= fit_cot;
            tag      <= fit_tag;
            chi_flag <= fit_chi_flag;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_pass <= 1'b0;
        end else begin
            second_pass <= fit_valid;
        end
    end

    // PRODUCTS
    // The layers share one datapath. The inner layer goes through it in the
    // fit_valid cycle, straight from the inputs, and the outer one a cycle later.
    wire [15:0] pass_c       = second_pass ? c : fit_c;
    wire [15:0] pass_d0      = second_pass ? d0 : fit_d0;
    wire [15:0] pass_cot     = second_pass ? cot : fit_cot;
    wire [15:0] pass_radius  = second_pass ? geo_radius[31:16] : geo_radius[15:0];
    wire [15:0] pass_inverse = second_pass ? geo_rinv[31:16] : geo_rinv[15:0];

    wire signed [15:0] c_operand       = pass_c;
    wire signed [15:0] d0_operand      = pass_d0;
    wire signed [15:0] cot_operand     = pass_cot;
    wire signed [16:0] radius_operand  = {1'b0, pass_radius};
    wire signed [16:0] inverse_operand = {1'b0, pass_inverse};

    wire signed [32:0] bend_product   = c_operand * radius_operand;
    wire signed [32:0] offset_product = d0_operand * inverse_operand;
    wire signed [32:0] slope_product  = cot_operand * radius_operand;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_layer <= 1'b0;
            bend          <= 21'd0;
            offset        <= 17'd0;
            slope         <= 21'd0;
        end else begin
            product_valid <= fit_valid | second_pass;
            if (fit_valid | second_pass) begin
                product_layer <= second_pass;
                bend          <= bend_product[32:12];
                offset        <= offset_product[32:16];
                slope         <= slope_product[32:12];
            end
        end
    end

    // SUMS
    wire [21:0] z_sum = {{6{z0[15]}}, z0} + {slope[20], slope};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid   <= 1'b0;
            sum_layer   <= 1'b0;
            phi_partial <= 22'd0;
            offset_late <= 17'd0;
            z_cross     <= 16'd0;
        end else begin
            sum_valid <= product_valid;
            if (product_valid) begin
                sum_layer   <= product_layer;
                phi_partial <= {{6{phi0[15]}}, phi0} + {bend[20], bend};
                offset_late <= offset;
                z_cross     <= saturate(z_sum);
            end
        end
    end

    // CROSSINGS
    wire [21:0] phi_sum = phi_partial + {{5{offset_late[16]}}, offset_late};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            crossing_valid <= 1'b0;
            crossing_layer <= 1'b0;
            phi_cross      <= 16'd0;
            z_cross_late   <= 16'd0;
        end else begin
            crossing_valid <= sum_valid;
            if (sum_valid) begin
                crossing_layer <= sum_layer;
                phi_cross      <= saturate(phi_sum);
                z_cross_late   <= z_cross;
            end
        end
    end

    // WINDOWS
    // The sizer result of the segment is read for both layers and popped after the outer one.
    wire [10:0] hw_phi = crossing_layer ? hw_data[32:22] : hw_data[10:0];
    wire [10:0] hw_z   = crossing_layer ? hw_data[43:33] : hw_data[21:11];

    wire [21:0] phi_low_sum  = {{6{phi_cross[15]}}, phi_cross} - {11'd0, hw_phi};
    wire [21:0] phi_high_sum = {{6{phi_cross[15]}}, phi_cross} + {11'd0, hw_phi};
    wire [21:0] z_low_sum    = {{6{z_cross_late[15]}}, z_cross_late} - {11'd0, hw_z};
    wire [21:0] z_high_sum   = {{6{z_cross_late[15]}}, z_cross_late} + {11'd0, hw_z};

    assign hw_pop = crossing_valid & crossing_layer & hw_valid;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
            window_layer <= 1'b0;
            phi_lo       <= 16'd0;
            phi_hi       <= 16'd0;
            z_lo         <= 16'd0;
            z_hi         <= 16'd0;
        end else begin
            window_valid <= crossing_valid;
            if (crossing_valid) begin
                window_layer <= crossing_layer;
                phi_lo       <= saturate(phi_low_sum);
                phi_hi       <= saturate(phi_high_sum);
                z_lo         <= saturate(z_low_sum);
                z_hi         <= saturate(z_high_sum);
            end
        end
    end

    // EDGE COMPARES
    wire [111:0] ladder_edges = window_layer ? geo_ladder[223:112] : geo_ladder[111:0];
    wire [111:0] module_edges = window_layer ? geo_module[223:112] : geo_module[111:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_layer <= 1'b0;
            above_phi_lo  <= 7'd0;
            above_phi_hi  <= 7'd0;
            above_z_lo    <= 7'd0;
            above_z_hi    <= 7'd0;
        end else begin
            compare_valid <= window_valid;
            if (window_valid) begin
                compare_layer <= window_layer;
                for (edge_index = 0; edge_index < 7; edge_index = edge_index + 1) begin
                    above_phi_lo[edge_index] <= at_or_above(phi_lo, ladder_edges[16*edge_index +: 16]);
                    above_phi_hi[edge_index] <= at_or_above(phi_hi, ladder_edges[16*edge_index +: 16]);
                    above_z_lo[edge_index]   <= at_or_above(z_lo, module_edges[16*edge_index +: 16]);
                    above_z_hi[edge_index]   <= at_or_above(z_hi, module_edges[16*edge_index +: 16]);
                end
            end
        end
    end

    // WINDOW FIELDS
    // The outputs hold from here until the next segment, at least nine
    // cycles later, while roi_format writes the ROIs one a cycle.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_phi       <= 20'd0;
            lookup_z         <= 22'd0;
            lookup_phi_outer <= 20'd0;
            lookup_z_outer   <= 22'd0;
        end else if (window_valid) begin
            if (window_layer) begin
                lookup_phi_outer <= {phi_hi[15:6], phi_lo[15:6]};
                lookup_z_outer   <= {z_hi[15:5], z_lo[15:5]};
            end else begin
                lookup_phi <= {phi_hi[15:6], phi_lo[15:6]};
                lookup_z   <= {z_hi[15:5], z_lo[15:5]};
            end
        end
    end

    // LADDER AND MODULE COUNTS
    wire [11:0] ranks = {count_set(above_z_hi), count_set(above_z_lo), count_set(above_phi_hi), count_set(above_phi_lo)};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_valid       <= 1'b0;
            lookup_ranks       <= 12'd0;
            lookup_ranks_outer <= 12'd0;
            lookup_tag         <= 11'd0;
            lookup_chi_flag    <= 1'b0;
        end else begin
            lookup_valid <= compare_valid & compare_layer;
            if (compare_valid) begin
                if (compare_layer) begin
                    lookup_ranks_outer <= ranks;
                    lookup_tag         <= tag;
                    lookup_chi_flag    <= chi_flag;
                end else begin
                    lookup_ranks <= ranks;
                end
            end
        end
    end

    // HELPERS
    function [15:0] saturate;
        input [21:0] value;
        begin
            if (!value[21] && (value[20:15] != 6'd0)) begin
                saturate = 16'h7fff;
            end else if (value[21] && (value[20:15] != 6'h3f)) begin
                saturate = 16'h8000;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    function at_or_above;
        input signed [15:0] value;
        input signed [15:0] boundary;
        begin
            at_or_above = (value >= boundary);
        end
    endfunction

    function [2:0] count_set;
        input [6:0] bits;
        begin
            count_set = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]} + {2'b00, bits[4]} + {2'b00, bits[5]} + {2'b00, bits[6]};
        end
    endfunction

endmodule
