// Contract models of the scalar unit's arithmetic

// Adder: NaN in gives NaN, x + 1.0 is large for a positive x, and a large
// value plus a positive one stays large
module attn_fp_add (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);
    `include "attn_config.vh"
    `include "ln_sign_classes.vh"

    parameter integer STAGES = FADD_LAT;

    wire [2:0] facts = {is_nan(a) | is_nan(b),
                        is_positive(a) & (b == 32'h3F800000),
                        is_large(a) & is_positive(b)};

    reg [STAGES:1][2:0] delayed;

    always @(posedge clk)
        delayed <= {delayed[STAGES-1:1], facts};

    (* anyseq *) wire [31:0] value;

    always @* begin
        if (delayed[STAGES][2])
            assume (is_nan(value));
        if (delayed[STAGES][1] | delayed[STAGES][0])
            assume (is_large(value));
    end

    assign sum = value;

endmodule

// Multiplier: positive times positive is positive, and 1.0 times a large value is large
module attn_fp_mul (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] product
);
    `include "attn_config.vh"
    `include "ln_sign_classes.vh"

    parameter integer STAGES = FMUL_LAT;

    wire [1:0] facts = {is_positive(a) & is_positive(b),
                        (a == 32'h3F800000) & is_large(b)};

    reg [STAGES:1][1:0] delayed;

    always @(posedge clk)
        delayed <= {delayed[STAGES-1:1], facts};

    (* anyseq *) wire [31:0] value;

    always @* begin
        if (delayed[STAGES][1])
            assume (is_positive(value));
        if (delayed[STAGES][0])
            assume (is_large(value));
    end

    assign product = value;

endmodule

// Exponential: the result has sign 0 from the first edge on, and NaN in gives NaN.
// The logarithm's products are left free.
module attn_exp (
    input  wire        clk,
    input  wire [31:0] x,
    output wire [31:0] y,
    input  wire        lend,
    input  wire [28:0] lend_a,
    input  wire [23:0] lend_b,
    output wire [47:0] lend_product
);
    `include "ln_sign_classes.vh"

    localparam integer STAGES = 8;

    reg [STAGES:1] nan_delayed;
    reg            clocked = 1'b0;

    always @(posedge clk) begin
        nan_delayed <= {nan_delayed[STAGES-1:1], is_nan(x)};
        clocked <= 1'b1;
    end

    (* anyseq *) wire [31:0] value;
    (* anyseq *) wire [47:0] free_product;

    always @* begin
        if (clocked)
            assume (~value[31]);
        if (nan_delayed[STAGES])
            assume (is_nan(value));
    end

    assign y = value;
    assign lend_product = free_product;

endmodule
