// Geometry table of both pixel layers, held in flops and written while the engine is drained.
// A flag for each word records that software wrote it since the last core reset.
module geom_table (
    input              clk,
    input              rst_n,
    input              test_en,
    input              geo_we,
    input      [4:0]   geo_addr,     // {layer, word}
    input      [15:0]  geo_wdata,
    output     [15:0]  geo_rdata,
    output     [31:0]  geo_radius,
    output     [31:0]  geo_rinv,
    output     [223:0] geo_ladder,
    output     [223:0] geo_module,
    output             geo_loaded
);

    wire       gated_clk;
    reg [15:0] table_word [0:31];
    reg [31:0] word_written;

    integer    index;
    genvar     edge_index;

    // CLOCK GATE
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (geo_we),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
    );

    // TABLE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 32; index = index + 1) begin
                table_word[index] <= 16'd0;
            end
            word_written <= 32'd0;
        end else if (geo_we) begin
            table_word[geo_addr]   <= geo_wdata;
            word_written[geo_addr] <= 1'b1;
        end
    end

    // LOADED
    // The control domain takes a STATUS.CONST_VALID write of 1 only while
    // every word has been written since the core reset cleared the table.
    assign geo_loaded = &word_written;

    assign geo_rdata = table_word[geo_addr];

    // PACKED VIEWS
    assign geo_radius = {table_word[16], table_word[0]};
    assign geo_rinv   = {table_word[17], table_word[1]};

    generate
        for (edge_index = 0; edge_index < 7; edge_index = edge_index + 1) begin : g_edge
            assign geo_ladder[16*edge_index+15:16*edge_index]         = table_word[2+edge_index];
            assign geo_ladder[16*(7+edge_index)+15:16*(7+edge_index)] = table_word[18+edge_index];
            assign geo_module[16*edge_index+15:16*edge_index]         = table_word[9+edge_index];
            assign geo_module[16*(7+edge_index)+15:16*(7+edge_index)] = table_word[25+edge_index];
        end
    endgenerate

endmodule
