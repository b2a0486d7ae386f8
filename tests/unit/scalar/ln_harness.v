// Logarithm with the multiplier it borrows

module ln_harness (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] x,
    output wire        done,
    output wire [31:0] y
);

    wire        lend;
    wire [28:0] lend_a;
    wire [23:0] lend_b;
    wire [47:0] lend_product;
    wire [31:0] exp_value;

    attn_ln u_ln (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (x),
        .done        (done),
        .y           (y),
        .mul_select  (lend),
        .mul_a       (lend_a),
        .mul_b       (lend_b),
        .mul_product (lend_product)
    );

    // Keep the exponential busy with its own input so that lending is exercised
    attn_exp u_exp (
        .clk          (clk),
        .x            (x),
        .y            (exp_value),
        .lend         (lend),
        .lend_a       (lend_a),
        .lend_b       (lend_b),
        .lend_product (lend_product)
    );

endmodule
