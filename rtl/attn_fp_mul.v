// FP32 multiplier

module attn_fp_mul (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] product
);

    `include "attn_config.vh"

    // Pipeline depth of 2 to 4 stages, where a larger depth adds plain delay stages at the output
    parameter integer STAGES = FMUL_LAT;

    localparam integer CORE_STAGES = (STAGES > 4) ? 4 : STAGES;
    localparam integer EXTRA_STAGES = STAGES - CORE_STAGES;

    // Classify operands, flushing subnormals to zero
    wire [7:0] a_exponent = a[30:23];
    wire [7:0] b_exponent = b[30:23];
    wire       a_zero = (a_exponent == 8'd0);
    wire       b_zero = (b_exponent == 8'd0);
    wire       a_max = (a_exponent == 8'd255);
    wire       b_max = (b_exponent == 8'd255);
    wire       a_nan = a_max & (a[22:0] != 23'd0);
    wire       b_nan = b_max & (b[22:0] != 23'd0);
    wire       a_inf = a_max & (a[22:0] == 23'd0);
    wire       b_inf = b_max & (b[22:0] == 23'd0);

    wire sign = a[31] ^ b[31];
    wire special_nan = a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    wire special_inf = a_inf | b_inf;
    wire special_zero = a_zero | b_zero;

    // Sum the exponents, biased once
    wire signed [9:0] exponent_sum = $signed({2'b00, a_exponent}) + $signed({2'b00, b_exponent}) - 10'sd127;

    // Split the multiplier into two halves to shorten the first stage
    wire [23:0] a_significand = {1'b1, a[22:0]};
    wire [23:0] b_significand = {1'b1, b[22:0]};
    wire [35:0] low_partial = a_significand * b_significand[11:0];
    wire [35:0] high_partial = a_significand * b_significand[23:12];

    // Stage boundary after the partial products
    localparam integer AB_WIDTH = 36 + 36 + 10 + 1 + 1 + 1 + 1;
    wire [AB_WIDTH-1:0] ab_d = {low_partial, high_partial, exponent_sum,
                                sign, special_nan, special_inf, special_zero};
    wire [AB_WIDTH-1:0] ab_q;

    generate
        if (CORE_STAGES >= 3) begin : g_ab_register
            reg [AB_WIDTH-1:0] ab_stage;
            always @(posedge clk) begin
                ab_stage <= ab_d;
            end
            assign ab_q = ab_stage;
        end else begin : g_ab_wire
            assign ab_q = ab_d;
        end
    endgenerate

    wire [35:0]       partial_low;
    wire [35:0]       partial_high;
    wire signed [9:0] partial_exponent;
    wire              partial_sign;
    wire              partial_nan;
    wire              partial_inf;
    wire              partial_zero;
    assign {partial_low, partial_high, partial_exponent,
            partial_sign, partial_nan, partial_inf, partial_zero} = ab_q;

    // Add the partial products
    wire [47:0] full_product = {12'd0, partial_low} + {partial_high, 12'd0};

    // Stage boundary after the full product
    localparam integer BC_WIDTH = 48 + 10 + 1 + 1 + 1 + 1;
    wire [BC_WIDTH-1:0] bc_d = {full_product, partial_exponent,
                                partial_sign, partial_nan, partial_inf, partial_zero};
    wire [BC_WIDTH-1:0] bc_q;

    generate
        if (CORE_STAGES >= 2) begin : g_bc_register
            reg [BC_WIDTH-1:0] bc_stage;
            always @(posedge clk) begin
                bc_stage <= bc_d;
            end
            assign bc_q = bc_stage;
        end else begin : g_bc_wire
            assign bc_q = bc_d;
        end
    endgenerate

    wire [47:0]       summed_product;
    wire signed [9:0] summed_exponent;
    wire              summed_sign;
    wire              summed_nan;
    wire              summed_inf;
    wire              summed_zero;
    assign {summed_product, summed_exponent, summed_sign, summed_nan, summed_inf, summed_zero} = bc_q;

    // Normalize the product, which lies in [1, 4)
    wire              product_high = summed_product[47];
    wire [22:0]       kept = product_high ? summed_product[46:24] : summed_product[45:23];
    wire              guard = product_high ? summed_product[23] : summed_product[22];
    wire              sticky = (summed_product[21:0] != 22'd0) | (product_high & summed_product[22]);
    wire signed [9:0] kept_exponent = summed_exponent + $signed({9'd0, product_high});

    // Stage boundary after normalization
    localparam integer CD_WIDTH = 23 + 1 + 1 + 10 + 1 + 1 + 1 + 1;
    wire [CD_WIDTH-1:0] cd_d = {kept, guard, sticky, kept_exponent,
                                summed_sign, summed_nan, summed_inf, summed_zero};
    wire [CD_WIDTH-1:0] cd_q;

    generate
        if (CORE_STAGES >= 4) begin : g_cd_register
            reg [CD_WIDTH-1:0] cd_stage;
            always @(posedge clk) begin
                cd_stage <= cd_d;
            end
            assign cd_q = cd_stage;
        end else begin : g_cd_wire
            assign cd_q = cd_d;
        end
    endgenerate

    wire [22:0]       normal_fraction;
    wire              normal_guard;
    wire              normal_sticky;
    wire signed [9:0] normal_exponent;
    wire              normal_sign;
    wire              normal_nan;
    wire              normal_inf;
    wire              normal_zero;
    assign {normal_fraction, normal_guard, normal_sticky, normal_exponent,
            normal_sign, normal_nan, normal_inf, normal_zero} = cd_q;

    // Round to nearest even
    wire              round_up = normal_guard & (normal_sticky | normal_fraction[0]);
    wire [23:0]       rounded = {1'b0, normal_fraction} + {23'd0, round_up};
    wire              round_carry = rounded[23];
    wire [22:0]       fraction = rounded[22:0];
    wire signed [9:0] final_exponent = normal_exponent + $signed({9'd0, round_carry});

    // Select the result, saturating and flushing
    reg [31:0] result;
    always @* begin
        if (normal_nan) begin
            result = 32'h7FC00000;
        end else if (normal_inf) begin
            result = {normal_sign, 8'hFF, 23'd0};
        end else if (normal_zero) begin
            result = {normal_sign, 31'd0};
        end else if (final_exponent >= 10'sd255) begin
            result = {normal_sign, 8'hFF, 23'd0};
        end else if (final_exponent <= 10'sd0) begin
            result = {normal_sign, 31'd0};
        end else begin
            result = {normal_sign, final_exponent[7:0], fraction};
        end
    end

    // Output register and optional delay stages
    reg [31:0] result_stage [0:EXTRA_STAGES];

    always @(posedge clk) begin
        result_stage[0] <= result;
    end

    genvar delay_index;
    generate
        for (delay_index = 1; delay_index <= EXTRA_STAGES; delay_index = delay_index + 1) begin : g_delay
            always @(posedge clk) begin
                result_stage[delay_index] <= result_stage[delay_index-1];
            end
        end
    endgenerate

    assign product = result_stage[EXTRA_STAGES];

endmodule
