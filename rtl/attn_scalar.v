// Scalar unit of the tile

module attn_scalar (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        begin1,
    input  wire        end1,
    input  wire        dot_valid,
    input  wire [1:0]  dot_kind,
    input  wire [31:0] dot_value,
    output wire        res_valid,
    output wire [31:0] res_data
);

    `include "attn_config.vh"

    // Latency of attn_exp
    localparam integer EXP_LAT = 8;

    // Stages counted from the cycle an operation enters the adder
    localparam integer EXP_OUT = FADD_LAT + EXP_LAT;
    localparam integer MUL_IN = EXP_OUT + 1;
    localparam integer MUL_OUT = MUL_IN + FMUL_LAT;

    localparam [1:0] KIND_SCORE1 = 2'd0;
    localparam [1:0] KIND_SCORE2 = 2'd1;
    localparam [1:0] KIND_DP = 2'd2;
    localparam [1:0] KIND_DVAL = 2'd3;

    localparam [1:0] OP_ARG1 = 2'd0;
    localparam [1:0] OP_ARG2 = 2'd1;
    localparam [1:0] OP_DIFF = 2'd2;
    localparam [1:0] OP_LSE = 2'd3;

    localparam [31:0] ONE = 32'h3F800000;

    // Input register, with scores scaled by 1/8
    wire [31:0] scaled;

    attn_scale8 u_scale8 (
        .x (dot_value),
        .y (scaled)
    );

    wire is_score = (dot_kind == KIND_SCORE1) | (dot_kind == KIND_SCORE2);

    reg        in_valid;
    reg [1:0]  in_kind;
    reg [31:0] in_value;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= dot_valid;
        end
    end

    always @(posedge clk) begin
        if (dot_valid) begin
            in_kind <= dot_kind;
            in_value <= is_score ? scaled : dot_value;
        end
    end

    // Statistics
    wire        greater;
    wire        score_is_neg_inf;
    wire [31:0] maximum;
    wire [31:0] running_sum;
    wire        log_valid;
    wire [31:0] log_value;
    wire [31:0] lse;
    wire        lse_is_neg_inf;
    wire        pass_one_busy;
    wire        sum_update;
    wire        lse_update;
    wire [31:0] sum;
    wire        lend;
    wire [28:0] lend_a;
    wire [23:0] lend_b;
    wire [47:0] lend_product;
    wire        difference_update;

    wire score1_valid = in_valid & (in_kind == KIND_SCORE1);

    attn_stats u_stats (
        .clk               (clk),
        .rst_n             (rst_n),
        .begin1            (begin1),
        .end1              (end1),
        .score_valid       (score1_valid),
        .score             (in_value),
        .pass_one_busy     (pass_one_busy),
        .sum_update        (sum_update),
        .difference_update (difference_update),
        .lse_update        (lse_update),
        .sum               (sum),
        .greater           (greater),
        .score_is_neg_inf  (score_is_neg_inf),
        .maximum           (maximum),
        .running_sum       (running_sum),
        .log_valid         (log_valid),
        .log_value         (log_value),
        .lse               (lse),
        .lse_is_neg_inf    (lse_is_neg_inf),
        .lend              (lend),
        .lend_a            (lend_a),
        .lend_b            (lend_b),
        .lend_product      (lend_product)
    );

    // Choose the next adder operation, negating b for a subtraction
    wire [31:0] d_value;

    reg        next_valid;
    reg [1:0]  next_op;
    reg [31:0] next_a;
    reg [31:0] next_b;

    always @* begin
        next_valid = 1'b0;
        next_op = OP_LSE;
        next_a = maximum;
        next_b = log_value;
        if (log_valid) begin
            next_valid = 1'b1;
        end else if (in_valid) begin
            case (in_kind)
                KIND_SCORE1: begin
                    next_valid = ~score_is_neg_inf;
                    next_op = OP_ARG1;
                    next_a = greater ? maximum : in_value;
                    next_b = greater ? {~in_value[31], in_value[30:0]} : {~maximum[31], maximum[30:0]};
                end
                KIND_SCORE2: begin
                    next_valid = 1'b1;
                    next_op = OP_ARG2;
                    next_a = in_value;
                    next_b = {~lse[31], lse[30:0]};
                end
                KIND_DP: begin
                    next_valid = 1'b1;
                    next_op = OP_DIFF;
                    next_a = in_value;
                    next_b = {~d_value[31], d_value[30:0]};
                end
                default: next_valid = 1'b0;
            endcase
        end
    end

    // Operand register. An update of l takes the adder first and the operation waits one cycle.
    reg         op_valid;
    reg [1:0]   op_code;
    reg         op_greater;
    reg [31:0]  op_a;
    reg [31:0]  op_b;
    wire        update_now;
    wire        op_issue = op_valid & ~update_now;

    always @(posedge clk) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else if (next_valid) begin
            op_valid <= 1'b1;
        end else if (op_issue) begin
            op_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (next_valid) begin
            op_code <= next_op;
            op_greater <= greater;
            op_a <= next_a;
            op_b <= next_b;
        end
    end

    // Stage flags of the operations in flight
    reg [MUL_OUT:1] arg1_stage;
    reg [EXP_OUT:1] arg2_stage;
    reg [MUL_OUT:1] diff_stage;
    reg [FADD_LAT:1] update_stage;
    reg [FADD_LAT:1] lse_stage;
    reg [MUL_OUT:1] greater_stage;

    wire arg1_now = op_issue & (op_code == OP_ARG1);
    wire arg2_now = op_issue & (op_code == OP_ARG2);
    wire diff_now = op_issue & (op_code == OP_DIFF);
    wire lse_now = op_issue & (op_code == OP_LSE);

    assign update_now = arg1_stage[MUL_OUT];

    always @(posedge clk) begin
        if (!rst_n) begin
            arg1_stage <= {MUL_OUT{1'b0}};
            arg2_stage <= {EXP_OUT{1'b0}};
            diff_stage <= {MUL_OUT{1'b0}};
            update_stage <= {FADD_LAT{1'b0}};
            lse_stage <= {FADD_LAT{1'b0}};
        end else begin
            arg1_stage <= {arg1_stage[MUL_OUT-1:1], arg1_now};
            arg2_stage <= {arg2_stage[EXP_OUT-1:1], arg2_now};
            diff_stage <= {diff_stage[MUL_OUT-1:1], diff_now};
            update_stage <= {update_stage[FADD_LAT-1:1], update_now};
            lse_stage <= {lse_stage[FADD_LAT-1:1], lse_now};
        end
    end

    always @(posedge clk) begin
        greater_stage <= {greater_stage[MUL_OUT-1:1], op_greater};
    end

    assign pass_one_busy = score1_valid | (op_valid & (op_code == OP_ARG1)) | (|arg1_stage) | (|update_stage);
    assign sum_update = update_stage[FADD_LAT];
    assign lse_update = lse_stage[FADD_LAT];
    assign difference_update = diff_stage[FADD_LAT];

    // One adder for the l update and every other operation
    wire [31:0] product;
    reg  [31:0] exp_hold;
    wire        update_greater = greater_stage[MUL_OUT];
    wire [31:0] add_a = update_now ? product : op_a;
    wire [31:0] add_b = update_now ? (update_greater ? ONE : exp_hold) : op_b;

    attn_fp_add u_add (
        .clk (clk),
        .a   (add_a),
        .b   (add_b),
        .sum (sum)
    );

    // Exponential of every adder result, kept only for arguments
    wire [31:0] exp_value;

    attn_exp u_exp (
        .clk          (clk),
        .x            (sum),
        .y            (exp_value),
        .lend         (lend),
        .lend_a       (lend_a),
        .lend_b       (lend_b),
        .lend_product (lend_product)
    );

    always @(posedge clk) begin
        if (arg1_stage[EXP_OUT] | arg2_stage[EXP_OUT]) begin
            exp_hold <= exp_value;
        end
    end

    // One multiplier for e * l (or 1 * l) in pass one and P * (dP - D) in pass two
    wire        mul_update = arg1_stage[MUL_IN];
    wire [31:0] mul_a = (mul_update & ~greater_stage[MUL_IN]) ? ONE : exp_hold;
    wire [31:0] mul_b = running_sum;

    attn_fp_mul u_mul (
        .clk     (clk),
        .a       (mul_a),
        .b       (mul_b),
        .product (product)
    );

    // Check the spacing that the schedule guarantees, once a reset has been seen.
    // The flag starts at zero in simulation, because a netlist around this RTL
    // starts from random states and reaches the tile's reset a few edges late.
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst_n & reset_seen) begin
            assert (!(next_valid & op_valid & ~op_issue));
            assert (!(mul_update & ((|arg1_stage[MUL_OUT:MUL_IN+1]) | (|update_stage))));
            assert (!(lend & ((|arg1_stage) | (|arg2_stage))));
        end
    end

    // Gradient and result
    attn_grad u_grad (
        .clk             (clk),
        .rst_n           (rst_n),
        .d_load          (in_valid & (in_kind == KIND_DVAL)),
        .d_in            (in_value),
        .result_load     (diff_stage[MUL_OUT]),
        .probability     (exp_hold),
        .product         (product),
        .lse_is_neg_inf  (lse_is_neg_inf),
        .d_value         (d_value),
        .res_valid       (res_valid),
        .res_data        (res_data)
    );

endmodule
