// BF16 dot-product unit

module attn_dot (
    clk,
    rst_n,
    scan_en,
    start,
    start_tag,
    a_elements,
    b_elements,
    marker_in,
    result_valid,
    result_tag,
    result,
    marker_out
);

    `include "attn_config.vh"

    input  wire                  clk;
    input  wire                  rst_n;
    input  wire                  scan_en;
    input  wire                  start;
    input  wire [1:0]            start_tag;
    input  wire [16*LANES-1:0]   a_elements;
    input  wire [16*LANES-1:0]   b_elements;
    input  wire [1:0]            marker_in;
    output wire                  result_valid;
    output wire [1:0]            result_tag;
    output wire [31:0]           result;
    output wire [1:0]            marker_out;

    // Schedule, in cycles after start (the result follows 39 cycles after start at four lanes)
    localparam integer DOT_CYCLES = 64 / LANES;
    localparam integer LANE_SUMS = 16 / LANES;
    localparam integer REDUCE_LAT = FADD_LAT;
    localparam integer FIRST_WRITE = DOT_CYCLES + 1;
    localparam integer LEVEL1_START = FIRST_WRITE + 8 / LANES;
    localparam integer LEVEL2_START = LEVEL1_START + 8;
    localparam integer LEVEL3_START = LEVEL1_START + 10 + REDUCE_LAT;
    localparam integer FINAL_SLOT = LEVEL1_START + 11 + 2 * REDUCE_LAT;
    localparam integer LATENCY = FINAL_SLOT + REDUCE_LAT;
    localparam integer MARKER_DELAY = LATENCY - DOT_CYCLES + 1;

    // Reduction adders and the levels of the fold tree that each one takes.
    // One dot product's slots on an adder must fit in one dot period, or a product that starts
    // after a short gap would collide with its predecessor. Four lanes therefore need a second
    // adder for level three and the final sum, and eight lanes a third. The level-two pairs
    // assume a reduction latency of four cycles or less.
    localparam integer REDUCERS = (LANES == 8) ? 3 : ((LANES == 4) ? 2 : 1);
    localparam integer LEVEL2_ADDER = (LANES == 8) ? 1 : 0;
    localparam integer LEVEL3_ADDER = REDUCERS - 1;
    localparam integer LEVEL1_DELAY = 8 - REDUCE_LAT;
    localparam integer LEVEL1_PAIR_DELAY = 4 - REDUCE_LAT;

    // Start pipeline, which times every step of a dot product
    reg [LATENCY:1] start_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            start_pipe <= {LATENCY{1'b0}};
        end else begin
            start_pipe <= {start_pipe[LATENCY-1:1], start};
        end
    end

    // Lanes: exact products and one accumulating adder each
    wire [32*LANES-1:0] lane_sums;
    wire                first_round = |start_pipe[LANE_SUMS:1];

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [31:0] product;
            reg  [23:0] product_stage;
            wire [31:0] lane_sum;

            attn_bf16_mul u_mul (
                .a (a_elements[16*lane +: 16]),
                .b (b_elements[16*lane +: 16]),
                .p (product)
            );

            // Register only the upper 24 bits, because the low 8 bits of an exact product are always zero
            always @(posedge clk) begin
                product_stage <= product[31:8];
            end

            // Start each partial sum from -0, which adds exactly to any product
            attn_fp_add #(.STAGES(LANE_SUMS)) u_add (
                .clk (clk),
                .a   ({product_stage, 8'd0}),
                .b   (first_round ? 32'h80000000 : lane_sum),
                .sum (lane_sum)
            );

            assign lane_sums[32*lane +: 32] = lane_sum;
        end
    endgenerate

    // Partial-sum bank: row r holds sums r*LANES to r*LANES+LANES-1
    wire [511:0] bank;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < LANE_SUMS; row = row + 1) begin : g_bank
            wire gated_clk;

            attn_clock_gate u_gate (
                .clk         (clk),
                .enable      (start_pipe[FIRST_WRITE + row]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            for (column = 0; column < LANES; column = column + 1) begin : g_entry
                // Sum 8 is read from its lane directly and needs no entry
                if (row * LANES + column == 8) begin : g_bypass
                    assign bank[32*8 +: 32] = 32'd0;
                end else begin : g_register
                    reg [31:0] entry;

                    always @(posedge gated_clk) begin
                        entry <= lane_sums[32*column +: 32];
                    end

                    assign bank[32*(row*LANES+column) +: 32] = entry;
                end
            end
        end
    endgenerate

    // Slots of the fold tree
    wire [7:0] level1_slot = start_pipe[LEVEL1_START+7:LEVEL1_START];
    wire       level2_slot = |start_pipe[LEVEL2_START+3:LEVEL2_START];
    wire       level3_slot = |start_pipe[LEVEL3_START+1:LEVEL3_START];
    wire       final_slot = start_pipe[FINAL_SLOT];

    // Select level-one operands: sums k and k+8 in slot k
    reg [31:0] level1_a;
    reg [31:0] level1_b;
    integer    pair;

    always @* begin
        level1_a = 32'd0;
        level1_b = 32'd0;
        for (pair = 0; pair < 8; pair = pair + 1) begin
            level1_a = level1_a | ({32{level1_slot[pair]}} & bank[32*pair +: 32]);
        end
        for (pair = 1; pair < 8; pair = pair + 1) begin
            level1_b = level1_b | ({32{level1_slot[pair]}} & bank[32*(pair+8) +: 32]);
        end

        // Take sum 8 straight from lane 0, since its bank row is written in this cycle
        level1_b = level1_b | ({32{level1_slot[0]}} & lane_sums[31:0]);
    end

    // Reduction adders with their output delay lines
    wire [32*REDUCERS-1:0] reduce_sums;
    wire [31:0]            level1_late;
    wire [31:0]            level1_pair;
    wire [31:0]            level2_late;
    wire [31:0]            level3_late;

    genvar adder;
    generate
        for (adder = 0; adder < REDUCERS; adder = adder + 1) begin : g_reduce
            localparam integer DEPTH = (adder == 0) ? LEVEL1_DELAY : ((adder == LEVEL2_ADDER) ? 2 : 1);

            wire [31:0] operand_a;
            wire [31:0] operand_b;
            wire [31:0] sum;
            reg  [31:0] delay [1:DEPTH];

            // Route the operands of the levels that this adder takes
            assign operand_a = ((adder == 0) ? level1_a : 32'd0)
                             | ((adder == LEVEL2_ADDER) ? ({32{level2_slot}} & level1_late) : 32'd0)
                             | ((adder == LEVEL3_ADDER) ? ({32{level3_slot}} & level2_late) : 32'd0)
                             | ((adder == LEVEL3_ADDER) ? ({32{final_slot}} & level3_late) : 32'd0);
            assign operand_b = ((adder == 0) ? level1_b : 32'd0)
                             | ((adder == LEVEL2_ADDER) ? ({32{level2_slot}} & level1_pair) : 32'd0)
                             | ((adder == LEVEL3_ADDER) ? ({32{level3_slot}} & reduce_sums[32*LEVEL2_ADDER +: 32]) : 32'd0)
                             | ((adder == LEVEL3_ADDER) ? ({32{final_slot}} & sum) : 32'd0);

            attn_fp_add #(.STAGES(REDUCE_LAT)) u_add (
                .clk (clk),
                .a   (operand_a),
                .b   (operand_b),
                .sum (sum)
            );

            integer tap;
            always @(posedge clk) begin
                delay[1] <= sum;
                for (tap = 2; tap <= DEPTH; tap = tap + 1) begin
                    delay[tap] <= delay[tap-1];
                end
            end

            assign reduce_sums[32*adder +: 32] = sum;

            if (adder == 0) begin : g_level1_tap
                assign level1_late = delay[LEVEL1_DELAY];
                if (LEVEL1_PAIR_DELAY == 0) begin : g_live
                    assign level1_pair = sum;
                end else begin : g_delayed
                    assign level1_pair = delay[LEVEL1_PAIR_DELAY];
                end
            end
            if (adder == LEVEL2_ADDER) begin : g_level2_tap
                assign level2_late = delay[2];
            end
            if (adder == LEVEL3_ADDER) begin : g_level3_tap
                assign level3_late = delay[1];
            end
        end
    endgenerate

    assign result_valid = start_pipe[LATENCY];
    assign result = reduce_sums[32*LEVEL3_ADDER +: 32];

    // Tags of the dot products in flight, in start order
    reg [1:0] tag_queue [0:3];
    reg [1:0] tag_write;
    reg [1:0] tag_read;

    always @(posedge clk) begin
        if (start) begin
            tag_queue[tag_write] <= start_tag;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tag_write <= 2'd0;
            tag_read <= 2'd0;
        end else begin
            if (start) begin
                tag_write <= tag_write + 2'd1;
            end
            if (result_valid) begin
                tag_read <= tag_read + 2'd1;
            end
        end
    end

    assign result_tag = tag_queue[tag_read];

    // Delay markers so that they keep their order against the results
    reg [2*MARKER_DELAY-1:0] marker_pipe;

    always @(posedge clk) begin
        if (!rst_n) begin
            marker_pipe <= {2*MARKER_DELAY{1'b0}};
        end else begin
            marker_pipe <= {marker_pipe[2*MARKER_DELAY-3:0], marker_in};
        end
    end

    assign marker_out = marker_pipe[2*MARKER_DELAY-1 -: 2];

endmodule
