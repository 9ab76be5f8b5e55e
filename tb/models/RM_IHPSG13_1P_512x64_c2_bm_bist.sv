// Lane and covariance bank SRAM: the kit's single-port core with the fault layer.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    localparam FAULT_BIT = 37;
    localparam AGGRESSOR = 3;
    localparam VICTIM    = 4;

    wire [63:0] core_dout;
    wire        deposit;

    // KIT CORE
    // Instantiated as the kit's own model does under FUNCTIONAL.
    SRAM_1P_behavioral_bm_bist #(
        .P_DATA_WIDTH (64),
        .P_ADDR_WIDTH (9)
    ) i_SRAM_1P_behavioral_bm_bist (
        .A_CLK       (A_CLK),
        .A_MEN       (A_MEN),
        .A_WEN       (A_WEN),
        .A_REN       (A_REN),
        .A_ADDR      (A_ADDR),
        .A_DLY       (A_DLY),
        .A_DIN       (A_DIN),
        .A_DOUT      (core_dout),
        .A_BM        (A_BM),
        .A_BIST_CLK  (A_BIST_CLK),
        .A_BIST_EN   (A_BIST_EN),
        .A_BIST_MEN  (A_BIST_MEN),
        .A_BIST_WEN  (A_BIST_WEN),
        .A_BIST_REN  (A_BIST_REN),
        .A_BIST_ADDR (A_BIST_ADDR),
        .A_BIST_DIN  (A_BIST_DIN),
        .A_BIST_BM   (A_BIST_BM)
    );

    // FAULT LAYER
    sram_fault_layer #(
        .WIDTH     (64),
        .ADDR_BITS (9),
        .KIND      ("bank"),
        .SITE      ("g_bank[0]"),
        .LATER_SITES ("g_bank[1] g_bank[2] g_bank[3] g_bank[4] g_bank[5] g_bank[6] g_bank[7] g_bank[8]"),
        .FAULT_BIT (FAULT_BIT),
        .AGGRESSOR (AGGRESSOR),
        .VICTIM    (VICTIM)
    ) u_fault (
        .clk        (A_BIST_CLK),
        .bist_en    (A_BIST_EN),
        .write      (A_BIST_MEN & A_BIST_WEN),
        .write_addr (A_BIST_ADDR),
        .write_data (A_BIST_DIN),
        .core_dout  (core_dout),
        .dout       (A_DOUT),
        .deposit    (deposit)
    );

    // The coupling fault sets the victim bit in the core's array at the
    // falling edge after the aggressor write, before the next read.
    always @(negedge A_BIST_CLK) begin
        if (deposit)
            i_SRAM_1P_behavioral_bm_bist.memory[VICTIM][FAULT_BIT] = 1'b1;
    end

endmodule
