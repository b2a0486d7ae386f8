// Gradient and result register

module attn_grad (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        d_load,
    input  wire [31:0] d_in,
    input  wire        result_load,
    input  wire [31:0] probability,
    input  wire [31:0] product,
    input  wire        lse_is_neg_inf,
    output wire [31:0] d_value,
    output wire        res_valid,
    output wire [31:0] res_data
);

    // D of the row
    reg [31:0] d_q;

    always @(posedge clk) begin
        if (d_load) begin
            d_q <= d_in;
        end
    end

    assign d_value = d_q;

    // Round P and dS to BF16
    wire [15:0] probability_bf16;
    wire [15:0] gradient_bf16;

    attn_bf16_round u_round_probability (
        .x (probability),
        .y (probability_bf16)
    );

    attn_bf16_round u_round_gradient (
        .x (product),
        .y (gradient_bf16)
    );

    // Result register; a row whose LSE is minus infinity gives zeros
    reg        valid_q;
    reg [31:0] data_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= result_load;
        end
    end

    always @(posedge clk) begin
        if (result_load) begin
            data_q <= lse_is_neg_inf ? 32'd0 : {gradient_bf16, probability_bf16};
        end
    end

    assign res_valid = valid_q;
    assign res_data = data_q;

endmodule
