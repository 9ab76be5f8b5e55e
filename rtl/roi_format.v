// ROI words of a segment, one or two per layer, written into the output buffer one a cycle.
module roi_format (
    input             clk,
    input             rst_n,
    input             test_en,
    input             lookup_valid,
    input      [10:0] lookup_tag,
    input             lookup_chi_flag,
    input      [19:0] lookup_phi,
    input      [21:0] lookup_z,
    input      [11:0] lookup_ranks,
    input      [19:0] lookup_phi_outer,
    input      [21:0] lookup_z_outer,
    input      [11:0] lookup_ranks_outer,
    output reg        roi_wr_valid,
    output reg [63:0] roi_wr_data,
    output reg        seg_done
);

    wire       gated_clk;
    reg  [3:0] pending;       // {outer high, outer low, inner high, inner low}

    // CLOCK GATE
    wire clock_enable = lookup_valid | (pending != 4'd0) | roi_wr_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
    );

    // ROI SELECTION
    // The lookup outputs hold for the whole segment, so only the list of
    // ROIs still to write is kept here.
    wire       inner_split = (lookup_ranks[5:3] != lookup_ranks[2:0]);
    wire       outer_split = (lookup_ranks_outer[5:3] != lookup_ranks_outer[2:0]);
    wire [3:0] todo = lookup_valid ? {outer_split, 1'b1, inner_split, 1'b1} : pending;
    wire [3:0] chosen = todo & (~todo + 4'd1);
    wire [3:0] remaining = todo & ~chosen;

    wire        outer = chosen[2] | chosen[3];
    wire        upper = chosen[1] | chosen[3];
    wire [19:0] phi   = outer ? lookup_phi_outer : lookup_phi;
    wire [21:0] z     = outer ? lookup_z_outer : lookup_z;
    wire [11:0] ranks = outer ? lookup_ranks_outer : lookup_ranks;
    wire [2:0]  ladder = upper ? ranks[5:3] : ranks[2:0];

    // ROI WORD
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending      <= 4'd0;
            roi_wr_valid <= 1'b0;
            roi_wr_data  <= 64'd0;
            seg_done     <= 1'b0;
        end else begin
            pending      <= remaining;
            roi_wr_valid <= (todo != 4'd0);
            seg_done     <= (todo != 4'd0) && (remaining == 4'd0);
            if (todo != 4'd0) begin
                roi_wr_data <= {lookup_chi_flag, lookup_tag, outer, ladder, ranks[8:6], ranks[11:9], phi[9:0], phi[19:10], z[10:0], z[21:11]};
            end
        end
    end

endmodule
