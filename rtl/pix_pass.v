// Two register stages of the pixel hit stream, on the ungated clock and without reset.
module pix_pass (
    input              clk,
    input              pix_in_valid,
    input      [127:0] pix_in_data,
    output reg         pix_out_valid,
    output reg [127:0] pix_out_data
);

    reg         stage_valid;
    reg [127:0] stage_data;

    // No reset, so that neither domain reset interrupts the stream.
    always @(posedge clk) begin
        stage_valid   <= pix_in_valid;
        stage_data    <= pix_in_data;
        pix_out_valid <= stage_valid;
        pix_out_data  <= stage_data;
    end

endmodule
