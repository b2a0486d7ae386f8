// Attention tile

module attn_tile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   tile_id,
    input  wire         bus_valid,
    input  wire [2:0]   bus_op,
    input  wire [6:0]   bus_tag,
    input  wire [127:0] bus_data,
    output wire         res_valid,
    output wire [31:0]  res_data,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    `include "attn_config.vh"

    localparam integer WORD_CYCLES = 8 / LANES;
    localparam integer DOT_CYCLES = 64 / LANES;

    // Bus opcodes
    localparam [2:0] OP_ROW_Q = 3'd1;
    localparam [2:0] OP_ROW_DO = 3'd2;
    localparam [2:0] OP_ROW_O = 3'd3;
    localparam [2:0] OP_K1 = 3'd4;
    localparam [2:0] OP_K2 = 3'd5;
    localparam [2:0] OP_V2 = 3'd6;
    localparam [2:0] OP_MARK = 3'd7;

    // Dot-product kinds
    localparam [1:0] KIND_SCORE1 = 2'd0;
    localparam [1:0] KIND_SCORE2 = 2'd1;
    localparam [1:0] KIND_DP = 2'd2;
    localparam [1:0] KIND_DVAL = 2'd3;

    // Port registers
    reg         reset_n_q;
    reg [3:0]   tile_id_q;
    reg         bus_valid_q;
    reg [2:0]   bus_op_q;
    reg [6:0]   bus_tag_q;

    always @(posedge clk) begin
        reset_n_q <= rst_n;
        tile_id_q <= tile_id;
        bus_op_q <= bus_op;
        bus_tag_q <= bus_tag;
    end

    always @(posedge clk) begin
        if (!reset_n_q) begin
            bus_valid_q <= 1'b0;
        end else begin
            bus_valid_q <= bus_valid;
        end
    end

    // Word register, loaded by valid words only
    wire         word_clk;
    reg [127:0]  word;

    attn_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (bus_valid),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        word <= bus_data;
    end

    // Decode the word in the word register
    wire [2:0] word_index = bus_tag_q[2:0];
    wire       own_row = (bus_tag_q[6:3] == tile_id_q);
    wire       load_q_word = bus_valid_q & (bus_op_q == OP_ROW_Q) & own_row;
    wire       load_do_word = bus_valid_q & (bus_op_q == OP_ROW_DO) & own_row;
    wire       load_o_word = bus_valid_q & (bus_op_q == OP_ROW_O) & own_row;
    wire       key_word = bus_valid_q & ((bus_op_q == OP_K1) | (bus_op_q == OP_K2) | (bus_op_q == OP_V2));
    wire       mark_word = bus_valid_q & (bus_op_q == OP_MARK);

    // Pick LANES elements of the word in each of its cycles
    wire [16*LANES-1:0] word_lanes;

    generate
        if (WORD_CYCLES > 1) begin : g_phase
            localparam integer PHASE_BITS = (WORD_CYCLES > 2) ? 2 : 1;

            reg  [PHASE_BITS-1:0] phase_q;
            wire [PHASE_BITS-1:0] phase = bus_valid_q ? {PHASE_BITS{1'b0}} : phase_q;

            always @(posedge clk) begin
                phase_q <= phase + 1'b1;
            end

            assign word_lanes = word[16*LANES*phase +: 16*LANES];
        end else begin : g_whole_word
            assign word_lanes = word;
        end
    endgenerate

    // Row loads: a whole word shifts in, one word a cycle at most
    reg d_start_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            d_start_q <= 1'b0;
        end else begin
            d_start_q <= load_o_word & (word_index == 3'd7);
        end
    end

    // Dot products: K groups with q, V groups with dO, and D with dO and O
    wire       key_start = key_word & (word_index == 3'd0);
    wire       dot_start = key_start | d_start_q;
    wire       start_use_do = d_start_q | (bus_op_q == OP_V2);
    wire [1:0] start_kind = d_start_q ? KIND_DVAL :
                            (bus_op_q == OP_K1) ? KIND_SCORE1 :
                            (bus_op_q == OP_K2) ? KIND_SCORE2 : KIND_DP;

    reg  [5:0] dot_count_q;
    reg        dot_active_q;
    reg        use_do_q;
    reg        use_o_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            dot_active_q <= 1'b0;
            dot_count_q <= 6'd0;
            use_do_q <= 1'b0;
            use_o_q <= 1'b0;
        end else if (dot_start) begin
            dot_active_q <= 1'b1;
            dot_count_q <= 6'd1;
            use_do_q <= start_use_do;
            use_o_q <= d_start_q;
        end else if (dot_active_q) begin
            dot_active_q <= (dot_count_q != DOT_CYCLES[5:0] - 6'd1);
            dot_count_q <= dot_count_q + 6'd1;
        end
    end

    wire dot_active = dot_start | dot_active_q;
    wire use_do = dot_start ? start_use_do : use_do_q;
    wire use_o = dot_start ? d_start_q : use_o_q;

    // Chain read in this cycle of a dot product
    localparam integer SELECT_BITS = (WORD_CYCLES > 2) ? 2 : 1;

    wire [5:0]             dot_cycle = dot_start ? 6'd0 : dot_count_q;
    wire [SELECT_BITS-1:0] row_select;

    generate
        if (WORD_CYCLES > 1) begin : g_select
            assign row_select = dot_cycle[SELECT_BITS-1:0];
        end else begin : g_one_chain
            assign row_select = 1'b0;
        end
    endgenerate

    // Row registers
    wire [16*LANES-1:0] q_head;
    wire [16*LANES-1:0] do_head;
    wire [16*LANES-1:0] o_head;

    attn_row_register u_q_row (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load_q_word),
        .rotate  (dot_active & ~use_do),
        .select  (row_select),
        .word    (word),
        .head    (q_head)
    );

    attn_row_register u_do_row (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load_do_word),
        .rotate  (dot_active & use_do),
        .select  (row_select),
        .word    (word),
        .head    (do_head)
    );

    attn_row_register u_o_row (
        .clk     (clk),
        .scan_en (scan_en),
        .load    (load_o_word),
        .rotate  (dot_active & use_o),
        .select  (row_select),
        .word    (word),
        .head    (o_head)
    );

    // Dot-product unit, which also keeps the pass markers in order with its results
    wire        dot_valid;
    wire [1:0]  dot_kind;
    wire [31:0] dot_value;
    wire [1:0]  markers;

    attn_dot u_dot (
        .clk          (clk),
        .rst_n        (reset_n_q),
        .scan_en      (scan_en),
        .start        (dot_start),
        .start_tag    (start_kind),
        .a_elements   (use_do ? do_head : q_head),
        .b_elements   (use_o ? o_head : word_lanes),
        .marker_in    ({mark_word & (word_index == 3'd1), mark_word & (word_index == 3'd0)}),
        .result_valid (dot_valid),
        .result_tag   (dot_kind),
        .result       (dot_value),
        .marker_out   (markers)
    );

    // Statistics, exponential, logarithm and gradient
    wire        scalar_valid;
    wire [31:0] scalar_data;

    attn_scalar u_scalar (
        .clk       (clk),
        .rst_n     (reset_n_q),
        .begin1    (markers[0]),
        .end1      (markers[1]),
        .dot_valid (dot_valid),
        .dot_kind  (dot_kind),
        .dot_value (dot_value),
        .res_valid (scalar_valid),
        .res_data  (scalar_data)
    );

    // Result port registers. At four lanes a key's result leaves 45 cycles after its V2 word 7
    // reaches the port (49 at two lanes, 43 at eight).
    reg        res_valid_q;
    reg [30:0] res_data_q;

    always @(posedge clk) begin
        if (!reset_n_q) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= scalar_valid;
        end
    end

    always @(posedge clk) begin
        res_data_q <= {scalar_data[31:16], scalar_data[14:0]};
    end

    assign res_valid = res_valid_q;

    // Tie the sign of P low rather than keep a constant flip-flop, because P is never negative
    assign res_data = {res_data_q[30:15], 1'b0, res_data_q[14:0]};

    // Scan chains are stitched after placement
    assign scan_out = 4'b0000;

endmodule
