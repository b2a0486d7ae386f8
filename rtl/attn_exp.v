// FP32 exponential

module attn_exp (
    input  wire        clk,
    input  wire [31:0] x,
    output wire [31:0] y,
    input  wire        lend,
    input  wire [28:0] lend_a,
    input  wire [23:0] lend_b,
    output wire [47:0] lend_product
);

    localparam [1:0] KIND_NORMAL = 2'd0;
    localparam [1:0] KIND_ONE = 2'd1;
    localparam [1:0] KIND_ZERO = 2'd2;
    localparam [1:0] KIND_NAN = 2'd3;

    localparam [30:0] LOG2E = 31'd1549082005;
    localparam [29:0] C1 = 30'd744261118;
    localparam [17:0] C2 = 18'd251896;
    localparam [15:0] C3 = 16'd58200;

    // Stage 1: classify and form floor(|x| * 2^24)
    wire       sign = x[31];
    wire [7:0] exponent = x[30:23];
    wire       is_nan = (exponent == 8'd255) & (x[22:0] != 23'd0);
    wire       is_one = ~sign | (exponent == 8'd0);
    wire       is_zero = exponent >= 8'd134;

    wire [1:0] kind_in = is_nan ? KIND_NAN : is_one ? KIND_ONE : is_zero ? KIND_ZERO : KIND_NORMAL;

    wire [7:0]  fixed_shift = 8'd133 - exponent;
    wire [30:0] fixed_magnitude = (fixed_shift > 8'd30) ? 31'd0 : ({1'b1, x[22:0], 7'd0} >> fixed_shift[4:0]);

    reg [1:0]  s1_kind;
    reg [30:0] s1_fixed;

    always @(posedge clk) begin
        s1_kind <= kind_in;
        s1_fixed <= fixed_magnitude;
    end

    // Stage 2: multiply by log2(e) and split t into n, j and r
    wire [61:0] scaled = s1_fixed * LOG2E;

    reg [1:0]  s2_kind;
    reg [7:0]  s2_integer;
    reg [5:0]  s2_index;
    reg [17:0] s2_rest;

    always @(posedge clk) begin
        s2_kind <= s1_kind;
        s2_integer <= scaled[61:54];
        s2_index <= scaled[53:48];
        s2_rest <= scaled[47:30];
    end

    // Stage 3: first-order term and r squared
    wire [47:0] c1_product = s2_rest * C1;
    wire [35:0] rest_squared = s2_rest * s2_rest;

    reg [1:0]  s3_kind;
    reg [7:0]  s3_integer;
    reg [5:0]  s3_index;
    reg [17:0] s3_rest;
    reg [23:0] s3_term1;
    reg [17:0] s3_square;

    always @(posedge clk) begin
        s3_kind <= s2_kind;
        s3_integer <= s2_integer;
        s3_index <= s2_index;
        s3_rest <= s2_rest;
        s3_term1 <= c1_product[47:24];
        s3_square <= rest_squared[35:18];
    end

    // Stage 4: second-order term and r cubed
    wire [35:0] c2_product = s3_square * C2;
    wire [35:0] rest_cubed = s3_square * s3_rest;
    wire [23:0] first_two = s3_term1 - {8'd0, c2_product[35:20]};

    reg [1:0]  s4_kind;
    reg [7:0]  s4_integer;
    reg [5:0]  s4_index;
    reg [23:0] s4_partial;
    reg [11:0] s4_cube;

    always @(posedge clk) begin
        s4_kind <= s3_kind;
        s4_integer <= s3_integer;
        s4_index <= s3_index;
        s4_partial <= first_two;
        s4_cube <= rest_cubed[35:24];
    end

    // Stage 5: third-order term gives 2^30 - P, and the table entry
    wire [27:0] c3_product = s4_cube * C3;
    wire [23:0] deficit = s4_partial + {16'd0, c3_product[27:20]};
    wire [28:0] table_value;

    attn_exp_table u_table (
        .index (s4_index),
        .value (table_value)
    );

    reg [1:0]  s5_kind;
    reg [7:0]  s5_integer;
    reg [23:0] s5_deficit;
    reg [28:0] s5_table;

    // While lend is high the logarithm drives the stage 6 multiplier and reads its product two cycles later
    always @(posedge clk) begin
        s5_kind <= s4_kind;
        s5_integer <= s4_integer;
        s5_deficit <= lend ? lend_b : deficit;
        s5_table <= lend ? lend_a : table_value;
    end

    // Stage 6: table entry times the deficit, in two halves
    wire [40:0] deficit_high = s5_table * s5_deficit[23:12];
    wire [40:0] deficit_low = s5_table * s5_deficit[11:0];

    reg [1:0]  s6_kind;
    reg [7:0]  s6_integer;
    reg [28:0] s6_table;
    reg [40:0] s6_high;
    reg [40:0] s6_low;

    always @(posedge clk) begin
        s6_kind <= s5_kind;
        s6_integer <= s5_integer;
        s6_table <= s5_table;
        s6_high <= deficit_high;
        s6_low <= deficit_low;
    end

    // Stage 7: E * P = E * 2^30 - E * (2^30 - P), keeping bits 58 to 32 and a sticky bit for the rest
    wire [58:0] scaled_table = {s6_table, 30'd0};
    wire [58:0] correction = {6'd0, s6_high, 12'd0} + {18'd0, s6_low};
    wire [58:0] mantissa_product = scaled_table - correction;

    assign lend_product = correction[47:0];

    reg [1:0]  s7_kind;
    reg [7:0]  s7_integer;
    reg [26:0] s7_product;
    reg        s7_sticky;

    always @(posedge clk) begin
        s7_kind <= s6_kind;
        s7_integer <= s6_integer;
        s7_product <= mantissa_product[58:32];
        s7_sticky <= (mantissa_product[31:0] != 32'd0);
    end

    // Stage 8: normalize from bit 58, 57 or 56 and round to nearest even
    reg [23:0] kept;
    reg        guard;
    reg        sticky;
    reg [1:0]  drop;

    always @* begin
        if (s7_product[26]) begin
            kept = s7_product[26:3];
            guard = s7_product[2];
            sticky = s7_product[1] | s7_product[0] | s7_sticky;
            drop = 2'd0;
        end else if (s7_product[25]) begin
            kept = s7_product[25:2];
            guard = s7_product[1];
            sticky = s7_product[0] | s7_sticky;
            drop = 2'd1;
        end else begin
            kept = s7_product[24:1];
            guard = s7_product[0];
            sticky = s7_sticky;
            drop = 2'd2;
        end
    end

    wire        round_up = guard & (sticky | kept[0]);
    wire [24:0] rounded = {1'b0, kept} + {24'd0, round_up};
    wire [22:0] fraction = rounded[24] ? 23'd0 : rounded[22:0];

    // Form 127 - n - drop + carry in ten bits, so a negative value shows in bit 9
    wire [9:0] biased = 10'd127 + {9'd0, rounded[24]} - {2'd0, s7_integer} - {8'd0, drop};
    wire       underflow = biased[9] | (biased == 10'd0);

    reg [31:0] result;

    always @(posedge clk) begin
        case (s7_kind)
            KIND_ONE: result <= 32'h3F800000;
            KIND_ZERO: result <= 32'h00000000;
            KIND_NAN: result <= 32'h7FC00000;
            default: result <= underflow ? 32'h00000000 : {1'b0, biased[7:0], fraction};
        endcase
    end

    assign y = result;

endmodule
