// Tile bus rules

module tile_schedule_bus (
    input wire       clk,
    input wire       rst_n,
    input wire [3:0] tile_id,
    input wire       bus_valid,
    input wire [2:0] bus_op,
    input wire [6:0] bus_tag
);
    `include "attn_config.vh"

    localparam integer WORD_CYCLES = 8 / LANES;
    localparam integer D_WAIT = (8 + 64) / LANES;
    localparam integer LSE_GAP = 64;

    localparam [2:0] OP_ROW_Q = 3'd1;
    localparam [2:0] OP_ROW_O = 3'd3;
    localparam [2:0] OP_K1 = 3'd4;
    localparam [2:0] OP_K2 = 3'd5;
    localparam [2:0] OP_V2 = 3'd6;
    localparam [2:0] OP_MARK = 3'd7;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] PASS_ONE = 2'd1;
    localparam [1:0] PASS_TWO = 2'd2;

    // Follow the tile's port reset register
    reg port_reset_n = 1'b0;
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        port_reset_n <= rst_n;
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    wire running = rst_n & port_reset_n;

    // Decode the word on the bus
    wire [2:0] index = bus_tag[2:0];
    wire       key_word = bus_valid & ((bus_op == OP_K1) | (bus_op == OP_K2) | (bus_op == OP_V2));
    wire       group_start = key_word & (index == 3'd0);
    wire       row_word = bus_valid & (bus_op >= OP_ROW_Q) & (bus_op <= OP_ROW_O) & (bus_tag[6:3] == tile_id);
    wire [4:0] row_position = {bus_op[1:0] - 2'd1, index};
    wire       row_first = row_word & (row_position == 5'd0);
    wire       row_last = row_word & (row_position == 5'd23);
    wire       begin1 = bus_valid & (bus_op == OP_MARK) & (index == 3'd0);
    wire       end1 = bus_valid & (bus_op == OP_MARK) & (index == 3'd1);

    // State of the group, the row and the block
    reg [1:0] phase = IDLE;
    reg       in_group = 1'b0;
    reg [2:0] group_op = 3'd0;
    reg [2:0] group_next = 3'd0;
    reg [2:0] last_op = 3'd0;
    reg [1:0] since_key = 2'd3;
    reg [4:0] since_row_end = 5'd31;
    reg [6:0] since_end1 = 7'd127;
    reg       expect_v2 = 1'b0;
    reg [4:0] row_next = 5'd0;
    reg       row_fresh = 1'b0;
    reg       row_ready = 1'b1;

    always @(posedge clk) begin
        if (!running) begin
            phase <= IDLE;
            in_group <= 1'b0;
            last_op <= 3'd0;
            since_key <= 2'd3;
            since_row_end <= 5'd31;
            since_end1 <= 7'd127;
            expect_v2 <= 1'b0;
            row_next <= 5'd0;
            row_fresh <= 1'b0;
            row_ready <= 1'b1;
        end else begin
            since_key <= key_word ? 2'd1 : (since_key == 2'd3 ? 2'd3 : since_key + 2'd1);
            since_row_end <= row_last ? 5'd1 : (since_row_end == 5'd31 ? 5'd31 : since_row_end + 5'd1);
            since_end1 <= end1 ? 7'd1 : (since_end1 == 7'd127 ? 7'd127 : since_end1 + 7'd1);

            // Track the group in progress
            if (key_word) begin
                last_op <= bus_op;
                group_op <= bus_op;
                group_next <= index + 3'd1;
                in_group <= (index != 3'd7);
            end

            // Track the block
            if (begin1) begin
                phase <= PASS_ONE;
                expect_v2 <= 1'b0;
            end else if (end1) begin
                phase <= PASS_TWO;
            end
            if (group_start & (bus_op == OP_K2))
                expect_v2 <= 1'b1;
            else if (group_start & (bus_op == OP_V2))
                expect_v2 <= 1'b0;

            // Track the own row, and whether a whole row has come since the last K or V word
            if (row_word)
                row_next <= row_last ? 5'd0 : row_position + 5'd1;
            if (key_word) begin
                row_fresh <= 1'b0;
                row_ready <= 1'b0;
            end else begin
                if (row_first)
                    row_fresh <= 1'b1;
                if (row_last & row_fresh)
                    row_ready <= 1'b1;
            end
        end
    end

    // Words in a group: one word exactly every WORD_CYCLES cycles, nothing in between
    wire rule_group = !in_group
                   || (since_key < 2'(WORD_CYCLES) ? !bus_valid
                       : (key_word && bus_op == group_op && index == group_next));

    // A group starts with w0, one word slot or more after the last K or V word
    wire rule_group_start = !key_word || in_group || (index == 3'd0 && since_key >= 2'(WORD_CYCLES));

    // D runs before the next K or V word
    wire rule_d_wait = !group_start || since_row_end >= 5'(D_WAIT);

    // Row words in order q, dO, O and w0 to w7. An aborted row load starts again at q w0.
    wire rule_row = !row_word || row_position == row_next || row_first;

    // Passes: K1 between BEGIN1 and END1, END1 in the slot after a K1 group, K2 once the
    // LSE gap has passed, and each V2 group after its K2 group
    wire rule_k1 = !(group_start && bus_op == OP_K1) || phase == PASS_ONE;
    wire rule_end1 = !end1 || (phase == PASS_ONE && !in_group && last_op == OP_K1
                               && since_key == 2'(WORD_CYCLES));
    wire rule_k2 = !(group_start && bus_op == OP_K2)
                || (phase == PASS_TWO && !expect_v2 && since_end1 >= 7'(LSE_GAP));
    wire rule_v2 = !(group_start && bus_op == OP_V2) || (phase == PASS_TWO && expect_v2);

    // The next block's own row comes between the last K or V word and BEGIN1
`ifdef FAULT
    wire rule_begin1 = 1'b1;
`else
    wire rule_begin1 = !begin1 || row_ready;
`endif

    always @* begin
        if (reset_seen && rst_n && !port_reset_n)
            assume (!bus_valid);
        if (reset_seen && running) begin
            assume (rule_group);
            assume (rule_group_start);
            assume (rule_d_wait);
            assume (rule_row);
            assume (rule_k1);
            assume (rule_end1);
            assume (rule_k2);
            assume (rule_v2);
            assume (rule_begin1);
        end
    end

endmodule
