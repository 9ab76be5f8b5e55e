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

    // Test bypass as a kit cell, so that synthesis keeps the pin's path cut
    // by the case analysis on test_mode instead of folding it into logic.
    sg13g2_mux2_1 u_bypass (
        .A0 (sync_second),
        .A1 (rst_in_n),
        .S  (test_mode),
        .X  (rst_out_n)
    );

endmodule
