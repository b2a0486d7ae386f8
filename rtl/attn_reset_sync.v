// Reset synchronizer

module attn_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    // Take assertion and release to the clock alike, so that no register of
    // the domain sees the reset change between its edges
    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    // Let the tester drive the reset directly in scan mode
    assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
