// Schedule of the scalar unit's inputs

// The rules hold at the ports of attn_scalar in the tile. With CHECK = 1 they
// are asserted, so that a proof on the tile shows that the bus rules give them.
// With CHECK = 0 they are assumed, so that a proof on the scalar unit alone
// keeps to them.
module scalar_schedule #(
    parameter integer CHECK = 0,
    parameter integer GROUP = 16,
    parameter integer LSE_WAIT = 64,
    parameter integer BEGIN_WAIT = 24,
    parameter integer SCORE1_WAIT = 48,
    parameter integer FIRST_WAIT = 16,
    parameter integer ORDERED = 1
) (
    input wire       clk,
    input wire       rst_n,
    input wire       begin1,
    input wire       end1,
    input wire       dot_valid,
    input wire [1:0] dot_kind
);
    localparam [1:0] KIND_SCORE1 = 2'd0;
    localparam [1:0] KIND_SCORE2 = 2'd1;
    localparam [1:0] KIND_DP = 2'd2;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PASS_ONE = 2'd1;
    localparam [1:0] PASS_TWO = 2'd2;

    // Phase of the block, and cycles since the last events
    reg [1:0] phase = IDLE;
    reg [7:0] since_begin1 = 8'hFF;
    reg [7:0] since_end1 = 8'hFF;
    reg [7:0] since_dot = 8'hFF;
    reg [7:0] since_score = 8'hFF;
    reg       started = 1'b0;
    reg       scored_two = 1'b0;

    wire score1 = dot_valid & (dot_kind == KIND_SCORE1);
    wire pass_two_word = dot_valid & ((dot_kind == KIND_SCORE2) | (dot_kind == KIND_DP));
    wire scored = score1 | pass_two_word;
    wire score2 = dot_valid & (dot_kind == KIND_SCORE2);
    wire dp = dot_valid & (dot_kind == KIND_DP);

    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= IDLE;
            since_begin1 <= 8'hFF;
            since_end1 <= 8'hFF;
            since_dot <= 8'hFF;
            since_score <= 8'hFF;
            started <= 1'b1;
            scored_two <= 1'b0;
        end else begin
            if (begin1)
                phase <= PASS_ONE;
            else if (end1)
                phase <= PASS_TWO;
            since_begin1 <= begin1 ? 8'd1 : (since_begin1 == 8'hFF ? 8'hFF : since_begin1 + 8'd1);
            since_end1 <= end1 ? 8'd1 : (since_end1 == 8'hFF ? 8'hFF : since_end1 + 8'd1);
            since_dot <= dot_valid ? 8'd1 : (since_dot == 8'hFF ? 8'hFF : since_dot + 8'd1);
            since_score <= scored ? 8'd1 : (since_score == 8'hFF ? 8'hFF : since_score + 8'd1);
            if (begin1 | end1)
                scored_two <= 1'b0;
            else if (score2)
                scored_two <= 1'b1;
        end
    end

    // Rules, from the first reset on
    wire rule_markers = !(begin1 & end1) && !(end1 & dot_valid) && !(begin1 & scored);
    wire rule_score1 = !score1 || (phase == PASS_ONE && !begin1 && !end1);
    wire rule_end1 = !end1 || (phase == PASS_ONE && since_score == 8'd1);
    wire rule_pass_two = !pass_two_word || (phase == PASS_TWO && since_end1 >= 8'(LSE_WAIT));
    wire rule_spacing = !dot_valid || since_dot >= 8'(GROUP);
    wire rule_begin1 = !begin1 || since_score >= 8'(BEGIN_WAIT);

    // A SCORE1 result waits until the logarithm of the last END1 has read m and
    // released the exponential's multiplier, and keeps clear of its block's BEGIN1.
    // A DP result reads P of its key's SCORE2, and ORDERED = 0 drops that rule for
    // a fault run.
    wire rule_score1_wait = !score1 || since_end1 >= 8'(SCORE1_WAIT);
    wire rule_first = !score1 || since_begin1 >= 8'(FIRST_WAIT);
    wire rule_dp = !dp || scored_two || (ORDERED == 0);

    generate
        if (CHECK) begin : g_assert
            always @*
                if (started && rst_n) begin
                    assert (rule_markers);
                    assert (rule_score1);
                    assert (rule_end1);
                    assert (rule_pass_two);
                    assert (rule_spacing);
                    assert (rule_begin1);
                    assert (rule_score1_wait);
                    assert (rule_first);
                    assert (rule_dp);
                end
        end else begin : g_assume
            always @*
                if (started && rst_n) begin
                    assume (rule_markers);
                    assume (rule_score1);
                    assume (rule_end1);
                    assume (rule_pass_two);
                    assume (rule_spacing);
                    assume (rule_begin1);
                    assume (rule_score1_wait);
                    assume (rule_first);
                    assume (rule_dp);
                end
        end
    endgenerate

endmodule
