// Scalar schedule of the tile

module tile_schedule (
    input wire         clk,
    input wire         rst_n,
    input wire         bus_valid,
    input wire [2:0]   bus_op,
    input wire [6:0]   bus_tag,
    input wire [127:0] bus_data
);
    localparam [1:0] PASS_ONE = 2'd1;
    localparam [1:0] PASS_TWO = 2'd2;

    localparam [1:0] KIND_SCORE1 = 2'd0;
    localparam [1:0] KIND_SCORE2 = 2'd1;
    localparam [1:0] KIND_DP = 2'd2;
    localparam [1:0] KIND_DVAL = 2'd3;

    localparam [2:0] OP_K1 = 3'd4;
    localparam [2:0] OP_V2 = 3'd6;

    // Hold one tile number from any initial value
    reg [3:0] tile_id;

    always @(posedge clk)
        tile_id <= tile_id;

    // Start in reset, so that the tile's port register and the bus rules start together
    reg first = 1'b1;

    always @(posedge clk)
        first <= 1'b0;

    always @*
        if (first)
            assume (!rst_n);

    tile_schedule_bus u_bus (
        .clk       (clk),
        .rst_n     (rst_n),
        .tile_id   (tile_id),
        .bus_valid (bus_valid),
        .bus_op    (bus_op),
        .bus_tag   (bus_tag)
    );

    attn_tile u_tile (
        .clk       (clk),
        .rst_n     (rst_n),
        .tile_id   (tile_id),
        .bus_valid (bus_valid),
        .bus_op    (bus_op),
        .bus_tag   (bus_tag),
        .bus_data  (bus_data),
        .res_valid (),
        .res_data  (),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  ()
    );

`ifndef FAULT
    // Relate the state of the bus rules, the tile's pipelines and the check, so that the
    // proof closes by induction. A dot product at position p started p cycles ago, and a
    // marker at stage s reaches the check in 24 - s cycles.

    // Tile and check state
    wire        running = u_bus.reset_seen & u_bus.running;
    wire        settled = u_bus.reset_seen & u_bus.port_reset_n;
    wire [39:1] start_pipe = u_tile.u_dot.start_pipe;
    wire [39:0] starts = {start_pipe, u_tile.dot_start};
    wire [47:0] marker_pipe = u_tile.u_dot.marker_pipe;
    wire [1:0]  checked_phase = u_tile.u_scalar.u_schedule.phase;
    wire [7:0]  checked_since_end1 = u_tile.u_scalar.u_schedule.since_end1;
    wire [7:0]  checked_since_begin1 = u_tile.u_scalar.u_schedule.since_begin1;
    wire [7:0]  checked_since_dot = u_tile.u_scalar.u_schedule.since_dot;
    wire [7:0]  checked_since_score = u_tile.u_scalar.u_schedule.since_score;
    wire        checked_started = u_tile.u_scalar.u_schedule.started;
    wire        checked_scored_two = u_tile.u_scalar.u_schedule.scored_two;

    // Keep the kind of every dot product in flight beside the unit's start pipeline
    reg [78:1] kind_pipe;

    always @(posedge clk)
        kind_pipe <= {kind_pipe[76:1], u_tile.start_kind};

    reg [1:0] kind [0:39];
    reg       scored [0:39];
    integer   position;

    always @* begin
        kind[0] = u_tile.start_kind;
        for (position = 1; position <= 39; position = position + 1)
            kind[position] = kind_pipe[2*position -: 2];
        for (position = 0; position <= 39; position = position + 1)
            scored[position] = starts[position] & (kind[position] != KIND_DVAL);
    end

    // Markers by stage, and the phase that the check reaches after the markers from a stage on
    reg       begin_at [0:24];
    reg       end_at [0:24];
    reg [1:0] phase_from [0:25];
    integer   stage;

    always @* begin
        begin_at[0] = u_tile.u_dot.marker_in[0];
        end_at[0] = u_tile.u_dot.marker_in[1];
        for (stage = 1; stage <= 24; stage = stage + 1) begin
            begin_at[stage] = marker_pipe[2*stage-2];
            end_at[stage] = marker_pipe[2*stage-1];
        end
        phase_from[25] = checked_phase;
        for (stage = 24; stage >= 0; stage = stage - 1)
            phase_from[stage] = begin_at[stage] ? PASS_ONE : (end_at[stage] ? PASS_TWO : phase_from[stage+1]);
    end

    // Queue of kinds, oldest first
    reg [1:0] in_flight;
    reg       tags_match;

    always @* begin
        in_flight = 2'd0;
        tags_match = 1'b1;
        for (position = 39; position >= 1; position = position - 1)
            if (start_pipe[position]) begin
                if (u_tile.u_dot.tag_queue[u_tile.u_dot.tag_read + in_flight] != kind[position])
                    tags_match = 1'b0;
                in_flight = in_flight + 2'd1;
            end
    end

    // Dot products: spacing, and where the bus state puts the recent ones. The kind of a
    // group's start is the low two bits of its opcode.
    wire [4:0] group_position = {u_bus.group_next, 1'b0} + {3'd0, u_bus.since_key} - 5'd3;
    wire       last_group = !u_bus.in_group && u_bus.since_key != 2'd3
                            && u_bus.last_op >= OP_K1 && u_bus.last_op <= OP_V2;
    wire [4:0] last_group_position = 5'd13 + {3'd0, u_bus.since_key};
    wire       o_last_word = u_tile.load_o_word && u_tile.word_index == 3'd7;
    reg        spaced;
    reg        groups_hold;
    reg        d_hold;
    reg        row_hold;
    integer    later;

    always @* begin
        spaced = 1'b1;
        for (position = 0; position < 39; position = position + 1)
            for (later = position + 1; later <= 39 && later < position + 16; later = later + 1)
                if (starts[position] && starts[later])
                    spaced = 1'b0;
    end

    always @* begin
        groups_hold = 1'b1;
        for (position = 0; position <= 15; position = position + 1)
            if (scored[position]
                && !(u_bus.in_group && position == group_position && kind[position] == u_bus.group_op[1:0])
                && !(last_group && position == last_group_position && kind[position] == u_bus.last_op[1:0]))
                groups_hold = 1'b0;
        if (u_bus.in_group && !(starts[group_position] && kind[group_position] == u_bus.group_op[1:0]))
            groups_hold = 1'b0;
        if (last_group && !(starts[last_group_position] && kind[last_group_position] == u_bus.last_op[1:0]))
            groups_hold = 1'b0;
    end

    always @* begin
        d_hold = 1'b1;
        for (position = 1; position <= 28; position = position + 1)
            if (u_bus.since_row_end == position + 2 && !(starts[position] && kind[position] == KIND_DVAL))
                d_hold = 1'b0;
            else if (starts[position] && kind[position] == KIND_DVAL
                     && u_bus.since_row_end != position + 2 && u_bus.since_row_end + 22 > position)
                d_hold = 1'b0;
        if (u_tile.d_start_q != (u_bus.since_row_end == 5'd2))
            d_hold = 1'b0;
        if (o_last_word != (u_bus.since_row_end == 5'd1))
            d_hold = 1'b0;
    end

    always @* begin
        row_hold = 1'b1;
        for (position = 0; position <= 37; position = position + 1)
            if (scored[position]) begin
                if (u_bus.row_fresh && u_bus.row_next != 5'd0 && position < 14 + u_bus.row_next)
                    row_hold = 1'b0;
                if (u_bus.row_ready)
                    row_hold = 1'b0;
            end
    end

    // Row words keep clear of the groups
    wire [5:0] group_row_gap = 6'd16 + {u_bus.group_next, 1'b0} + {4'd0, u_bus.since_key};
    wire       rows_hold = (!u_bus.in_group || u_bus.since_row_end == 5'd31
                            || {1'b0, u_bus.since_row_end} >= group_row_gap)
                        && (!last_group || u_bus.since_row_end == 5'd31
                            || (u_bus.since_key == 2'd2 && u_bus.since_row_end == 5'd1))
                        && (u_bus.since_row_end > 5'd24 || u_bus.row_next < u_bus.since_row_end);

    // Passes: what each dot product in flight and each marker in flight will meet at the check
    reg score1_hold;
    reg pass_two_hold;
    reg end1_hold;
    reg begin1_hold;
    reg markers_hold;
    reg spacing_hold;

    always @* begin
        score1_hold = 1'b1;
        pass_two_hold = 1'b1;
        for (position = 0; position <= 39; position = position + 1) begin
            if (starts[position] && kind[position] == KIND_SCORE1) begin
                for (stage = 0; stage <= 24; stage = stage + 1)
                    if (stage >= position - 15 && stage <= position && (begin_at[stage] || end_at[stage]))
                        score1_hold = 1'b0;
                if (position < 24 && phase_from[position+1] != PASS_ONE)
                    score1_hold = 1'b0;
                if (position >= 24 && checked_phase != PASS_ONE)
                    score1_hold = 1'b0;
            end
            if (scored[position] && kind[position] != KIND_SCORE1) begin
                for (stage = 0; stage <= 24; stage = stage + 1)
                    if (stage >= position - 38 && (begin_at[stage] || end_at[stage]))
                        pass_two_hold = 1'b0;
                if (checked_phase != PASS_TWO || {1'b0, checked_since_end1} < position + 40)
                    pass_two_hold = 1'b0;
            end
        end
    end

    always @* begin
        end1_hold = 1'b1;
        begin1_hold = 1'b1;
        markers_hold = 1'b1;
        for (stage = 0; stage <= 24; stage = stage + 1) begin
            if (begin_at[stage] && end_at[stage])
                markers_hold = 1'b0;
            if (end_at[stage] && (phase_from[stage+1] != PASS_ONE || starts[stage+15]))
                end1_hold = 1'b0;
            if (begin_at[stage] && checked_since_score < stage)
                begin1_hold = 1'b0;
            for (position = 1; position <= 39; position = position + 1)
                if (begin_at[stage] && position > stage && position <= stage + 38 && scored[position])
                    begin1_hold = 1'b0;
            if (u_bus.phase == PASS_TWO && (begin_at[stage] || end_at[stage])
                && !(end_at[stage] && stage + 1 == u_bus.since_end1) && stage < u_bus.since_end1 + 16)
                markers_hold = 1'b0;
        end
    end

    always @* begin
        spacing_hold = 1'b1;
        for (position = 24; position <= 39; position = position + 1)
            if (start_pipe[position] && checked_since_dot < position - 23)
                spacing_hold = 1'b0;
    end

    // Waits after END1 and the order of DP after SCORE2
    reg score1_wait_hold;
    reg end1_place_hold;
    reg dp_hold;
    reg score2_ahead;

    // Hold the check's count since END1 for every SCORE1 in flight. A row and the D wait come
    // between END1 and the next K1 w0 on the bus, which is 41 cycles at the least, so a SCORE1
    // at position p meets a count of 17 + p or more and no END1 reaches the check before it.
    always @* begin
        score1_wait_hold = 1'b1;
        for (position = 0; position <= 39; position = position + 1)
            if (starts[position] && kind[position] == KIND_SCORE1) begin
                if (checked_since_end1 < position + 17)
                    score1_wait_hold = 1'b0;
                for (stage = 0; stage <= 24; stage = stage + 1)
                    if (end_at[stage] && stage + 15 >= position)
                        score1_wait_hold = 1'b0;
            end
    end

    // Hold the check's count since BEGIN1 for every SCORE1 in flight. K1 w0 comes at least one
    // cycle after BEGIN1 on the bus, so the SCORE1 reaches the check at least 16 cycles after
    // its BEGIN1. A BEGIN1 in flight that reaches the check before the score is at least one
    // stage ahead of it, and one that comes later belongs to the next block.
    reg first_wait_hold;
    reg begin_ahead;

    always @* begin
        first_wait_hold = 1'b1;
        for (position = 0; position <= 39; position = position + 1)
            if (starts[position] && kind[position] == KIND_SCORE1) begin
                begin_ahead = 1'b0;
                for (stage = 0; stage <= 24; stage = stage + 1)
                    if (begin_at[stage] && stage + 15 > position) begin
                        begin_ahead = 1'b1;
                        if (stage < position + 1)
                            first_wait_hold = 1'b0;
                    end
                if (!begin_ahead && {1'b0, checked_since_begin1} + 9'd23 < position)
                    first_wait_hold = 1'b0;
            end
    end

    // Keep the last SCORE1 exactly one cycle ahead of each END1 in flight. END1 takes the
    // word slot after the last K1 w7, so that group's score is 16 positions ahead of it.
    reg end1_score_hold;

    always @* begin
        end1_score_hold = 1'b1;
        for (stage = 0; stage <= 23; stage = stage + 1)
            if (end_at[stage] && !(starts[stage+16] && kind[stage+16] == KIND_SCORE1))
                end1_score_hold = 1'b0;
        if (end_at[24] && checked_since_score != 8'd1)
            end1_score_hold = 1'b0;
    end

    // Tie each END1 in flight to the bus count
    always @* begin
        end1_place_hold = 1'b1;
        for (stage = 0; stage <= 24; stage = stage + 1)
            if (end_at[stage] && u_bus.since_end1 != stage + 1)
                end1_place_hold = 1'b0;
    end

    // Keep a SCORE2 ahead of every DP in flight and of the next V2 group, or at the check already
    always @* begin
        dp_hold = 1'b1;
        score2_ahead = checked_scored_two;
        for (position = 39; position >= 0; position = position - 1) begin
            if (starts[position] && kind[position] == KIND_DP && !score2_ahead)
                dp_hold = 1'b0;
            if (starts[position] && kind[position] == KIND_SCORE2)
                score2_ahead = 1'b1;
        end
        if (u_bus.expect_v2 && !score2_ahead)
            dp_hold = 1'b0;
    end

    // Bound the bus count since END1 by the row that follows it
    wire [6:0] row_end_wait = {2'b00, u_bus.since_row_end} + 7'd23;

    always @* begin
        if (!first) begin
            assert (u_tile.tile_id_q == tile_id);
            assert (u_tile.reset_n_q == u_bus.port_reset_n);
        end
        if (settled)
            assert (checked_started);
        if (checked_started)
            assert (u_bus.reset_seen);
        if (settled) begin
            assert (u_tile.u_dot.tag_write - u_tile.u_dot.tag_read == in_flight);
            assert (tags_match);
        end
        if (running) begin
            assert (spaced);
            assert (groups_hold);
            assert (d_hold);
            assert (row_hold);
            assert (rows_hold);
            assert (score1_hold);
            assert (first_wait_hold);
            assert (end1_score_hold);
            assert (pass_two_hold);
            assert (end1_hold);
            assert (begin1_hold);
            assert (markers_hold);
            assert (spacing_hold);
            assert (phase_from[0] == u_bus.phase);
            if (u_bus.expect_v2 || (u_bus.in_group && u_bus.group_op != OP_K1))
                assert (u_bus.phase == PASS_TWO && u_bus.since_end1 > 7'd64);
            if (u_bus.in_group && u_bus.group_op == OP_K1)
                assert (u_bus.phase == PASS_ONE);
            if (u_bus.since_end1 >= 7'd26)
                assert ({1'b0, checked_since_end1} + 9'd25 >= {2'b00, u_bus.since_end1});
            assert (score1_wait_hold);
            assert (end1_place_hold);
            assert (dp_hold);
            if (u_bus.phase == PASS_TWO && u_bus.row_fresh && !u_bus.row_ready)
                assert (u_bus.since_end1 >= {2'b00, u_bus.row_next});
            if (u_bus.phase != PASS_TWO || u_bus.row_ready)
                assert (u_bus.since_end1 >= row_end_wait);
        end
    end
`endif

endmodule
