// Constant store: lane banks and covariance bank with their request registers.
module const_store #(
    parameter LANES = 6
) (
    input                        clk,
    input                        rst_n,
    input                        test_en,
    input                        test_mode,
    input                        bist_mode,

    // REQUESTS
    input                        read_go,
    input      [1:0]             read_round,
    input                        read_current,
    input                        read_deferred,
    input      [6:0]             read_ss,
    input      [6:0]             read_deferred_ss,
    input                        cov_go,
    input      [1:0]             cov_word,
    input      [6:0]             cov_ss,
    input                        mem_go,
    input                        mem_write,
    input      [3:0]             mem_bank,
    input      [8:0]             mem_addr,
    input      [63:0]            mem_wdata,
    output reg [63:0]            mem_rdata,

    // READ DATA
    output     [64*LANES-1:0]    lane_words,
    output reg                   cov_valid,
    output reg [255:0]           cov_words,

    // MEMORY BIST
    input                        bist_en,
    input                        bist_cs_mem_en,
    input                        bist_cs_we,
    input      [8:0]             bist_cs_addr,
    input      [63:0]            bist_cs_wdata,
    output     [64*LANES+63:0]   cs_bist_rdata
);

    localparam BANKS = LANES + 1;

    // SLOT KIND
    // 0 idle, 1 job of the current segment, 2 deferred curvature job.
    function [1:0] slot_kind;
        input integer lanes;
        input integer lane;
        input [1:0]   round;
        begin
            slot_kind = 2'd1;
            if (lanes == 6) begin
                if (round >= 2'd2 && lane >= 4) begin
                    slot_kind = 2'd0;
                end
            end else if (lanes == 7) begin
                if (round == 2'd0 && lane >= 2 && lane <= 5) begin
                    slot_kind = 2'd2;
                end else if ((round == 2'd2 && lane == 6) || round == 2'd3) begin
                    slot_kind = 2'd0;
                end
            end else if (lanes == 8) begin
                if (round == 2'd0 && lane >= 2 && lane <= 5) begin
                    slot_kind = 2'd2;
                end else if ((round == 2'd2 && lane >= 4) || round == 2'd3) begin
                    slot_kind = 2'd0;
                end
            end
        end
    endfunction

    // STORE CLOCK
    reg  [BANKS-1:0] bank_en;
    reg              bank_we;
    reg  [2:0]       read_pending;
    reg  [2:0]       cov_pipe_valid;
    wire             store_clk;

    wire store_enable = read_go | cov_go | mem_go | (|bank_en) | (|read_pending) |
                        (|cov_pipe_valid) | cov_valid | bist_mode;

    clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_enable),
        .test_enable (test_en),
        .gated_clk   (store_clk)
    );

    // BANK REQUEST REGISTERS
    reg  [9*BANKS-1:0] bank_addr;
    reg  [63:0]        bank_wdata;
    reg  [3:0]         mem_bank_q;
    wire [64*BANKS-1:0] bank_rdata;

    genvar bank;
    generate
        for (bank = 0; bank < LANES; bank = bank + 1) begin : g_lane_req
            wire [1:0] kind     = slot_kind(LANES, bank, read_round);
            wire       read_now = read_go & read_current & (kind == 2'd1);
            wire       read_prior = read_go & read_deferred & (kind == 2'd2);
            wire       mem_hit  = mem_go & ({28'd0, mem_bank} == bank);

            always @(posedge store_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_en[bank]              <= 1'b0;
                    bank_addr[9*bank+8:9*bank] <= 9'd0;
                end else begin
                    bank_en[bank] <= mem_hit | read_now | read_prior;
                    if (mem_hit) begin
                        bank_addr[9*bank+8:9*bank] <= mem_addr;
                    end else if (read_prior) begin
                        bank_addr[9*bank+8:9*bank] <= {read_deferred_ss, 2'b00};
                    end else if (read_now) begin
                        bank_addr[9*bank+8:9*bank] <= {read_ss, read_round};
                    end
                end
            end
        end
    endgenerate

    wire cov_mem_hit = mem_go & ({28'd0, mem_bank} == LANES);

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_en[LANES]               <= 1'b0;
            bank_addr[9*LANES+8:9*LANES] <= 9'd0;
        end else begin
            bank_en[LANES] <= cov_mem_hit | cov_go;
            if (cov_mem_hit) begin
                bank_addr[9*LANES+8:9*LANES] <= mem_addr;
            end else if (cov_go) begin
                bank_addr[9*LANES+8:9*LANES] <= {cov_ss, cov_word};
            end
        end
    end

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_bank_q   <= 4'd0;
            read_pending <= 3'd0;
        end else begin
            read_pending <= {read_pending[1:0], read_go | cov_go | (mem_go & ~mem_write)};
            if (mem_go) begin
                mem_bank_q <= mem_bank;
            end
        end
    end

    // The write enable and data reach every bank's WEN and DIN, so they are
    // cleared on the clock edge, not from the end of the reset tree, which
    // would move them inside the banks' setup window.
    always @(posedge store_clk) begin
        bank_we <= mem_go & mem_write & rst_n;
        if (!rst_n) begin
            bank_wdata <= 64'd0;
        end else if (mem_go & mem_write) begin
            bank_wdata <= mem_wdata;
        end
    end

    // MACROS
    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
            sram_1p_512x64 u_sram (
                .clk         (store_clk),
                .rst_n       (rst_n),
                .test_mode   (test_mode),
                .en          (bank_en[bank]),
                .we          (bank_we),
                .addr        (bank_addr[9*bank+8:9*bank]),
                .wdata       (bank_wdata),
                .rdata       (bank_rdata[64*bank+63:64*bank]),
                .bist_en     (bist_en),
                .bist_mem_en (bist_cs_mem_en),
                .bist_we     (bist_cs_we),
                .bist_addr   (bist_cs_addr),
                .bist_wdata  (bist_cs_wdata)
            );
        end
    endgenerate

    assign lane_words    = bank_rdata[64*LANES-1:0];
    assign cs_bist_rdata = bank_rdata;

    // MEMORY-ACCESS READ DATA
    wire [64*BANKS+63:0] rdata_chain;

    assign rdata_chain[63:0] = 64'd0;

    generate
        for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_rdata
            assign rdata_chain[64*bank+127:64*bank+64] = rdata_chain[64*bank+63:64*bank] |
                (({28'd0, mem_bank_q} == bank) ? bank_rdata[64*bank+63:64*bank] : 64'd0);
        end
    endgenerate

    always @(*) begin
        mem_rdata = rdata_chain[64*BANKS+63:64*BANKS];
    end

    // COVARIANCE WORDS
    // A word reaches the read register three cycles after its request.
    reg  [5:0] cov_pipe_word;

    always @(posedge store_clk or negedge rst_n) begin
        if (!rst_n) begin
            cov_pipe_valid <= 3'd0;
            cov_pipe_word  <= 6'd0;
            cov_valid      <= 1'b0;
            cov_words      <= 256'd0;
        end else begin
            cov_pipe_valid <= {cov_pipe_valid[1:0], cov_go};
            cov_pipe_word  <= {cov_pipe_word[3:0], cov_word};
            cov_valid      <= cov_pipe_valid[2] & (cov_pipe_word[5:4] == 2'd3);
            if (cov_pipe_valid[2]) begin
                case (cov_pipe_word[5:4])
                    2'd0:    cov_words[63:0]    <= bank_rdata[64*LANES+63:64*LANES];
                    2'd1:    cov_words[127:64]  <= bank_rdata[64*LANES+63:64*LANES];
                    2'd2:    cov_words[191:128] <= bank_rdata[64*LANES+63:64*LANES];
                    default: cov_words[255:192] <= bank_rdata[64*LANES+63:64*LANES];
                endcase
            end
        end
    end

endmodule
