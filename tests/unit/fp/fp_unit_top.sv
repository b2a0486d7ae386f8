// FP primitive bench top

module fp_unit_top (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] add_sum,
    output wire [31:0] add2_sum,
    output wire [31:0] add4_sum,
    output wire [31:0] add8_sum,
    output wire [31:0] mul_product,
    output wire [31:0] bf16_product,
    output wire [31:0] scaled,
    output wire [15:0] rounded,
    output wire [7:0]  add_latency,
    output wire [7:0]  mul_latency
);

    `include "attn_config.vh"

    attn_fp_add u_add (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (add_sum)
    );

    attn_fp_add #(.STAGES(2)) u_add2 (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (add2_sum)
    );

    attn_fp_add #(.STAGES(4)) u_add4 (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (add4_sum)
    );

    attn_fp_add #(.STAGES(8)) u_add8 (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (add8_sum)
    );

    attn_fp_mul u_mul (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .product (mul_product)
    );

    attn_bf16_mul u_bf16_mul (
        .a (a[15:0]),
        .b (b[15:0]),
        .p (bf16_product)
    );

    attn_scale8 u_scale8 (
        .x (a),
        .y (scaled)
    );

    attn_bf16_round u_round (
        .x (a),
        .y (rounded)
    );

    assign add_latency = FADD_LAT[7:0];
    assign mul_latency = FMUL_LAT[7:0];

endmodule
