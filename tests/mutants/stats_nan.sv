// NaN score in the row maximum

`define SAME(name) (u_original.name == u_mutant.name)
`define IS_NAN(value) (((value) & 32'h7F800000) == 32'h7F800000 && ((value) & 32'h007FFFFF) != 32'd0)

// NaN flags of one copy by stage: operands, adder, exponential, held value, multiplier
`define NAN_FLAGS(copy) { \
    `IS_NAN(copy.u_mul.result_stage[0]), copy.u_mul.g_bc_register.bc_stage[2], \
    copy.u_mul.g_ab_register.ab_stage[2], `IS_NAN(copy.exp_hold), `IS_NAN(copy.u_exp.result), \
    (copy.u_exp.s7_kind == 2'd3), (copy.u_exp.s6_kind == 2'd3), (copy.u_exp.s5_kind == 2'd3), \
    (copy.u_exp.s4_kind == 2'd3), (copy.u_exp.s3_kind == 2'd3), (copy.u_exp.s2_kind == 2'd3), \
    (copy.u_exp.s1_kind == 2'd3), `IS_NAN(copy.u_add.result_stage[0]), \
    copy.u_add.g_bc_register.bc_stage[1], copy.u_add.g_ab_register.ab_stage[1], \
    (`IS_NAN(copy.op_a) || `IS_NAN(copy.op_b)) }

module stats_nan (
    input wire        clk,
    input wire        rst_n,
    input wire        begin1,
    input wire        end1,
    input wire        dot_valid,
    input wire [1:0]  dot_kind,
    input wire [31:0] dot_value
);
    localparam [31:0] NAN = 32'h7FC00000;
    localparam [1:0]  PASS_ONE = 2'd1;
    localparam [1:0]  PASS_TWO = 2'd2;
    localparam [1:0]  KIND_SCORE1 = 2'd0;
    localparam [1:0]  KIND_SCORE2 = 2'd1;
    localparam [1:0]  KIND_DP = 2'd2;
    localparam [1:0]  KIND_DVAL = 2'd3;
    localparam [1:0]  OP_ARG1 = 2'd0;
    localparam [1:0]  OP_ARG2 = 2'd1;
    localparam [1:0]  OP_DIFF = 2'd2;
    localparam [1:0]  OP_LSE = 2'd3;
    localparam [1:0]  LOG_NAN = 2'd3;

    // Keep to the schedule of the scalar unit's inputs, or in the fault run let a DP
    // result come before the first SCORE2 of pass two. The fault run also starts pass
    // two sooner, only to shorten its trace.
`ifdef FAULT
    localparam integer ORDERED = 0;
    localparam integer LSE_WAIT = 16;
`else
    localparam integer ORDERED = 1;
    localparam integer LSE_WAIT = 64;
`endif
    localparam integer SCORE1_WAIT = 48;
    localparam integer SCORE_WAIT = (SCORE1_WAIT < LSE_WAIT) ? SCORE1_WAIT : LSE_WAIT;

    scalar_schedule #(
        .CHECK       (0),
        .LSE_WAIT    (LSE_WAIT),
        .SCORE1_WAIT (SCORE1_WAIT),
        .ORDERED     (ORDERED)
    ) u_schedule (
        .clk       (clk),
        .rst_n     (rst_n),
        .begin1    (begin1),
        .end1      (end1),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind)
    );

`ifdef FAULT
    // Play one sequence that breaks the rule, so that the fault run needs no search: a
    // NaN score and a score of one, END1, and a DP result with no SCORE2 before it
    reg [7:0] cycle = 8'd0;

    always @(posedge clk)
        if (cycle != 8'hFF)
            cycle <= cycle + 8'd1;

    always @* begin
        assume (rst_n == (cycle != 8'd0));
        assume (begin1 == (cycle == 8'd1));
        assume (end1 == (cycle == 8'd34));
        assume (dot_valid == ((cycle == 8'd17) || (cycle == 8'd33) || (cycle == 8'd50)));
        assume (dot_kind == ((cycle == 8'd50) ? KIND_DP : KIND_SCORE1));
        assume (dot_value == ((cycle == 8'd17) ? NAN : 32'h3F800000));
    end

`endif
    // Reset in the first cycle
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @*
        if (first)
            assume (!rst_n);

    wire        original_valid;
    wire [31:0] original_data;
    wire        mutant_valid;
    wire [31:0] mutant_data;

    attn_scalar u_original (
        .clk       (clk),
        .rst_n     (rst_n),
        .begin1    (begin1),
        .end1      (end1),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind),
        .dot_value (dot_value),
        .res_valid (original_valid),
        .res_data  (original_data)
    );

    attn_scalar_mutant u_mutant (
        .clk       (clk),
        .rst_n     (rst_n),
        .begin1    (begin1),
        .end1      (end1),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind),
        .dot_value (dot_value),
        .res_valid (mutant_valid),
        .res_data  (mutant_data)
    );

    // Registers of the arithmetic units by stage, and the units' NaN flags
    wire [15:0] same;
    wire [15:0] nan_original = `NAN_FLAGS(u_original);
    wire [15:0] nan_mutant = `NAN_FLAGS(u_mutant);

    assign same[0] = `SAME(op_a) && `SAME(op_b) && `SAME(op_greater);
    assign same[1] = `SAME(u_add.g_ab_register.ab_stage);
    assign same[2] = `SAME(u_add.g_bc_register.bc_stage);
    assign same[3] = `SAME(u_add.result_stage[0]);
    assign same[4] = `SAME(u_exp.s1_kind) && `SAME(u_exp.s1_fixed);
    assign same[5] = `SAME(u_exp.s2_kind) && `SAME(u_exp.s2_integer) && `SAME(u_exp.s2_index) && `SAME(u_exp.s2_rest);
    assign same[6] = `SAME(u_exp.s3_kind) && `SAME(u_exp.s3_integer) && `SAME(u_exp.s3_index) && `SAME(u_exp.s3_rest)
                     && `SAME(u_exp.s3_term1) && `SAME(u_exp.s3_square);
    assign same[7] = `SAME(u_exp.s4_kind) && `SAME(u_exp.s4_integer) && `SAME(u_exp.s4_index)
                     && `SAME(u_exp.s4_partial) && `SAME(u_exp.s4_cube);
    assign same[8] = `SAME(u_exp.s5_kind) && `SAME(u_exp.s5_integer) && `SAME(u_exp.s5_deficit) && `SAME(u_exp.s5_table);
    assign same[9] = `SAME(u_exp.s6_kind) && `SAME(u_exp.s6_integer) && `SAME(u_exp.s6_table)
                     && `SAME(u_exp.s6_high) && `SAME(u_exp.s6_low);
    assign same[10] = `SAME(u_exp.s7_kind) && `SAME(u_exp.s7_integer) && `SAME(u_exp.s7_product) && `SAME(u_exp.s7_sticky);
    assign same[11] = `SAME(u_exp.result);
    assign same[12] = `SAME(exp_hold);
    assign same[13] = `SAME(u_mul.g_ab_register.ab_stage);
    assign same[14] = `SAME(u_mul.g_bc_register.bc_stage);
    assign same[15] = `SAME(u_mul.result_stage[0]);

    // Registers that never differ
    wire same_control = `SAME(in_valid) && `SAME(in_kind) && `SAME(in_value) && `SAME(op_valid) && `SAME(op_code)
                        && `SAME(arg1_stage) && `SAME(arg2_stage) && `SAME(diff_stage) && `SAME(update_stage)
                        && `SAME(lse_stage) && `SAME(reset_seen);
    wire same_stats = `SAME(u_stats.running_sum_q) && `SAME(u_stats.end1_pending)
                      && `SAME(u_stats.lse_q) && `SAME(u_stats.lse_is_neg_inf_q);
    wire same_log = `SAME(u_stats.u_ln.busy) && `SAME(u_stats.u_ln.step) && `SAME(u_stats.u_ln.finished)
                    && `SAME(u_stats.u_ln.kind) && `SAME(u_stats.u_ln.raw_exponent) && `SAME(u_stats.u_ln.index)
                    && `SAME(u_stats.u_ln.rest) && `SAME(u_stats.u_ln.delta) && `SAME(u_stats.u_ln.delta_squared)
                    && `SAME(u_stats.u_ln.negative) && `SAME(u_stats.u_ln.leading) && `SAME(u_stats.u_ln.acc)
                    && `SAME(u_stats.u_ln.result);
    wire same_grad = `SAME(u_grad.d_q) && `SAME(u_grad.valid_q) && `SAME(u_grad.data_q);

    // Start both copies from the same state
    always @*
        if (first)
            assume ((same == 16'hFFFF) && `SAME(greater_stage) && `SAME(u_stats.maximum_q)
                    && `SAME(u_stats.u_ln.product) && same_control && same_stats && same_log && same_grad);

    // The proof cuts the mutant's integer multipliers. Each then gives the original's
    // product whenever its operands equal the original's, and any value otherwise.
`ifdef CUT
    always @* begin
        if (`SAME(u_exp.s1_fixed))
            assume (`SAME(u_exp.scaled));
        if (`SAME(u_exp.s2_rest))
            assume (`SAME(u_exp.c1_product) && `SAME(u_exp.rest_squared));
        if (`SAME(u_exp.s3_square))
            assume (`SAME(u_exp.c2_product));
        if (`SAME(u_exp.s3_square) && `SAME(u_exp.s3_rest))
            assume (`SAME(u_exp.rest_cubed));
        if (`SAME(u_exp.s4_cube))
            assume (`SAME(u_exp.c3_product));
        if (`SAME(u_exp.s5_table) && `SAME(u_exp.s5_deficit))
            assume (`SAME(u_exp.deficit_high) && `SAME(u_exp.deficit_low));
        if (`SAME(u_mul.a) && `SAME(u_mul.b))
            assume (`SAME(u_mul.low_partial) && `SAME(u_mul.high_partial));
        if (`SAME(u_stats.u_ln.raw_exponent))
            assume (`SAME(u_stats.u_ln.exponent_term));
    end
`endif

    // The tile reads only the result
    always @* begin
        assert (original_valid == mutant_valid);
        assert (original_data == mutant_data);
    end

`ifndef PLAIN
    // Operations in flight, from the original copy, where the control is the same
    wire        in_valid = u_original.in_valid;
    wire [1:0]  in_kind = u_original.in_kind;
    wire        op_valid = u_original.op_valid;
    wire [1:0]  op_code = u_original.op_code;
    wire [15:1] arg1_stage = u_original.arg1_stage;
    wire [11:1] arg2_stage = u_original.arg2_stage;
    wire [15:1] diff_stage = u_original.diff_stage;
    wire [3:1]  update_stage = u_original.update_stage;
    wire [3:1]  lse_stage = u_original.lse_stage;
    wire [15:1] dot_stage = arg1_stage | {4'd0, arg2_stage} | diff_stage;
    wire        score1_valid = in_valid && (in_kind == KIND_SCORE1);
    wire        arg1_waiting = op_valid && (op_code == OP_ARG1);
    wire        arg1_flight = score1_valid || arg1_waiting || (arg1_stage != 0) || (update_stage != 0);
    wire        arg2_pending = (in_valid && (in_kind == KIND_SCORE2)) || (op_valid && (op_code == OP_ARG2))
                               || (arg2_stage != 0);
    wire        diff_flight = (in_valid && (in_kind == KIND_DP)) || (op_valid && (op_code == OP_DIFF))
                              || (diff_stage != 0);
    wire        lse_waiting = op_valid && (op_code == OP_LSE);

    wire [1:0]  phase = u_schedule.phase;
    wire [7:0]  since_end1 = u_schedule.since_end1;
    wire [7:0]  since_dot = u_schedule.since_dot;
    wire [7:0]  since_score = u_schedule.since_score;

    wire        pending = u_original.u_stats.end1_pending;
    wire        log_busy = u_original.u_stats.u_ln.busy;
    wire        log_done = u_original.u_stats.u_ln.finished;
    wire [4:0]  log_step = u_original.u_stats.u_ln.step;

    // The logarithm reads the products of steps 0, 3, 6, 7 and 9, three steps later, and
    // its other products differ between the copies
    wire [15:0] log_operands = 16'b0000_0101_1001_0010;
    wire [15:0] log_partials = 16'b0000_1011_0010_0100;
    wire [15:0] log_products = 16'b0001_0110_0100_1000;

    // The mutant's maximum turns NaN where the original's stays put
    wire [31:0] original_maximum = u_original.u_stats.maximum_q;
    wire [31:0] mutant_maximum = u_mutant.u_stats.maximum_q;
    wire        diverged = (original_maximum != mutant_maximum);
    wire        sum_nan = `IS_NAN(u_original.u_stats.running_sum_q);

    // An l update ends in NaN in a copy when its product or its added term is NaN
    wire [15:1] greater_original = u_original.greater_stage;
    wire [15:1] greater_mutant = u_mutant.greater_stage;
    wire [15:12] late_original;
    wire [15:12] late_mutant;
    wire [3:1]   update_doomed = update_stage & nan_original[3:1] & nan_mutant[3:1];

    assign late_original[12] = nan_original[12] || sum_nan;
    assign late_mutant[12] = nan_mutant[12] || sum_nan;

    genvar stage;
    generate
        for (stage = 13; stage <= 15; stage = stage + 1) begin : g_late
            assign late_original[stage] = nan_original[stage] || (!greater_original[stage] && nan_original[12]);
            assign late_mutant[stage] = nan_mutant[stage] || (!greater_mutant[stage] && nan_mutant[12]);
        end
    endgenerate

    wire        late_doomed = ((arg1_stage[15:12] & late_original & late_mutant) != 0) || (update_doomed != 0);
    wire        l_doomed = sum_nan || late_doomed;

    // Before the product, an update ends in NaN when the exponential does, or when l will be NaN
    wire [11:0] early_original = nan_original[11:0] | {12{l_doomed}};
    wire [11:0] early_mutant = nan_mutant[11:0] | {12{l_doomed}};
    wire        score_doomed = (`IS_NAN(u_original.in_value) || `IS_NAN(original_maximum) || l_doomed)
                               && (`IS_NAN(u_original.in_value) || `IS_NAN(mutant_maximum) || l_doomed);
    wire        flight_doomed = (score1_valid && score_doomed) || (arg1_waiting && early_original[0] && early_mutant[0])
                                || ((arg1_stage[11:1] & early_original[11:1] & early_mutant[11:1]) != 0)
                                || late_doomed;

    // P of pass two is held once a SCORE2 has passed the exponential
    reg ready = 1'b0;

    always @(posedge clk)
        if (!rst_n || begin1 || end1)
            ready <= 1'b0;
        else if (arg2_stage[11])
            ready <= 1'b1;

    // State that the schedule gives
    always @*
        if (!first) begin
            assert (u_schedule.started);
            assert (log_busy ? (log_step <= 5'd15) : ((log_step == 5'd0) || (log_step == 5'd16)));
            assert ((dot_stage & (dot_stage - 15'd1)) == 15'd0);
            assert ((update_stage & (update_stage - 3'd1)) == 3'd0);
            assert ((since_dot != 8'd0) && (since_score != 8'd0) && (since_end1 != 8'd0));
            assert (!log_done || (log_step == (log_busy ? 5'd0 : 5'd16)));
            assert (!(lse_waiting || (lse_stage != 0)) || !log_done);
            assert (!lse_waiting || (lse_stage == 0));
            assert (!(lse_waiting && log_busy) || (log_step <= 5'd1));
            assert (!(lse_stage[1] && log_busy) || (log_step <= 5'd2));
            assert (!(lse_stage[2] && log_busy) || (log_step <= 5'd3));
            assert (!(lse_stage[3] && log_busy) || (log_step <= 5'd4));
            assert ((lse_stage & (lse_stage - 3'd1)) == 3'd0);
            assert (!(in_valid && (dot_stage[13:1] != 0)));
            assert (!(op_valid && (op_code != OP_LSE) && (dot_stage[14:1] != 0)));
            assert (!in_valid || (since_dot == 8'd1));
            assert (!(in_valid && (in_kind != KIND_DVAL)) || (since_score == 8'd1));
            assert (!(op_valid && (op_code != OP_LSE)) || ((since_dot >= 8'd2) && (since_dot <= 8'd3)
                                                           && (since_score <= 8'd3)));
            assert (!lse_waiting || !arg1_flight);
            assert (!(since_end1 < 8'(SCORE_WAIT)) || (since_score > since_end1));
            assert (!pending || (since_end1 <= 8'd22));
            assert (!log_busy || (since_end1 <= 8'd23 + {3'd0, log_step}));
            assert (!log_done || (since_end1 <= 8'd39));
            assert (!(log_busy || log_done) || !arg1_flight);
            assert (!arg1_flight || (phase != 2'd0));
            assert (!(arg1_flight && (phase == PASS_ONE)) || (since_end1 >= 8'(SCORE1_WAIT)));
            assert (!(arg1_waiting && (phase == PASS_TWO)) || (since_end1 <= 8'd2));
            assert (!score1_valid || (phase != PASS_TWO));
            assert (!diff_flight || ((phase == PASS_TWO) && ready));
            assert (!arg2_pending || ((phase == PASS_TWO) && u_schedule.scored_two));
            assert (!u_schedule.scored_two || ((phase == PASS_TWO) && (since_end1 >= 8'(LSE_WAIT))));
            assert (!u_schedule.scored_two || ready || arg2_pending);
            assert (!ready || u_schedule.scored_two);
        end

    generate
        for (stage = 1; stage <= 15; stage = stage + 1) begin : g_stage
            always @*
                if (!first) begin
                    assert (!dot_stage[stage] || (since_dot <= 8'(stage + 3)));
                    assert (!dot_stage[stage] || (since_score <= 8'(stage + 3)));
                    assert (!(arg1_stage[stage] && (phase == PASS_TWO)) || (since_end1 <= 8'(stage + 2)));
                end
        end

        for (stage = 1; stage <= 3; stage = stage + 1) begin : g_adder
            always @*
                if (!first) begin
                    assert ({1'b0, dot_stage[stage]} + {1'b0, update_stage[stage]} + {1'b0, lse_stage[stage]} <= 2'd1);
                    assert (!update_stage[stage] || (dot_stage[15:stage+1] == 0));
                    assert (!update_stage[stage] || (since_score <= 8'(stage + 18)));
                    assert (!(update_stage[stage] && (phase == PASS_TWO)) || (since_end1 <= 8'(stage + 17)));
                end
        end
    endgenerate

    // Data of the two copies
    always @*
        if (!first) begin
            assert (same_control);
            assert (same_stats);
            assert (same_log);
            assert (same_grad);
            assert (!diverged || (`IS_NAN(mutant_maximum) && !`IS_NAN(original_maximum)));
            assert (!(diverged && ((phase == PASS_ONE) || pending)) || sum_nan || flight_doomed);
            assert (!(diverged && log_busy) || (u_original.u_stats.u_ln.kind == LOG_NAN));
            assert (!(diverged && log_done) || (u_original.u_stats.u_ln.result == NAN));
            assert (!ready || same[12]);
            assert (!(op_valid && (op_code != OP_ARG1)) || `SAME(op_b));
            assert (!(op_valid && ((op_code == OP_ARG2) || (op_code == OP_DIFF))) || `SAME(op_a));
            assert (!lse_waiting || `SAME(op_a) || `IS_NAN(u_original.op_b));
            assert (!score1_valid || `SAME(u_stats.maximum_q) || score_doomed);
            assert (!arg1_waiting || same[0] || (early_original[0] && early_mutant[0]));
            assert (!(log_busy && log_operands[log_step]) || (`SAME(u_exp.s5_table) && `SAME(u_exp.s5_deficit)));
            assert (!(log_busy && log_partials[log_step]) || (`SAME(u_exp.s6_high) && `SAME(u_exp.s6_low)));
            assert (!(log_busy && log_products[log_step]) || `SAME(u_stats.u_ln.product));
        end

    generate
        for (stage = 1; stage <= 11; stage = stage + 1) begin : g_early
            always @*
                if (!first) begin
                    assert (!arg1_stage[stage] || (same[stage] && `SAME(greater_stage[stage]))
                            || (early_original[stage] && early_mutant[stage]));
                    assert (!arg2_stage[stage] || same[stage]);
                end
        end

        for (stage = 12; stage <= 15; stage = stage + 1) begin : g_product
            always @*
                if (!first) begin
                    assert (!arg1_stage[stage] || (same[stage] && same[12] && `SAME(greater_stage[stage]))
                            || (late_original[stage] && late_mutant[stage]));
                    assert (!(arg1_stage[stage] && sum_nan) || (late_original[stage] && late_mutant[stage]));
                    assert (!diff_stage[stage] || same[stage]);
                end
        end

        for (stage = 1; stage <= 3; stage = stage + 1) begin : g_sum
            always @*
                if (!first) begin
                    assert (!diff_stage[stage] || same[stage]);
                    assert (!(update_stage[stage] || lse_stage[stage]) || same[stage]
                            || (nan_original[stage] && nan_mutant[stage]));
                    assert (!(update_stage[stage] && sum_nan) || (nan_original[stage] && nan_mutant[stage]));
                end
        end
    endgenerate
`endif

endmodule
