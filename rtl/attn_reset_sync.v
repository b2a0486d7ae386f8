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
    // Each side of the select is kept as its own gate, so that with scan_mode
    // at 0 no redundant term joins the raw reset to the output.
    (* keep *) wire bypass_n = scan_mode & rst_in_n;
    (* keep *) wire held_n = !scan_mode & stage2;

    assign rst_out_n = bypass_n | held_n;

endmodule
