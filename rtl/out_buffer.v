// Output buffer of 512 ROIs on two SRAM macros, with a short prefetch queue ahead of the link register.
module out_buffer (
    input             clk,
    input             rst_n,
    input             test_en,
    input             test_mode,
    input             bist_mode,
    input             roi_wr_valid,
    input      [63:0] roi_wr_data,
    output reg [9:0]  ob_free,
    output            roi_valid,
    input             roi_ready,
    output     [63:0] roi_data,
    output     [15:0] roi_count,
    input             bist_en,
    input             bist_ob_wr_en,
    input      [8:0]  bist_ob_wr_addr,
    input      [31:0] bist_ob_wr_data,
    input             bist_ob_rd_en,
    input      [8:0]  bist_ob_rd_addr,
    output     [63:0] ob_bist_rdata
);

    wire        gated_clk;
    wire [63:0] read_data;
    wire        head_take;

    reg  [8:0]  write_address;
    reg  [8:0]  read_address;
    reg  [9:0]  stored;           // entries in the macros not yet read
    reg         read_enable;
    reg         read_wait;
    reg         read_fresh;       // read register holds a new entry
    reg  [2:0]  reserved;         // reads issued and not yet taken by the link register
    reg  [63:0] queue_data [0:3];
    reg  [1:0]  queue_head;
    reg  [1:0]  queue_tail;
    reg  [2:0]  queue_count;

    // CLOCK GATE
    wire clock_enable = bist_mode | roi_wr_valid | (stored != 10'd0) | (reserved != 3'd0) | roi_valid;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_en),
        .gated_clk   (gated_clk)
    );

    // MACROS
    sram_2p_512x32 u_sram_low (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .wr_en        (roi_wr_valid),
        .wr_addr      (write_address),
        .wr_data      (roi_wr_data[31:0]),
        .rd_en        (read_enable),
        .rd_addr      (read_address),
        .rd_data      (read_data[31:0]),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_ob_wr_en),
        .bist_wr_addr (bist_ob_wr_addr),
        .bist_wr_data (bist_ob_wr_data),
        .bist_rd_en   (bist_ob_rd_en),
        .bist_rd_addr (bist_ob_rd_addr)
    );

    sram_2p_512x32 u_sram_high (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .wr_en        (roi_wr_valid),
        .wr_addr      (write_address),
        .wr_data      (roi_wr_data[63:32]),
        .rd_en        (read_enable),
        .rd_addr      (read_address),
        .rd_data      (read_data[63:32]),
        .bist_en      (bist_en),
        .bist_wr_en   (bist_ob_wr_en),
        .bist_wr_addr (bist_ob_wr_addr),
        .bist_wr_data (bist_ob_wr_data),
        .bist_rd_en   (bist_ob_rd_en),
        .bist_rd_addr (bist_ob_rd_addr)
    );

    assign ob_bist_rdata = read_data;

    // WRITE SIDE
    // roi_format drives the write port straight from its registers, and the
    // sequencer keeps room for every ROI in flight, so no full check is made here.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 9'd0;
        end else if (roi_wr_valid) begin
            write_address <= write_address + 9'd1;
        end
    end

    // READ ISSUE
    // A read may start in the cycle of the entry's own write, because the
    // macro samples the read one edge after the write.
    wire issue = ~bist_mode & ((stored != 10'd0) | roi_wr_valid) & (reserved != 3'd4);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_enable  <= 1'b0;
            read_wait    <= 1'b0;
            read_fresh   <= 1'b0;
            read_address <= 9'd0;
        end else begin
            read_enable <= issue;
            read_wait   <= read_enable;
            read_fresh  <= read_wait;
            if (read_enable) begin
                read_address <= read_address + 9'd1;
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stored  <= 10'd0;
            ob_free <= 10'd512;
        end else begin
            stored  <= stored + {9'd0, roi_wr_valid} - {9'd0, issue};
            ob_free <= ob_free - {9'd0, roi_wr_valid} + {9'd0, issue};
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= 3'd0;
        end else begin
            reserved <= reserved + {2'd0, issue} - {2'd0, head_take};
        end
    end

    // PREFETCH QUEUE
    // A fresh entry passes straight to the link register when the queue is empty.
    wire        queue_empty = (queue_count == 3'd0);
    wire        head_valid = ~queue_empty | read_fresh;
    wire [63:0] head_data = queue_empty ? read_data : queue_data[queue_head];
    wire        queue_push = read_fresh & ~(queue_empty & head_take);
    wire        queue_pop = ~queue_empty & head_take;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_tail    <= 2'd0;
            queue_data[0] <= 64'd0;
            queue_data[1] <= 64'd0;
            queue_data[2] <= 64'd0;
            queue_data[3] <= 64'd0;
        end else if (queue_push) begin
            queue_tail             <= queue_tail + 2'd1;
            queue_data[queue_tail] <= read_data;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
        end else if (queue_pop) begin
            queue_head <= queue_head + 2'd1;
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
        end
    end

    // LINK REGISTER
    roi_tx u_roi_tx (
        .clk        (gated_clk),
        .rst_n      (rst_n),
        .bist_mode  (bist_mode),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_take  (head_take),
        .roi_valid  (roi_valid),
        .roi_ready  (roi_ready),
        .roi_data   (roi_data),
        .roi_count  (roi_count)
    );

endmodule
