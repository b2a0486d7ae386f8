// Writeback pass-through

module attn_writeback (
    input  wire         clk,
    input  wire         scan_en,
    input  wire [511:0] wb_s_data,
    input  wire         wb_s_valid,
    output wire [511:0] wb_n_data,
    output wire         wb_n_valid
);

    // No reset here, because the stages belong to the vector unit's bus and
    // must pass its beats through a core reset
    reg         first_valid;
    reg [511:0] first_data;
    reg         second_valid;
    reg [511:0] second_data;
    wire        first_clk;
    wire        second_clk;

    // Move the valid flags every cycle
    always @(posedge clk) begin
        first_valid <= wb_s_valid;
        second_valid <= first_valid;
    end

    // Load each data stage only behind a valid beat
    attn_clock_gate u_gate_first (
        .clk         (clk),
        .enable      (wb_s_valid),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    attn_clock_gate u_gate_second (
        .clk         (clk),
        .enable      (first_valid),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always @(posedge first_clk) begin
        first_data <= wb_s_data;
    end

    always @(posedge second_clk) begin
        second_data <= first_data;
    end

    assign wb_n_valid = second_valid;
    assign wb_n_data = second_data;

endmodule
