// Input buffer SRAM: the kit's two-port core with the fault layer on its read port.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [7:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [7:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [7:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [7:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    localparam FAULT_BIT = 5;
    localparam AGGRESSOR = 3;
    localparam VICTIM    = 4;

    wire [31:0] core_b_dout;
    wire        deposit;

    // KIT CORE
    // Instantiated as the kit's own model does under FUNCTIONAL.
    SRAM_2P_behavioral_bm_bist #(
        .P_DATA_WIDTH (32),
        .P_ADDR_WIDTH (8)
    ) i_SRAM_2P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (A_DOUT),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM),
        .B_CLK       (B_CLK),
        .B_MEN       (B_MEN),
        .B_WEN       (B_WEN),
        .B_REN       (B_REN),
        .B_ADDR      (B_ADDR),
        .B_DLY       (B_DLY),
        .B_DIN       (B_DIN),
        .B_DOUT      (core_b_dout),
        .B_BM        (B_BM),
        .B_BIST_CLK  (B_BIST_CLK),
        .B_BIST_EN   (B_BIST_EN),
        .B_BIST_MEN  (B_BIST_MEN),
        .B_BIST_WEN  (B_BIST_WEN),
        .B_BIST_REN  (B_BIST_REN),
        .B_BIST_ADDR (B_BIST_ADDR),
        .B_BIST_DIN  (B_BIST_DIN),
        .B_BIST_BM   (B_BIST_BM)
    );

    // FAULT LAYER
    sram_fault_layer #(
        .WIDTH     (32),
        .ADDR_BITS (8),
        .KIND      ("ib"),
        .SITE      ("g_slice[0]"),
        .LATER_SITES ("g_slice[1] g_slice[2] g_slice[3]"),
        .FAULT_BIT (FAULT_BIT),
        .AGGRESSOR (AGGRESSOR),
        .VICTIM    (VICTIM)
    ) u_fault (
        .clk        (A_BIST_CLK),
        .bist_en    (A_BIST_EN),
        .write      (A_BIST_MEN & A_BIST_WEN),
        .write_addr (A_BIST_ADDR),
        .write_data (A_BIST_DIN),
        .core_dout  (core_b_dout),
        .dout       (B_DOUT),
        .deposit    (deposit)
    );

    // The coupling fault sets the victim bit in the core's array at the
    // falling edge after the aggressor write, before the next read.
    always @(negedge A_BIST_CLK) begin
        if (deposit)
            i_SRAM_2P_behavioral_bm_bist.mem_arr[VICTIM][FAULT_BIT] = 1'b1;
    end

endmodule
