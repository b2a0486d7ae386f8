// FP32 adder

module attn_fp_add (
    input  wire        clk,
    input  wire [31:0] a,
    input  wire [31:0] b,
    output wire [31:0] sum
);

    `include "attn_config.vh"

    // Pipeline depth of 2 to 4 stages, where a larger depth adds plain delay stages at the output
    parameter integer STAGES = FADD_LAT;

    localparam integer CORE_STAGES = (STAGES > 4) ? 4 : STAGES;
    localparam integer EXTRA_STAGES = STAGES - CORE_STAGES;

    // Classify operands, flushing subnormals to zero
    wire       a_sign = a[31];
    wire       b_sign = b[31];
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

    wire [30:0] a_magnitude = a_zero ? 31'd0 : a[30:0];
    wire [30:0] b_magnitude = b_zero ? 31'd0 : b[30:0];

    // Order by magnitude
    wire        swap = (b_magnitude > a_magnitude);
    wire [30:0] big_magnitude = swap ? b_magnitude : a_magnitude;
    wire [30:0] small_magnitude = swap ? a_magnitude : b_magnitude;
    wire        big_sign = swap ? b_sign : a_sign;
    wire        small_sign = swap ? a_sign : b_sign;
    wire [7:0]  big_exponent = big_magnitude[30:23];
    wire [7:0]  small_exponent = small_magnitude[30:23];
    wire [23:0] big_significand = {(big_exponent != 8'd0), big_magnitude[22:0]};
    wire [23:0] small_significand = {(small_exponent != 8'd0), small_magnitude[22:0]};

    // Align the smaller operand, keeping guard, round and sticky bits
    wire [7:0]  exponent_difference = big_exponent - small_exponent;
    wire [4:0]  shift = (exponent_difference > 8'd31) ? 5'd31 : exponent_difference[4:0];
    wire [49:0] shifted = {small_significand, 26'd0} >> shift;
    wire [26:0] small_aligned = {shifted[49:24], (shifted[23:0] != 24'd0)};

    // Special results
    wire special_nan = a_nan | b_nan | (a_inf & b_inf & (a_sign != b_sign));
    wire special_inf = a_inf | b_inf;

    // Stage boundary after alignment
    localparam integer AB_WIDTH = 1 + 8 + 24 + 27 + 1 + 1 + 1 + 1;
    wire [AB_WIDTH-1:0] ab_d = {big_sign, big_exponent, big_significand, small_aligned,
                                (big_sign != small_sign), (a_sign & b_sign), special_nan, special_inf};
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

    wire        aligned_sign;
    wire [7:0]  aligned_exponent;
    wire [23:0] aligned_big;
    wire [26:0] aligned_small;
    wire        aligned_subtract;
    wire        aligned_zero_sign;
    wire        aligned_nan;
    wire        aligned_inf;
    assign {aligned_sign, aligned_exponent, aligned_big, aligned_small,
            aligned_subtract, aligned_zero_sign, aligned_nan, aligned_inf} = ab_q;

    // Add or subtract the significands
    wire [27:0] big_extended = {1'b0, aligned_big, 3'b000};
    wire [27:0] small_extended = {1'b0, aligned_small};
    wire [27:0] raw_sum = aligned_subtract ? (big_extended - small_extended) : (big_extended + small_extended);

    // Count leading zeros of the sum
    reg [4:0] leading_zeros;
    integer   bit_index;
    always @* begin
        leading_zeros = 5'd28;
        for (bit_index = 0; bit_index < 28; bit_index = bit_index + 1) begin
            if (raw_sum[bit_index]) begin
                leading_zeros = 5'd27 - bit_index[4:0];
            end
        end
    end

    // Stage boundary after the addition
    localparam integer BC_WIDTH = 27 + 5 + 1 + 8 + 1 + 1 + 1;
    wire [BC_WIDTH-1:0] bc_d = {raw_sum[26:0], leading_zeros, aligned_sign, aligned_exponent,
                                aligned_zero_sign, aligned_nan, aligned_inf};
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

    wire [26:0] summed_sum;
    wire [4:0]  summed_leading_zeros;
    wire        summed_sign;
    wire [7:0]  summed_exponent;
    wire        summed_zero_sign;
    wire        summed_nan;
    wire        summed_inf;
    assign {summed_sum, summed_leading_zeros, summed_sign, summed_exponent, summed_zero_sign, summed_nan, summed_inf} = bc_q;

    // Normalize, shifting the leading one out at the top. The sum's top bit is not registered,
    // because the zero count already tells where the leading one stood.
    wire [26:0]       normalized = summed_sum << summed_leading_zeros;
    wire [22:0]       summed_fraction = normalized[26:4];
    wire              summed_guard = normalized[3];
    wire              summed_sticky = (normalized[2:0] != 3'd0);
    wire signed [9:0] summed_result_exponent = $signed({2'b00, summed_exponent}) + 10'sd1 - $signed({5'd0, summed_leading_zeros});
    wire              summed_sum_zero = (summed_leading_zeros == 5'd28);

    // Stage boundary after normalization
    localparam integer CD_WIDTH = 23 + 1 + 1 + 10 + 1 + 1 + 1 + 1 + 1;
    wire [CD_WIDTH-1:0] cd_d = {summed_fraction, summed_guard, summed_sticky, summed_result_exponent,
                                summed_sign, summed_sum_zero, summed_zero_sign, summed_nan, summed_inf};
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
    wire              normal_sum_zero;
    wire              normal_zero_sign;
    wire              normal_nan;
    wire              normal_inf;
    assign {normal_fraction, normal_guard, normal_sticky, normal_exponent,
            normal_sign, normal_sum_zero, normal_zero_sign, normal_nan, normal_inf} = cd_q;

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
        end else if (normal_sum_zero) begin
            result = {normal_zero_sign, 31'd0};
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

    assign sum = result_stage[EXTRA_STAGES];

endmodule
