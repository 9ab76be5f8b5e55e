// Output register of the ROI link and the count of ROIs sent.
module roi_tx (
    input             clk,
    input             rst_n,
    input             bist_mode,
    input             head_valid,
    input      [63:0] head_data,
    output            head_take,
    output reg        roi_valid,
    input             roi_ready,
    output reg [63:0] roi_data,
    output reg [15:0] roi_count
);

    // LINK REGISTER
    assign head_take = head_valid & ~bist_mode & (~roi_valid | roi_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_valid <= 1'b0;
        end else if (bist_mode) begin
            roi_valid <= 1'b0;
        end else if (head_take) begin
            roi_valid <= 1'b1;
        end else if (roi_ready) begin
            roi_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_data <= 64'd0;
        end else if (head_take) begin
            roi_data <= head_data;
        end
    end

    // ROI COUNT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            roi_count <= 16'd0;
        end else if (roi_valid && roi_ready) begin
            roi_count <= roi_count + 16'd1;
        end
    end

endmodule
