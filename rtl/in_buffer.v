// 256-segment input FIFO on four two-port macros, with a show-ahead head register.
module in_buffer (
    input          clk,
    input          rst_n,
    input          test_en,
    input          test_mode,
    input          bist_mode,
    input          rx_valid,
    input  [127:0] rx_data,
    output reg     rx_ready,
    output reg     ib_valid,
    output reg [127:0] ib_data,
    input          ib_pop,
    input          bist_en,
    input          bist_ib_wr_en,
    input  [7:0]   bist_ib_wr_addr,
    input  [31:0]  bist_ib_wr_data,
    input          bist_ib_rd_en,
    input  [7:0]   bist_ib_rd_addr,
    output [127:0] ib_bist_rdata
);

    reg  [8:0]   fill;                 // segments held anywhere in the unit
    reg  [8:0]   stored;               // in the write register or the macros, read not yet issued
    reg  [7:0]   write_pointer;
    reg  [7:0]   read_pointer;
    reg          wr_en_q;
    reg  [7:0]   wr_addr_q;
    reg  [127:0] wr_data_q;
    reg          rd_en_q;
    reg  [7:0]   rd_addr_q;
    reg          fetch;                // macro read done, read register loads next
    reg          next_valid;           // read register holds the segment after the head

    wire         buffer_clk;
    wire [127:0] rd_data;
    wire         accept;
    wire         pop;
    wire         head_free;
    wire         bypass;
    wire         to_memory;
    wire [2:0]   outstanding;
    wire [2:0]   outstanding_after;
    wire         launch;
    wire [8:0]   fill_next;
    wire         room_next;
    wire         activity;

    // HANDSHAKES
    assign accept    = rx_valid & rx_ready;
    assign pop       = ib_pop & ib_valid;
    assign head_free = ~ib_valid | pop;

    // A segment skips the macros when nothing older is held behind the head.
    assign bypass    = accept & (stored == 9'd0) & ~rd_en_q & ~fetch & ~next_valid & head_free;
    assign to_memory = accept & ~bypass;

    // A read is issued only while the head, the read register and the reads
    // in flight hold at most one segment after this edge, so a read never
    // overwrites a segment still waiting in the read register.
    assign outstanding       = {2'd0, ib_valid} + {2'd0, next_valid} + {2'd0, rd_en_q} + {2'd0, fetch};
    assign outstanding_after = outstanding - {2'd0, pop};
    assign launch            = (stored != 9'd0) & (outstanding_after < 3'd2);

    assign fill_next = fill + {8'd0, accept} - {8'd0, pop};
    assign room_next = (fill_next != 9'd256);

    // CLOCK GATE
    assign activity = bist_mode | accept | pop | wr_en_q | rd_en_q | fetch | launch
                    | (next_valid & ~ib_valid) | (rx_ready ^ room_next);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (activity),
        .test_enable (test_en),
        .gated_clk   (buffer_clk)
    );

    // WRITE REGISTER
    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr_q     <= 8'd0;
            wr_data_q     <= 128'd0;
            write_pointer <= 8'd0;
        end else begin
            if (to_memory) begin
                wr_addr_q     <= write_pointer;
                wr_data_q     <= rx_data;
                write_pointer <= write_pointer + 8'd1;
            end
        end
    end

    // The write enable reaches A_MEN of every slice, so it is cleared on the
    // clock edge. Cleared from the end of the reset tree, it moved A_MEN
    // inside the macro's setup window.
    always @(posedge buffer_clk) begin
        wr_en_q <= to_memory & rst_n;
    end

    // READ ISSUE
    // The read enable reaches B_MEN of every slice and is cleared on the
    // clock edge, as the write enable is.
    always @(posedge buffer_clk) begin
        rd_en_q <= launch & rst_n;
    end

    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_addr_q    <= 8'd0;
            read_pointer <= 8'd0;
            fetch        <= 1'b0;
        end else begin
            fetch   <= rd_en_q;
            if (launch) begin
                rd_addr_q    <= read_pointer;
                read_pointer <= read_pointer + 8'd1;
            end
        end
    end

    // OCCUPANCY
    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill     <= 9'd0;
            stored   <= 9'd0;
            rx_ready <= 1'b0;
        end else begin
            fill     <= fill_next;
            stored   <= stored + {8'd0, to_memory} - {8'd0, launch};
            rx_ready <= room_next;
        end
    end

    // HEAD REGISTER
    always @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            ib_valid   <= 1'b0;
            ib_data    <= 128'd0;
            next_valid <= 1'b0;
        end else begin
            next_valid <= fetch | (next_valid & ~head_free);
            if (head_free) begin
                if (next_valid) begin
                    ib_valid <= 1'b1;
                    ib_data  <= rd_data;
                end else if (bypass) begin
                    ib_valid <= 1'b1;
                    ib_data  <= rx_data;
                end else begin
                    ib_valid <= 1'b0;
                end
            end
        end
    end

    // MACROS
    genvar slice;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_slice
            sram_2p_256x32 u_sram (
                .clk          (buffer_clk),
                .rst_n        (rst_n),
                .test_mode    (test_mode),
                .wr_en        (wr_en_q),
                .wr_addr      (wr_addr_q),
                .wr_data      (wr_data_q[32*slice+31:32*slice]),
                .rd_en        (rd_en_q),
                .rd_addr      (rd_addr_q),
                .rd_data      (rd_data[32*slice+31:32*slice]),
                .bist_en      (bist_en),
                .bist_wr_en   (bist_ib_wr_en),
                .bist_wr_addr (bist_ib_wr_addr),
                .bist_wr_data (bist_ib_wr_data),
                .bist_rd_en   (bist_ib_rd_en),
                .bist_rd_addr (bist_ib_rd_addr)
            );
        end
    endgenerate

    assign ib_bist_rdata = rd_data;

endmodule
