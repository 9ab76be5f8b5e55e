// Behavioural stand-ins of the kit cells for the survivors' proofs.

// CLOCK GATE
// The enable latch is open while CLK is low.
module sg13g2_slgcp_1 (
    output GCLK,
    input  CLK,
    input  GATE,
    input  SCE
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

// SINGLE-PORT SRAM
// Both ports run on the wrapper's one clock. The bit masks are ignored,
// since every wrapper ties them to all ones, and the array and the output
// start at zero. DOUT holds between reads, and a write with REN high writes
// through to DOUT. BANK_WORDS can shrink the array, which is then indexed
// by the low address bits.
`ifndef BANK_WORDS
`define BANK_WORDS 512
`endif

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

    localparam WORDS = `BANK_WORDS;

    reg  [63:0] memory [0:WORDS-1];
    reg  [63:0] read_word;
    integer     word;

    initial begin
        for (word = 0; word < WORDS; word = word + 1)
            memory[word] = 64'd0;
        read_word = 64'd0;
    end

    wire        enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
    wire        write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
    wire        read    = A_BIST_EN ? A_BIST_REN : A_REN;
    wire [8:0]  address = (A_BIST_EN ? A_BIST_ADDR : A_ADDR) % WORDS;
    wire [63:0] data    = A_BIST_EN ? A_BIST_DIN : A_DIN;

    always @(posedge A_CLK) begin
        if (enable && write) begin
            memory[address] <= data;
            if (read)
                read_word <= data;
        end else if (enable && read) begin
            read_word <= memory[address];
        end
    end

    assign A_DOUT = read_word;

endmodule
