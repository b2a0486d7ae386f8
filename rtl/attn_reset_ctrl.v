// Reset control

module attn_reset_ctrl (
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,
    input  wire        scan_mode,
    output wire        core_port_reset_n,
    output wire        core_reset_n,
    output wire        apb_port_reset_n,
    output wire        apb_reset_n,
    output wire [15:0] tile_reset_n
);

    reg core_reset_q;
    reg apb_reset_q;

    // Synchronize each domain's reset
    attn_reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_port_reset_n)
    );

    attn_reset_sync u_apb_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_port_reset_n)
    );

    // Reset the logic one edge after the port registers, so that no port
    // completes a transfer at the edge at which the logic behind it resets
    always @(posedge clk) begin
        core_reset_q <= core_port_reset_n;
    end

    always @(posedge pclk) begin
        apb_reset_q <= apb_port_reset_n;
    end

    // Bypass the registers in scan mode
    // Each side of the select is kept as its own gate, because a merged
    // multiplexer cell can keep a redundant term that joins the raw reset
    // to the logic even with scan_mode at 0.
    (* keep *) wire core_bypass_n = scan_mode & rst_n;
    (* keep *) wire core_held_n = !scan_mode & core_reset_q;
    (* keep *) wire apb_bypass_n = scan_mode & presetn;
    (* keep *) wire apb_held_n = !scan_mode & apb_reset_q;

    assign core_reset_n = core_bypass_n | core_held_n;
    assign apb_reset_n = apb_bypass_n | apb_held_n;

    // Registered tree to the tiles, west and east roots then one register per tile pair
    (* keep *) reg tree_west;
    (* keep *) reg tree_east;

    always @(posedge clk) begin
        tree_west <= core_reset_n;
        tree_east <= core_reset_n;
    end

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_branch
            (* keep *) reg branch_reset_n;

            always @(posedge clk) begin
                branch_reset_n <= (column < 4) ? tree_west : tree_east;
            end

            assign tile_reset_n[column] = branch_reset_n;
            assign tile_reset_n[column + 8] = branch_reset_n;
        end
    endgenerate

endmodule
