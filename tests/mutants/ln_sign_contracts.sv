// Contracts of the arithmetic units on the RTL

// Adder, with its operands delayed as it delays the sum
module ln_sign_add (
    input wire        clk,
    input wire [31:0] a,
    input wire [31:0] b
);
    `include "attn_config.vh"
    `include "ln_sign_classes.vh"

    wire [31:0] sum;

    attn_fp_add u_add (
        .clk (clk),
        .a   (a),
        .b   (b),
        .sum (sum)
    );

    reg [FADD_LAT:1][31:0] a_delayed;
    reg [FADD_LAT:1][31:0] b_delayed;
    reg [FADD_LAT:1]       filled = '0;

    always @(posedge clk) begin
        a_delayed <= {a_delayed[FADD_LAT-1:1], a};
        b_delayed <= {b_delayed[FADD_LAT-1:1], b};
        filled <= {filled[FADD_LAT-1:1], 1'b1};
    end

    wire [31:0] a_in = a_delayed[FADD_LAT];
    wire [31:0] b_in = b_delayed[FADD_LAT];

    // The fault run claims a large sum for any two positive operands
    always @*
        if (filled[FADD_LAT]) begin
            assert (!(is_nan(a_in) | is_nan(b_in)) || is_nan(sum));
            assert (!(is_positive(a_in) & (b_in == 32'h3F800000)) || is_large(sum));
`ifdef FAULT
            assert (!(is_positive(a_in) & is_positive(b_in)) || is_large(sum));
`else
            assert (!(is_large(a_in) & is_positive(b_in)) || is_large(sum));
`endif
        end

endmodule

// Multiplier
module ln_sign_mul (
    input wire        clk,
    input wire [31:0] a,
    input wire [31:0] b
);
    `include "attn_config.vh"
    `include "ln_sign_classes.vh"

    wire [31:0] product;

    attn_fp_mul u_mul (
        .clk     (clk),
        .a       (a),
        .b       (b),
        .product (product)
    );

    reg [FMUL_LAT:1][31:0] a_delayed;
    reg [FMUL_LAT:1][31:0] b_delayed;
    reg [FMUL_LAT:1]       filled = '0;

    always @(posedge clk) begin
        a_delayed <= {a_delayed[FMUL_LAT-1:1], a};
        b_delayed <= {b_delayed[FMUL_LAT-1:1], b};
        filled <= {filled[FMUL_LAT-1:1], 1'b1};
    end

    wire [31:0] a_in = a_delayed[FMUL_LAT];
    wire [31:0] b_in = b_delayed[FMUL_LAT];

    // The fault run claims a large product for 1.0 times any positive value
    always @*
        if (filled[FMUL_LAT]) begin
            assert (!(is_positive(a_in) & is_positive(b_in)) || is_positive(product));
`ifdef FAULT
            assert (!((a_in == 32'h3F800000) & is_positive(b_in)) || is_large(product));
`else
            assert (!((a_in == 32'h3F800000) & is_large(b_in)) || is_large(product));
`endif
        end

endmodule

// Exponential, with the logarithm's products free
module ln_sign_exp (
    input wire        clk,
    input wire [31:0] x,
    input wire        lend,
    input wire [28:0] lend_a,
    input wire [23:0] lend_b
);
    `include "ln_sign_classes.vh"

    localparam integer STAGES = 8;

    wire [31:0] y;
    wire [47:0] lend_product;

    attn_exp u_exp (
        .clk          (clk),
        .x            (x),
        .y            (y),
        .lend         (lend),
        .lend_a       (lend_a),
        .lend_b       (lend_b),
        .lend_product (lend_product)
    );

    reg [STAGES:1] nan_delayed;
    reg [STAGES:1] filled = '0;

    always @(posedge clk) begin
        nan_delayed <= {nan_delayed[STAGES-1:1], is_nan(x)};
        filled <= {filled[STAGES-1:1], 1'b1};
    end

    // The fault run also claims sign 0 before the first edge
`ifdef FAULT
    always @*
        assert (~y[31]);
`else
    always @*
        if (filled[1])
            assert (~y[31]);
`endif

    always @*
        if (filled[STAGES] & nan_delayed[STAGES])
            assert (is_nan(y));

endmodule
