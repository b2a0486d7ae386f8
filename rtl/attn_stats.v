// Row statistics

module attn_stats (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        begin1,
    input  wire        end1,
    input  wire        score_valid,
    input  wire [31:0] score,
    input  wire        pass_one_busy,
    input  wire        sum_update,
    input  wire        difference_update,
    input  wire        lse_update,
    input  wire [31:0] sum,
    output wire        greater,
    output wire        score_is_neg_inf,
    output wire [31:0] maximum,
    output wire [31:0] running_sum,
    output wire        log_valid,
    output wire [31:0] log_value,
    output wire [31:0] lse,
    output wire        lse_is_neg_inf,
    output wire        lend,
    output wire [28:0] lend_a,
    output wire [23:0] lend_b,
    input  wire [47:0] lend_product
);

    localparam [31:0] NEG_INF = 32'hFF800000;

    reg [31:0] maximum_q;
    reg [31:0] running_sum_q;

    // Compare the score with the running maximum, false for a NaN and equal zeros
    wire [30:0] score_magnitude = score[30:0];
    wire [30:0] max_magnitude = maximum_q[30:0];
    wire        score_nan = (score[30:23] == 8'hFF) & (score[22:0] != 23'd0);
    wire        max_nan = (maximum_q[30:23] == 8'hFF) & (maximum_q[22:0] != 23'd0);
    wire        both_zero = (score_magnitude == 31'd0) & (max_magnitude == 31'd0);

    reg order;

    always @* begin
        case ({score[31], maximum_q[31]})
            2'b00: order = score_magnitude > max_magnitude;
            2'b01: order = ~both_zero;
            2'b10: order = 1'b0;
            default: order = score_magnitude < max_magnitude;
        endcase
    end

    assign greater = order & ~score_nan & ~max_nan;
    assign score_is_neg_inf = (score == NEG_INF);

    // Running maximum and sum, which begin1 sets to minus infinity and zero
    always @(posedge clk) begin
        if (begin1) begin
            maximum_q <= NEG_INF;
        end else if (score_valid & greater) begin
            maximum_q <= score;
        end
    end

    // In pass two the same register holds dP - D, so that the multiplier reads either from one flop
    always @(posedge clk) begin
        if (begin1) begin
            running_sum_q <= 32'd0;
        end else if (sum_update | difference_update) begin
            running_sum_q <= sum;
        end
    end

    assign maximum = maximum_q;
    assign running_sum = running_sum_q;

    // Start the logarithm once the last update of pass one has landed
    reg  end1_pending;
    wire log_start = end1_pending & ~pass_one_busy;

    always @(posedge clk) begin
        if (!rst_n) begin
            end1_pending <= 1'b0;
        end else if (end1) begin
            end1_pending <= 1'b1;
        end else if (log_start) begin
            end1_pending <= 1'b0;
        end
    end

    attn_ln u_ln (
        .clk         (clk),
        .rst_n       (rst_n),
        .start       (log_start),
        .x           (running_sum_q),
        .done        (log_valid),
        .y           (log_value),
        .mul_select  (lend),
        .mul_a       (lend_a),
        .mul_b       (lend_b),
        .mul_product (lend_product)
    );

    // LSE register
    reg [31:0] lse_q;
    reg        lse_is_neg_inf_q;

    always @(posedge clk) begin
        if (lse_update) begin
            lse_q <= sum;
            lse_is_neg_inf_q <= (sum == NEG_INF);
        end
    end

    assign lse = lse_q;
    assign lse_is_neg_inf = lse_is_neg_inf_q;

endmodule
