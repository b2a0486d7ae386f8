// FP32 natural logarithm

module attn_ln (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [31:0] x,
    output wire        done,
    output wire [31:0] y,
    output wire        mul_select,
    output wire [28:0] mul_a,
    output wire [23:0] mul_b,
    input  wire [47:0] mul_product
);

    localparam [1:0] KIND_NORMAL = 2'd0;
    localparam [1:0] KIND_NEG_INF = 2'd1;
    localparam [1:0] KIND_POS_INF = 2'd2;
    localparam [1:0] KIND_NAN = 2'd3;

    localparam [29:0] LN2 = 30'd744261118;
    localparam [18:0] K3 = 19'd349525;
    localparam [4:0]  LAST_STEP = 5'd15;

    // Sequence control
    reg       busy;
    reg [4:0] step;
    reg       finished;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            step <= 5'd0;
            finished <= 1'b0;
        end else begin
            finished <= busy & (step == LAST_STEP);
            if (start) begin
                busy <= 1'b1;
                step <= 5'd0;
            end else if (busy) begin
                busy <= (step != LAST_STEP);
                step <= step + 5'd1;
            end
        end
    end

    assign done = finished;

    // Capture the operand fields
    wire       sign = x[31];
    wire [7:0] exponent = x[30:23];
    wire       is_nan = (exponent == 8'd255) & (x[22:0] != 23'd0);
    wire       is_zero = (exponent == 8'd0);
    wire [1:0] kind_in = (is_nan | (sign & ~is_zero)) ? KIND_NAN : is_zero ? KIND_NEG_INF : (exponent == 8'd255) ? KIND_POS_INF : KIND_NORMAL;

    reg [1:0]  kind;
    reg [7:0]  raw_exponent;
    reg [5:0]  index;
    reg [16:0] rest;

    always @(posedge clk) begin
        if (start) begin
            kind <= kind_in;
            raw_exponent <= exponent;
            index <= x[22:17];
            rest <= x[16:0];
        end
    end

    // Tables of 2^24 / (1 + j/64) and ln(1 + j/64)
    wire [24:0] reciprocal;
    wire [29:0] log_entry;

    attn_ln_recip_table u_recip_table (
        .index (index),
        .value (reciprocal)
    );

    attn_ln_table u_log_table (
        .index (index),
        .value (log_entry)
    );

    // Products come from the exponential unit's multiplier, two cycles after the operands
    reg [28:0] operand_a;
    reg [23:0] operand_b;
    reg [47:17] product;
    reg [23:0] delta;
    reg [17:0] delta_squared;

    // Issue rr * R, d * d, d2 * d, d2 * d2 and K3 * d3
    always @* begin
        case (step)
            5'd0: begin
                operand_a = {4'd0, reciprocal};
                operand_b = {7'd0, rest};
            end
            5'd3: begin
                operand_a = {5'd0, product[40:17]};
                operand_b = product[40:17];
            end
            5'd6: begin
                operand_a = {11'd0, product[47:30]};
                operand_b = delta;
            end
            5'd7: begin
                operand_a = {11'd0, delta_squared};
                operand_b = {6'd0, delta_squared};
            end
            default: begin
                operand_a = {10'd0, K3};
                operand_b = {12'd0, product[41:30]};
            end
        endcase
    end

    assign mul_select = busy;
    assign mul_a = operand_a;
    assign mul_b = operand_b;

    always @(posedge clk) begin
        product <= mul_product[47:17];
    end

    // Keep d and d2 for the later products
    always @(posedge clk) begin
        if (step == 5'd3) begin
            delta <= product[40:17];
        end
        if (step == 5'd6) begin
            delta_squared <= product[47:30];
        end
    end

    // Accumulate S = e ln2 + T[j] + d - d2/2 + K3 d3 / 2^20 - d4/4 at 2^-30.
    // The biased exponent field is multiplied, and step 1 subtracts 127 ln2.
    localparam [37:0] BIAS_TERM = 38'd94521161986;

    wire [37:0] exponent_term = {30'd0, raw_exponent} * LN2;

    reg [37:0] acc;
    reg [37:0] acc_a;
    reg [37:0] acc_b;
    reg        acc_subtract;

    always @* begin
        acc_a = acc;
        acc_b = 38'd0;
        acc_subtract = 1'b0;
        case (step)
            5'd0: begin
                acc_a = exponent_term;
                acc_b = {8'd0, log_entry};
            end
            5'd1: begin
                acc_b = BIAS_TERM;
                acc_subtract = 1'b1;
            end
            5'd3: acc_b = {14'd0, product[40:17]};
            5'd6: begin
                acc_b = {21'd0, product[47:31]};
                acc_subtract = 1'b1;
            end
            5'd10: begin
                acc_b = {34'd0, product[35:32]};
                acc_subtract = 1'b1;
            end
            5'd12: acc_b = {27'd0, product[30:20]};
            5'd13: begin
                acc_a = 38'd0;
                acc_b = acc;
                acc_subtract = acc[37];
            end
            default: acc_b = 38'd0;
        endcase
    end

    wire [37:0] acc_sum = acc_a + (acc_b ^ {38{acc_subtract}}) + {37'd0, acc_subtract};

    // Count leading zeros of the magnitude
    reg [5:0] leading_zeros;
    integer   bit_index;

    always @* begin
        leading_zeros = 6'd37;
        for (bit_index = 0; bit_index <= 36; bit_index = bit_index + 1) begin
            if (acc[bit_index]) begin
                leading_zeros = 6'd36 - bit_index[5:0];
            end
        end
    end

    // Step 13 takes the magnitude, step 14 aligns its leading one to bit 36
    reg       negative;
    reg [5:0] leading;

    always @(posedge clk) begin
        if (step == 5'd13) begin
            negative <= acc[37];
        end
        if (step == 5'd14) begin
            leading <= leading_zeros;
            acc <= {1'b0, acc[36:0] << leading_zeros};
        end else begin
            acc <= acc_sum;
        end
    end

    // Step 15 rounds to nearest even and packs the result
    wire [23:0] kept = acc[36:13];
    wire        round_up = acc[12] & ((acc[11:0] != 12'd0) | kept[0]);
    wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
    wire [22:0] fraction = rounded[24] ? 23'd0 : rounded[22:0];
    wire [7:0]  biased = 8'd133 - {2'd0, leading} + {7'd0, rounded[24]};
    wire        is_exact_zero = ~acc[36];

    reg [31:0] result;

    always @(posedge clk) begin
        if (step == LAST_STEP) begin
            case (kind)
                KIND_NEG_INF: result <= 32'hFF800000;
                KIND_POS_INF: result <= 32'h7F800000;
                KIND_NAN: result <= 32'h7FC00000;
                default: result <= is_exact_zero ? 32'h00000000 : {negative, biased, fraction};
            endcase
        end
    end

    assign y = result;

endmodule
