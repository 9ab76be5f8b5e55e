// Two-port 512x32 SRAM, write on port A, read on port B, with its read register.
module sram_2p_512x32 (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             wr_en,
    input      [8:0]  wr_addr,
    input      [31:0] wr_data,
    input             rd_en,
    input      [8:0]  rd_addr,
    output reg [31:0] rd_data,
    input             bist_en,
    input             bist_wr_en,
    input      [8:0]  bist_wr_addr,
    input      [31:0] bist_wr_data,
    input             bist_rd_en,
    input      [8:0]  bist_rd_addr
);

    wire [31:0] dout;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_en & ~test_mode),
        .A_WEN       (wr_en),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_wr_en & ~test_mode),
        .A_BIST_WEN  (bist_wr_en),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_wr_addr),
        .A_BIST_DIN  (bist_wr_data),
        .A_BIST_BM   ({32{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (rd_en & ~test_mode),
        .B_WEN       (1'b0),
        .B_REN       (rd_en),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_en),
        .B_BIST_MEN  (bist_rd_en & ~test_mode),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_rd_en),
        .B_BIST_ADDR (bist_rd_addr),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   ({32{1'b1}})
    );

    // READ REGISTER AT THE PINS
    // The macro holds DOUT between reads, so the register loads on every
    // edge and needs no enable in front of it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= 32'd0;
        end else begin
            rd_data <= dout;
        end
    end

endmodule
