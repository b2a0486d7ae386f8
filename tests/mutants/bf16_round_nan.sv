// Rounding of P behind the exponential

module bf16_round_nan (
    input wire        clk,
    input wire [31:0] x,
    input wire        lend,
    input wire [28:0] lend_a,
    input wire [23:0] lend_b
);
    wire [31:0] value;
    wire [47:0] lend_product;
    wire [15:0] original;
    wire [15:0] mutant;

    attn_exp u_exp (
        .clk          (clk),
        .x            (x),
        .y            (value),
        .lend         (lend),
        .lend_a       (lend_a),
        .lend_b       (lend_b),
        .lend_product (lend_product)
    );

    // Round what the exponential gives, or any value in the fault run
`ifdef FAULT
    wire [31:0] rounded = x;
`else
    wire [31:0] rounded = value;
`endif

    attn_bf16_round u_original (
        .x (rounded),
        .y (original)
    );

    attn_bf16_round_mutant u_mutant (
        .x (rounded),
        .y (mutant)
    );

    // Compare once the exponential has written its result register
    reg loaded = 1'b0;

    always @(posedge clk)
        loaded <= 1'b1;

    always @*
        if (loaded)
            assert (original == mutant);

endmodule
