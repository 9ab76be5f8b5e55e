// Two-stage reset synchronizer, synchronous on assertion and release.
module reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    reg sync_first;
    reg sync_second;

    // No asynchronous clear here: assertion must also land on a clock edge,
    // so that no SRAM pin moves inside its setup or hold window.
    always @(posedge clk) begin
        sync_first  <= rst_in_n;
        sync_second <= sync_first;
    end

    assign rst_out_n = test_mode ? rst_in_n : sync_second;

endmodule
