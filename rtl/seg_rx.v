// Input register and skid buffer of the segment link, with the segment counter.
module seg_rx (
    input              clk,
    input              rst_n,
    input              test_en,
    input              bist_mode,
    input              seg_valid,
    output reg         seg_ready,
    input      [127:0] seg_data,
    output reg         rx_valid,
    output reg [127:0] rx_data,
    input              rx_ready,
    output reg [15:0]  seg_count
);

    reg         skid_valid;
    reg [127:0] skid_data;

    wire        link_clk;
    wire        take;
    wire        give;
    wire        rx_free;
    wire [1:0]  held;
    wire [1:0]  held_next;
    wire        activity;

    // CLOCK GATE
    assign activity = seg_valid | rx_valid | (seg_ready ^ ~bist_mode);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (activity),
        .test_enable (test_en),
        .gated_clk   (link_clk)
    );

    // HANDSHAKES
    assign take      = seg_valid & seg_ready;
    assign give      = rx_valid & rx_ready;
    assign rx_free   = ~rx_valid | give;
    assign held      = {1'b0, rx_valid} + {1'b0, skid_valid};
    assign held_next = held + {1'b0, take} - {1'b0, give};

    // OUTPUT REGISTER
    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid <= 1'b0;
            rx_data  <= 128'd0;
        end else if (rx_free) begin
            if (skid_valid) begin
                rx_valid <= 1'b1;
                rx_data  <= skid_data;
            end else begin
                rx_valid <= take;
                if (take) begin
                    rx_data <= seg_data;
                end
            end
        end
    end

    // SKID REGISTER
    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            skid_data  <= 128'd0;
        end else if (skid_valid) begin
            if (give) begin
                skid_valid <= take;
                if (take) begin
                    skid_data <= seg_data;
                end
            end
        end else if (take & ~rx_free) begin
            skid_valid <= 1'b1;
            skid_data  <= seg_data;
        end
    end

    // READY AND COUNTER
    // seg_ready is registered, so it only promises room for one more word
    // at the next edge: it stays high while at most one word is held.
    always @(posedge link_clk or negedge rst_n) begin
        if (!rst_n) begin
            seg_ready <= 1'b0;
            seg_count <= 16'd0;
        end else begin
            seg_ready <= ~bist_mode & (held_next < 2'd2);
            if (take) begin
                seg_count <= seg_count + 16'd1;
            end
        end
    end

endmodule
