// Reset control

module attn_reset_ctrl (
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,
    input  wire        scan_mode,
    output wire        core_reset_n,
    output wire        apb_reset_n,
    output wire        core_ready,
    output wire [15:0] tile_reset_n
);

    // Synchronize each domain's reset
    attn_reset_sync u_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_reset_n)
    );

    attn_reset_sync u_apb_sync (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .scan_mode (scan_mode),
        .rst_out_n (apb_reset_n)
    );

    // Watch the core reset from the APB side. This flag falls as soon as
    // rst_n falls and rises two pclk edges after it rises, by which time the
    // core and the tiles are already out of reset.
    attn_reset_sync u_core_ready_sync (
        .clk       (pclk),
        .rst_in_n  (rst_n),
        .scan_mode (scan_mode),
        .rst_out_n (core_ready)
    );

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
