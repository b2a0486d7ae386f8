// Logarithm and its mutant side by side

module ln_sign_sweep (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] x,
    output wire        done,
    output wire [31:0] original_y,
    output wire [31:0] mutant_y,
    output wire [4:0]  original_step,
    output wire        original_busy,
    output wire [37:0] original_acc
);
    wire        original_lend;
    wire [28:0] original_lend_a;
    wire [23:0] original_lend_b;
    wire [47:0] original_product;
    wire        mutant_done;
    wire        mutant_lend;
    wire [28:0] mutant_lend_a;
    wire [23:0] mutant_lend_b;
    wire [47:0] mutant_product;
    wire [31:0] original_exp_y;
    wire [31:0] mutant_exp_y;

    attn_ln u_original (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (x),
        .done        (done),
        .y           (original_y),
        .mul_select  (original_lend),
        .mul_a       (original_lend_a),
        .mul_b       (original_lend_b),
        .mul_product (original_product)
    );

    attn_ln_mutant u_mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (start),
        .x           (x),
        .done        (mutant_done),
        .y           (mutant_y),
        .mul_select  (mutant_lend),
        .mul_a       (mutant_lend_a),
        .mul_b       (mutant_lend_b),
        .mul_product (mutant_product)
    );

    // Give each its own multiplier, as in the scalar unit
    attn_exp u_original_exp (
        .clk          (clk),
        .x            (32'd0),
        .y            (original_exp_y),
        .lend         (original_lend),
        .lend_a       (original_lend_a),
        .lend_b       (original_lend_b),
        .lend_product (original_product)
    );

    attn_exp u_mutant_exp (
        .clk          (clk),
        .x            (32'd0),
        .y            (mutant_exp_y),
        .lend         (mutant_lend),
        .lend_a       (mutant_lend_a),
        .lend_b       (mutant_lend_b),
        .lend_product (mutant_product)
    );

    // Expose the accumulator, whose sign step 13 keeps
    assign original_step = u_original.step;
    assign original_busy = u_original.busy;
    assign original_acc = u_original.acc;

endmodule
