// BF16 multiplier with exact FP32 product

module attn_bf16_mul (
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg  [31:0] p
);

    // Classify operands, flushing subnormals to zero
    wire [7:0] a_exponent = a[14:7];
    wire [7:0] b_exponent = b[14:7];
    wire       a_zero = (a_exponent == 8'd0);
    wire       b_zero = (b_exponent == 8'd0);
    wire       a_max = (a_exponent == 8'd255);
    wire       b_max = (b_exponent == 8'd255);
    wire       a_nan = a_max & (a[6:0] != 7'd0);
    wire       b_nan = b_max & (b[6:0] != 7'd0);
    wire       a_inf = a_max & (a[6:0] == 7'd0);
    wire       b_inf = b_max & (b[6:0] == 7'd0);
    wire       sign = a[15] ^ b[15];

    // Multiply the significands, which fits the FP32 fraction exactly
    wire [15:0] significand_product = {1'b1, a[6:0]} * {1'b1, b[6:0]};
    wire        product_high = significand_product[15];
    wire [22:0] fraction = product_high ? {significand_product[14:0], 8'd0} : {significand_product[13:0], 9'd0};
    wire signed [9:0] exponent = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127
                                 + $signed({9'd0, product_high});

    // Select the result, saturating and flushing
    always @* begin
        if (a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero)) begin
            p = 32'h7FC00000;
        end else if (a_inf | b_inf) begin
            p = {sign, 8'hFF, 23'd0};
        end else if (a_zero | b_zero) begin
            p = {sign, 31'd0};
        end else if (exponent >= 10'sd255) begin
            p = {sign, 8'hFF, 23'd0};
        end else if (exponent <= 10'sd0) begin
            p = {sign, 31'd0};
        end else begin
            p = {sign, exponent[7:0], fraction};
        end
    end

endmodule
