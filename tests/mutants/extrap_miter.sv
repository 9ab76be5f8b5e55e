// Miter of extrap against a survivor's copy.
module extrap_miter (
    input         clk,
    input [651:0] stimulus
);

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
    // Free inputs are taken on the rising clk edge. Zero at the start holds
    // the reset.
    reg [651:0] held = 652'd0;

    always @(posedge clk)
        held <= stimulus;

    wire         rst_n        = held[0];
    wire [79:0]  fit_fields   = held[82:3];
    wire         fit_chi_flag = held[83];
    wire [31:0]  geo_radius   = held[115:84];
    wire [31:0]  geo_rinv     = held[147:116];
    wire [223:0] geo_ladder   = held[371:148];
    wire [223:0] geo_module   = held[595:372];
    wire         hw_valid     = held[596];
    wire [43:0]  hw_data      = held[640:597];
    reg          fit_valid;
    reg  [10:0]  fit_tag;

`ifdef FIT_POST_PROTOCOL
    // fit_post loads fit_tag under the condition that raises fit_valid for
    // one cycle, and a segment follows the last at least nine cycles later.
    wire         test_en = ~rst_n;
    reg  [3:0]   since_valid = 4'd15;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_valid   <= 1'b0;
            fit_tag     <= 11'd0;
            since_valid <= 4'd15;
        end else begin
            fit_valid <= stimulus[2] && since_valid >= 4'd8;
            if (stimulus[2] && since_valid >= 4'd8) begin
                fit_tag     <= stimulus[651:641];
                since_valid <= 4'd0;
            end else if (since_valid != 4'd15) begin
                since_valid <= since_valid + 4'd1;
            end
        end
    end
`else
    wire         test_en = held[1];

    always @(*) begin
        fit_valid = held[2];
        fit_tag   = held[651:641];
    end
`endif

    // UNITS
`define EXTRAP_PORTS(outputs) \
        .clk (clk), .rst_n (rst_n), .test_en (test_en), .fit_valid (fit_valid), .fit_tag (fit_tag), \
        .fit_c (fit_fields[15:0]), .fit_phi0 (fit_fields[31:16]), .fit_d0 (fit_fields[47:32]), \
        .fit_z0 (fit_fields[63:48]), .fit_cot (fit_fields[79:64]), .fit_chi_flag (fit_chi_flag), \
        .geo_radius (geo_radius), .geo_rinv (geo_rinv), .geo_ladder (geo_ladder), .geo_module (geo_module), \
        .hw_valid (hw_valid), .hw_data (hw_data), .hw_pop (outputs[0]), \
        .lookup_valid (outputs[1]), .lookup_tag (outputs[12:2]), .lookup_chi_flag (outputs[13]), \
        .lookup_phi (outputs[33:14]), .lookup_z (outputs[55:34]), .lookup_ranks (outputs[67:56]), \
        .lookup_phi_outer (outputs[87:68]), .lookup_z_outer (outputs[109:88]), .lookup_ranks_outer (outputs[121:110])

    wire [121:0] reference_out;
    wire [121:0] mutant_out;

    extrap reference (`EXTRAP_PORTS(reference_out));
    extrap_mutant mutant (`EXTRAP_PORTS(mutant_out));

    // COMPARE
    always @(*) begin
        assert (reference_out == mutant_out);
    end

    // REACH
    always @(*) begin
        cover (reference_out[1] && reference_out[12:2] != 11'd0);
    end

endmodule
