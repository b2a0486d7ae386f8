// Argument of the logarithm under the scalar schedule

module ln_sign_schedule (
    input wire        clk,
    input wire        rst_n,
    input wire        begin1,
    input wire        end1,
    input wire        dot_valid,
    input wire [1:0]  dot_kind,
    input wire [31:0] dot_value
);
    `include "ln_sign_classes.vh"

    // Keep to the schedule, or in the fault run let dot results follow each other closely
`ifdef FAULT
    localparam integer GROUP = 1;
`else
    localparam integer GROUP = 16;
`endif

    scalar_schedule #(
        .CHECK (0),
        .GROUP (GROUP)
    ) u_schedule (
        .clk       (clk),
        .rst_n     (rst_n),
        .begin1    (begin1),
        .end1      (end1),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind)
    );

    wire        res_valid;
    wire [31:0] res_data;

    attn_scalar u_scalar (
        .clk       (clk),
        .rst_n     (rst_n),
        .begin1    (begin1),
        .end1      (end1),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind),
        .dot_value (dot_value),
        .res_valid (res_valid),
        .res_data  (res_data)
    );

    wire        log_start = u_scalar.u_stats.log_start;
    wire [31:0] running_sum = u_scalar.u_stats.running_sum_q;

    // Check from the first reset on, as the schedule does
    always @*
        if (u_schedule.started & rst_n & log_start)
            assert (is_argument(running_sum));

    // Reach a logarithm of a sum of two updates
    always @*
        cover (u_schedule.started & rst_n & log_start & (running_sum[30:23] == 8'd128));

`ifndef FAULT
    // The rest states what holds between the updates, so that the proof closes
    // by induction. The sum is clean from BEGIN1 until a difference lands in it.
    reg clean = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            clean <= 1'b0;
        else if (begin1)
            clean <= 1'b1;
        else if (u_scalar.difference_update)
            clean <= 1'b0;

    // Name the pipeline
    localparam [1:0] IN_SCORE1 = 2'd0;
    localparam [1:0] IN_DP = 2'd2;
    localparam [1:0] OP_ARG1 = 2'd0;
    localparam [1:0] OP_DIFF = 2'd2;
    localparam [1:0] PASS_ONE = 2'd1;
    localparam [1:0] PASS_TWO = 2'd2;

    wire        started = u_schedule.started;
    wire [1:0]  phase = u_schedule.phase;
    wire [7:0]  since_dot = u_schedule.since_dot;
    wire [7:0]  since_score = u_schedule.since_score;
    wire [7:0]  since_end1 = u_schedule.since_end1;
    wire [7:0]  since_begin1 = u_schedule.since_begin1;
    localparam integer FIRST_WAIT = 16;
    wire [31:0] maximum = u_scalar.u_stats.maximum_q;
    wire [31:0] exp_hold = u_scalar.exp_hold;
    wire [15:1] arg1 = u_scalar.arg1_stage;
    wire [15:1] greater = u_scalar.greater_stage;
    wire [3:1]  update = u_scalar.update_stage;
    wire [15:1] diff = u_scalar.diff_stage;
    wire        score_in = u_scalar.in_valid & (u_scalar.in_kind == IN_SCORE1);
    wire        dp_in = u_scalar.in_valid & (u_scalar.in_kind == IN_DP);
    wire        arg1_waiting = u_scalar.op_valid & (u_scalar.op_code == OP_ARG1);
    wire        diff_waiting = u_scalar.op_valid & (u_scalar.op_code == OP_DIFF);
    wire        arg2_waiting = u_scalar.op_valid & (u_scalar.op_code == 2'd1);
    wire        score2_in = u_scalar.in_valid & (u_scalar.in_kind == 2'd1);
    wire        ln_busy = u_scalar.u_stats.u_ln.busy;
    wire        ln_done = u_scalar.u_stats.u_ln.finished;
    wire [4:0]  ln_step = u_scalar.u_stats.u_ln.step;

    // Operations in flight are as old as the schedule's counters say
    integer stage;

    always @*
        if (started) begin
            assert (!u_scalar.in_valid || since_dot == 8'd1);
            assert (!(score_in | dp_in) || since_score == 8'd1);
            assert (!(arg1_waiting | diff_waiting | arg2_waiting) || (since_score >= 8'd2 && since_score <= 8'd3));
            for (stage = 1; stage <= 15; stage = stage + 1)
                if (diff[stage])
                    assert (since_score <= 8'(stage + 3));
            for (stage = 1; stage <= 11; stage = stage + 1)
                if (u_scalar.arg2_stage[stage])
                    assert (since_score <= 8'(stage + 3));
            for (stage = 1; stage <= 15; stage = stage + 1) begin
                if (arg1[stage])
                    assert (since_dot <= 8'(stage + 3) && since_score <= 8'(stage + 3));
            end
            for (stage = 1; stage <= 3; stage = stage + 1) begin
                if (update[stage])
                    assert (since_dot <= 8'(stage + 18) && since_score <= 8'(stage + 18));
            end
            if (diff_waiting | dp_in | (|diff))
                assert (phase == PASS_TWO && since_end1 >= 8'd64);
            assert (since_dot != 8'd0 && since_score != 8'd0);
            assert (phase != 2'd3);
        end

    // Scores come at least 16 cycles apart, so their operations never overtake each other
    always @*
        if (started) begin
            assert ((arg1 & (arg1 - 15'd1)) == 15'd0);
            assert ((update & (update - 3'd1)) == 3'd0);
            for (stage = 1; stage <= 3; stage = stage + 1)
                if (update[stage])
                    assert ((arg1 >> (stage - 1)) == 15'd0);
            if (arg1_waiting)
                assert (arg1[14:1] == 14'd0);
            if (score_in)
                assert (arg1[13:1] == 13'd0 && !arg1_waiting);
        end

    // Pass one ends with END1, and its operations drain before the logarithm starts
    wire pass_one_busy = u_scalar.pass_one_busy;

    always @*
        if (started) begin
            if (phase == PASS_TWO & pass_one_busy)
                assert (since_end1 <= 8'd21);
            if (u_scalar.u_stats.end1_pending)
                assert (phase == PASS_TWO && since_end1 <= 8'd21 && clean);
            if (phase == PASS_ONE)
                assert (clean);
            assert (ln_busy ? (ln_step <= 5'd15) : (ln_step == 5'd0 || ln_step == 5'd16));
            assert (!ln_done || !ln_busy || ln_step == 5'd0);
            if (ln_busy & (phase == PASS_ONE))
                assert (since_begin1 < 8'(ln_step));
            if (ln_done & (phase == PASS_ONE))
                assert (!ln_busy && since_begin1 <= 8'd15);
            if (phase == PASS_TWO)
                assert (since_score <= since_end1 + 8'd1 || since_end1 == 8'hFF);
            if (score_in)
                assert (since_begin1 > 8'(FIRST_WAIT));
            if (phase != PASS_ONE)
                assert (!score_in);
            if (phase == 2'd0)
                assert (!pass_one_busy && !u_scalar.u_stats.end1_pending);
            if (phase == PASS_TWO) begin
                assert (!arg1_waiting || since_end1 <= 8'd2);
                for (stage = 1; stage <= 15; stage = stage + 1)
                    if (arg1[stage])
                        assert (since_end1 <= 8'(stage + 2));
                for (stage = 1; stage <= 3; stage = stage + 1)
                    if (update[stage])
                        assert (since_end1 <= 8'(stage + 17));
            end
            assert (since_score >= since_dot);
            if (ln_busy | ln_done)
                assert (!pass_one_busy);
            if ((|u_scalar.arg2_stage) | arg2_waiting | score2_in)
                assert (phase == PASS_TWO && since_end1 >= 8'd64);
        end

    // The exponential's result has sign 0, and the running maximum is never NaN
    always @*
        if (started) begin
            assert (u_scalar.u_exp.clocked);
            assert (!clean || !is_nan(maximum));
        end

    // A clean sum is +0 or large, and it is large once a score has set the maximum
    wire pending = arg1_waiting | (|arg1) | (|update);

    always @*
        if (started & clean) begin
            assert (is_argument(running_sum));
            if (maximum != 32'hFF800000)
                assert (is_large(running_sum) || pending);
        end

    // Every update in flight leaves the sum large
    always @*
        if (started & clean) begin
            for (stage = 1; stage <= 3; stage = stage + 1)
                if (update[stage])
                    assert (u_scalar.u_add.delayed[stage] != 3'd0);
            if (arg1[15] & greater[15])
                assert (u_scalar.u_mul.delayed[3][1]);
            for (stage = 12; stage <= 15; stage = stage + 1)
                if (arg1[stage])
                    assert (~exp_hold[31]);
            for (stage = 13; stage <= 15; stage = stage + 1)
                if (arg1[stage] & ~greater[stage])
                    assert (u_scalar.u_mul.delayed[stage-12][0] || is_nan(exp_hold));
            for (stage = 13; stage <= 15; stage = stage + 1)
                if (arg1[stage] & greater[stage])
                    assert (u_scalar.u_mul.delayed[stage-12][1]);
        end

    // A score below the maximum finds the sum large when it reaches the multiplier, or is NaN
    always @*
        if (started & clean) begin
            if (arg1[12] & ~greater[12])
                assert (is_large(running_sum) || is_nan(exp_hold));
            for (stage = 4; stage <= 11; stage = stage + 1)
                if (arg1[stage] & ~greater[stage])
                    assert (is_large(running_sum) || u_scalar.u_exp.nan_delayed[stage-3] || (|update) || ((arg1 >> stage) != 15'd0));
            for (stage = 1; stage <= 3; stage = stage + 1)
                if (arg1[stage] & ~greater[stage])
                    assert (is_large(running_sum) || u_scalar.u_add.delayed[stage][2] || (|update) || ((arg1 >> stage) != 15'd0));
            if (arg1_waiting & ~u_scalar.op_greater)
                assert (is_large(running_sum) || is_nan(u_scalar.op_a) || is_nan(u_scalar.op_b) || (|update) || (|arg1));
        end
`endif

endmodule
