// March C- memory BIST over every macro of the block.
module mbist #(
    parameter LANES = 6
) (
    input                   clk,
    input                   rst_n,
    input                   test_en,
    input                   mbist_en,
    output                  bist_mode,
    output reg              bist_en,
    output reg              bist_ib_wr_en,
    output     [7:0]        bist_ib_wr_addr,
    output     [31:0]       bist_ib_wr_data,
    output reg              bist_ib_rd_en,
    output     [7:0]        bist_ib_rd_addr,
    output reg              bist_cs_mem_en,
    output reg              bist_cs_we,
    output     [8:0]        bist_cs_addr,
    output     [63:0]       bist_cs_wdata,
    output reg              bist_ob_wr_en,
    output     [8:0]        bist_ob_wr_addr,
    output     [31:0]       bist_ob_wr_data,
    output reg              bist_ob_rd_en,
    output     [8:0]        bist_ob_rd_addr,
    input      [127:0]      ib_bist_rdata,
    input      [64*LANES+63:0] cs_bist_rdata,
    input      [63:0]       ob_bist_rdata,
    output reg              mbist_done,
    output reg              mbist_fail,
    output reg [LANES+6:0]  mbist_map
);

    localparam [3:0] BOOT0  = 4'd0;
    localparam [3:0] BOOT1  = 4'd1;
    localparam [3:0] DECIDE = 4'd2;
    localparam [3:0] PREP   = 4'd3;
    localparam [3:0] SETTLE = 4'd4;
    localparam [3:0] MARCH  = 4'd5;
    localparam [3:0] DRAIN  = 4'd6;
    localparam [3:0] EXIT   = 4'd7;
    localparam [3:0] DONE   = 4'd8;
    localparam [3:0] OFF    = 4'd9;

    // MODE SYNCHRONIZER
    // The inverse of mbist_en is synchronized, so that bist_mode reads 1
    // during reset and until the synchronizer holds the real value. No
    // segment or memory access can then slip in before BIST starts.
    reg func_first;
    reg func_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            func_first  <= 1'b0;
            func_second <= 1'b0;
        end else begin
            func_first  <= ~mbist_en;
            func_second <= func_first;
        end
    end

    assign bist_mode = ~func_second;

    // CLOCK GATE
    reg  [3:0] state;
    wire       bist_clk;
    wire       running = (state != DONE) & (state != OFF);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (test_en),
        .gated_clk   (bist_clk)
    );

    // MARCH SEQUENCE
    // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0.
    reg  [2:0] element;
    reg  [8:0] address;
    reg        second_op;
    reg  [1:0] drain_count;
    reg  [8:0] bus_addr;
    reg        bus_data;

    wire       two_ops      = (element != 3'd0) & (element != 3'd5);
    wire       is_read      = (element != 3'd0) & ~second_op;
    wire       read_ones    = (element == 3'd2) | (element == 3'd4);
    wire       write_ones   = (element == 3'd1) | (element == 3'd3);
    wire       descending   = (element == 3'd3) | (element == 3'd4);
    wire       last_op      = ~two_ops | second_op;
    wire       last_address = descending ? (address == 9'd0) : (address == 9'd511);
    wire       next_down    = (element == 3'd2) | (element == 3'd3);
    wire       in_buffer_op = ~address[8];

    // READ CHECK PIPELINE
    // A read enable registered here reaches the wrapper's read register two
    // edges later, so the compare is taken at the third edge.
    reg  [2:0] check_ib;
    reg  [2:0] check_all;
    reg  [2:0] expect_ones;

    // READ COMPARE
    // Each macro's word is compared in a cycle of its own and the fail flag
    // takes the registered results a cycle later, because the compare of all
    // macros in one cycle missed the clock at the slow corner.
    reg  [3:0]     ib_word_miss;
    reg  [LANES:0] cs_word_miss;
    reg  [1:0]     ob_word_miss;
    reg            check_ib_late;
    reg            check_all_late;
    integer        word;

    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            ib_word_miss   <= 4'd0;
            cs_word_miss   <= {(LANES+1){1'b0}};
            ob_word_miss   <= 2'd0;
            check_ib_late  <= 1'b0;
            check_all_late <= 1'b0;
        end else begin
            for (word = 0; word < 4; word = word + 1) begin
                ib_word_miss[word] <= (ib_bist_rdata[32*word +: 32] != {32{expect_ones[2]}});
            end
            for (word = 0; word <= LANES; word = word + 1) begin
                cs_word_miss[word] <= (cs_bist_rdata[64*word +: 64] != {64{expect_ones[2]}});
            end
            for (word = 0; word < 2; word = word + 1) begin
                ob_word_miss[word] <= (ob_bist_rdata[32*word +: 32] != {32{expect_ones[2]}});
            end
            check_ib_late  <= check_ib[2];
            check_all_late <= check_all[2];
        end
    end

    wire miss_ib = check_ib_late & (|ib_word_miss);
    wire miss_cs = check_all_late & (|cs_word_miss);
    wire miss_ob = check_all_late & (|ob_word_miss);

    // FAIL MAP (release 1.2)
    // One sticky bit for each macro, set by the same registered compare
    // results as the fail flag, in the same cycle: the input buffer's data
    // words 0 to 3, then the banks (lane banks 0 to LANES-1, then the
    // covariance bank), then the output buffer's two words. Only the core
    // reset clears them.
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_map <= {(LANES+7){1'b0}};
        end else begin
            for (word = 0; word < 4; word = word + 1) begin
                if (check_ib_late & ib_word_miss[word]) begin
                    mbist_map[word] <= 1'b1;
                end
            end
            for (word = 0; word <= LANES; word = word + 1) begin
                if (check_all_late & cs_word_miss[word]) begin
                    mbist_map[4 + word] <= 1'b1;
                end
            end
            for (word = 0; word < 2; word = word + 1) begin
                if (check_all_late & ob_word_miss[word]) begin
                    mbist_map[LANES + 5 + word] <= 1'b1;
                end
            end
        end
    end

    // CONTROLLER
    always @(posedge bist_clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= BOOT0;
            element        <= 3'd0;
            address        <= 9'd0;
            second_op      <= 1'b0;
            drain_count    <= 2'd0;
            bist_en        <= 1'b0;
            check_ib       <= 3'd0;
            check_all      <= 3'd0;
            expect_ones    <= 3'd0;
        end else begin
            check_ib       <= {check_ib[1:0], 1'b0};
            check_all      <= {check_all[1:0], 1'b0};
            expect_ones    <= {expect_ones[1:0], read_ones};

            case (state)
                BOOT0: begin
                    state <= BOOT1;
                end

                BOOT1: begin
                    state <= DECIDE;
                end

                DECIDE: begin
                    state <= bist_mode ? PREP : OFF;
                end

                // Every macro stays deselected in the cycle before and the
                // cycle after BIST_EN changes.
                PREP: begin
                    bist_en <= 1'b1;
                    state   <= SETTLE;
                end

                SETTLE: begin
                    state <= MARCH;
                end

                MARCH: begin
                    check_ib[0]    <= is_read & in_buffer_op;
                    check_all[0]   <= is_read;

                    if (!last_op) begin
                        second_op <= 1'b1;
                    end else begin
                        second_op <= 1'b0;
                        if (!last_address) begin
                            address <= descending ? address - 9'd1 : address + 9'd1;
                        end else if (element == 3'd5) begin
                            state <= DRAIN;
                        end else begin
                            element <= element + 3'd1;
                            address <= next_down ? 9'd511 : 9'd0;
                        end
                    end
                end

                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (drain_count == 2'd3) begin
                        bist_en <= 1'b0;
                        state   <= EXIT;
                    end
                end

                EXIT: begin
                    state <= DONE;
                end

                default: begin
                end
            endcase
        end
    end

    // DONE AND FAIL
    // The two flags drive output ports, so they are cleared on the clock
    // edge, not from the end of the reset tree. The clock runs in reset,
    // because the controller then starts again from BOOT0.
    always @(posedge bist_clk) begin
        if (!rst_n) begin
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
        end else begin
            if (state == EXIT) begin
                mbist_done <= 1'b1;
            end
            if (miss_ib | miss_cs | miss_ob) begin
                mbist_fail <= 1'b1;
            end
        end
    end

    // MACRO DRIVES
    // The enables, address and write data reach the BIST pins of every
    // macro, so they are cleared on the clock edge, not from the end of the
    // reset tree.
    wire march = (state == MARCH);

    always @(posedge bist_clk) begin
        if (!rst_n) begin
            bist_ib_wr_en  <= 1'b0;
            bist_ib_rd_en  <= 1'b0;
            bist_cs_mem_en <= 1'b0;
            bist_cs_we     <= 1'b0;
            bist_ob_wr_en  <= 1'b0;
            bist_ob_rd_en  <= 1'b0;
            bus_addr       <= 9'd0;
            bus_data       <= 1'b0;
        end else begin
            bist_ib_wr_en  <= march & ~is_read & in_buffer_op;
            bist_ib_rd_en  <= march & is_read & in_buffer_op;
            bist_cs_mem_en <= march;
            bist_cs_we     <= march & ~is_read;
            bist_ob_wr_en  <= march & ~is_read;
            bist_ob_rd_en  <= march & is_read;
            if (march) begin
                bus_addr <= address;
                bus_data <= write_ones;
            end
        end
    end

    // SHARED BUSES
    assign bist_ib_wr_addr = bus_addr[7:0];
    assign bist_ib_rd_addr = bus_addr[7:0];
    assign bist_ib_wr_data = {32{bus_data}};
    assign bist_cs_addr    = bus_addr;
    assign bist_cs_wdata   = {64{bus_data}};
    assign bist_ob_wr_addr = bus_addr;
    assign bist_ob_wr_data = {32{bus_data}};
    assign bist_ob_rd_addr = bus_addr;

endmodule
