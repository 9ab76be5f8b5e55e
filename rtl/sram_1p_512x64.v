// Single-port 512x64 SRAM with its read register.
module sram_1p_512x64 (
    input             clk,
    input             rst_n,
    input             test_mode,
    input             en,
    input             we,
    input      [8:0]  addr,
    input      [63:0] wdata,
    output reg [63:0] rdata,
    input             bist_en,
    input             bist_mem_en,
    input             bist_we,
    input      [8:0]  bist_addr,
    input      [63:0] bist_wdata
);

    wire [63:0] dout;

    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en & ~test_mode),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_mem_en & ~test_mode),
        .A_BIST_WEN  (bist_we),
        .A_BIST_REN  (~bist_we),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_wdata),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ REGISTER AT THE PINS
    // The macro holds DOUT between reads, so the register loads on every
    // edge and needs no enable in front of it.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= 64'd0;
        end else begin
            rdata <= dout;
        end
    end

endmodule
