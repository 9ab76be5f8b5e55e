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
    reg         read_done;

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
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done <= 1'b0;
        end else begin
            read_done <= bist_en ? (bist_mem_en & ~bist_we) : (en & ~we);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rdata <= 64'd0;
        end else if (read_done) begin
            rdata <= dout;
        end
    end

endmodule
