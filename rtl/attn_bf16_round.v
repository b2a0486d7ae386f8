// FP32 to BF16 rounding

module attn_bf16_round (
    input  wire [31:0] x,
    output wire [15:0] y
);

    // Round to nearest even on the upper half, where a carry into the exponent is correct
    wire is_nan = (x[30:23] == 8'hFF) & (x[22:0] != 23'd0);
    wire round_up = x[15] & ((x[14:0] != 15'd0) | x[16]);
    wire [15:0] rounded = x[31:16] + {15'd0, round_up};

    assign y = is_nan ? 16'h7FC0 : rounded;

endmodule
