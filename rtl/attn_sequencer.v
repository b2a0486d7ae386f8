// Block sequencer

module attn_sequencer (
    input  wire        clk,
    input  wire        reset_n,

    // APB side, crossed here
    input  wire        start_request,
    input  wire        done_ack,
    output reg         start_ack,
    output reg         core_ready,
    output reg         busy,
    output reg         done_flag,
    output reg         load_error,
    output reg  [31:0] cycle_count,

    // Load path
    output reg         block_start,
    input  wire        load_beat,
    input  wire        frame_error,
    input  wire        rows_loaded,
    input  wire        k_stored,
    input  wire        v_stored,

    // SRAM reads, one cycle ahead of the pin registers
    output reg  [7:0]  read_enable,
    output wire [7:0]  read_address,

    // Tile bus words, in step with the read data at the hub
    output reg         word_valid,
    output reg  [2:0]  word_op,
    output reg  [6:0]  word_tag,

    // Output buffer credits
    output wire        key_issue,
    input  wire        credit_available,
    input  wire        block_sent
);

    `include "attn_config.vh"

    localparam integer WORD_CYCLES = 8 / LANES;
    localparam [6:0] LSE_GAP = 7'd64;

    localparam [2:0] PHASE_IDLE  = 3'd0;
    localparam [2:0] PHASE_ROWS  = 3'd1;
    localparam [2:0] PHASE_KLOAD = 3'd2;
    localparam [2:0] PHASE_PASS1 = 3'd3;
    localparam [2:0] PHASE_GAP   = 3'd4;
    localparam [2:0] PHASE_PASS2 = 3'd5;
    localparam [2:0] PHASE_DRAIN = 3'd6;
    localparam [2:0] PHASE_DONE  = 3'd7;

    localparam [2:0] OP_K1   = 3'd4;
    localparam [2:0] OP_K2   = 3'd5;
    localparam [2:0] OP_V2   = 3'd6;
    localparam [2:0] OP_MARK = 3'd7;

    localparam [6:0] TAG_BEGIN1 = 7'd0;
    localparam [6:0] TAG_END1   = 7'd1;

    reg  [2:0] phase;
    reg  [6:0] key;
    reg  [2:0] word;
    reg        value_group;
    reg  [1:0] word_timer;
    reg        begin_sent;
    reg        keys_done;
    reg        abort_pending;
    reg  [6:0] gap_count;
    reg        counting;

    reg        issue;
    reg        issue_read;
    reg  [2:0] issue_op;
    reg  [6:0] issue_tag;
    reg        stage_valid;
    reg  [2:0] stage_op;
    reg  [6:0] stage_tag;

    wire       start_request_sync;
    wire       done_ack_sync;

    // Synchronize the APB side
    attn_sync u_sync_start (
        .clk (clk),
        .d   (start_request),
        .q   (start_request_sync)
    );

    attn_sync u_sync_done_ack (
        .clk (clk),
        .d   (done_ack),
        .q   (done_ack_sync)
    );

    wire slot_open = (word_timer == 2'd0);
    wire new_key = (word == 3'd0) && !value_group;
    wire gap_done = (gap_count >= LSE_GAP);
    wire pass_two_open = (phase == PHASE_PASS2) || ((phase == PHASE_GAP) && gap_done && v_stored);
    wire can_start = core_ready && start_request_sync && !start_ack && !done_flag && !done_ack_sync;
    wire last_word = (word == 3'd7);

    // Choose the word of this slot
    always @* begin
        issue = 1'b0;
        issue_read = 1'b0;
        issue_op = OP_MARK;
        issue_tag = {4'd0, word};
        if (slot_open) begin
            case (phase)
                PHASE_KLOAD: begin
                    if (!begin_sent) begin
                        issue = 1'b1;
                        issue_tag = TAG_BEGIN1;
                    end
                end
                PHASE_PASS1: begin
                    if (abort_pending && (word == 3'd0)) begin
                        issue = 1'b0;
                    end else if (!keys_done) begin
                        issue = 1'b1;
                        issue_read = 1'b1;
                        issue_op = OP_K1;
                    end else begin
                        issue = 1'b1;
                        issue_tag = TAG_END1;
                    end
                end
                PHASE_GAP,
                PHASE_PASS2: begin
                    if (pass_two_open && (!new_key || credit_available)) begin
                        issue = 1'b1;
                        issue_read = 1'b1;
                        issue_op = value_group ? OP_V2 : OP_K2;
                    end
                end
                default: begin
                    issue = 1'b0;
                end
            endcase
        end
    end

    // Read word w of a key from macro w mod 4 at address 2j + w div 4
    always @* begin
        read_enable = 8'd0;
        if (issue_read) begin
            read_enable[{value_group, word[1:0]}] = 1'b1;
        end
    end

    assign read_address = {key, word[2]};
    assign key_issue = issue && (issue_op == OP_K2) && (word == 3'd0);

    // Step through the phases
    always @(posedge clk) begin
        if (!reset_n) begin
            phase <= PHASE_IDLE;
            start_ack <= 1'b0;
            core_ready <= 1'b0;
            busy <= 1'b0;
            done_flag <= 1'b0;
            load_error <= 1'b0;
            block_start <= 1'b0;
            key <= 7'd0;
            word <= 3'd0;
            value_group <= 1'b0;
            word_timer <= 2'd0;
            begin_sent <= 1'b0;
            keys_done <= 1'b0;
            abort_pending <= 1'b0;
            gap_count <= 7'd0;
        end else begin
            block_start <= 1'b0;

            // Space the words of a group evenly
            if (issue) begin
                word_timer <= WORD_CYCLES[1:0] - 2'd1;
            end else if (!slot_open) begin
                word_timer <= word_timer - 2'd1;
            end

            // Advance the key and word counters
            if (issue_read) begin
                word <= word + 3'd1;
                if (last_word && (phase == PHASE_PASS1)) begin
                    key <= key + 7'd1;
                    if (key == 7'd127) begin
                        keys_done <= 1'b1;
                    end
                end
                if (last_word && (phase != PHASE_PASS1)) begin
                    value_group <= !value_group;
                    if (value_group) begin
                        key <= key + 7'd1;
                    end
                end
            end

            // Count the LSE gap from END1
            if (!gap_done) begin
                gap_count <= gap_count + 7'd1;
            end

            // Release the start request once it is dropped
            if (start_ack && !start_request_sync) begin
                start_ack <= 1'b0;
            end

            // Take starts only after one is seen low, so that none from before a reset runs
            if (!start_request_sync) begin
                core_ready <= 1'b1;
            end

            // Hold done until the APB side has seen it
            if (done_flag && done_ack_sync) begin
                done_flag <= 1'b0;
            end

            case (phase)
                PHASE_IDLE: begin
                    if (can_start) begin
                        phase <= PHASE_ROWS;
                        start_ack <= 1'b1;
                        busy <= 1'b1;
                        block_start <= 1'b1;
                        load_error <= 1'b0;
                        key <= 7'd0;
                        word <= 3'd0;
                        value_group <= 1'b0;
                        begin_sent <= 1'b0;
                        keys_done <= 1'b0;
                        abort_pending <= 1'b0;
                    end
                end
                PHASE_ROWS: begin
                    // The load path clears its flags one edge after block_start, so skip that edge
                    if (frame_error) begin
                        phase <= PHASE_DONE;
                        busy <= 1'b0;
                        load_error <= 1'b1;
                    end else if (rows_loaded && !block_start) begin
                        phase <= PHASE_KLOAD;
                    end
                end
                PHASE_KLOAD: begin
                    if (issue) begin
                        begin_sent <= 1'b1;
                    end
                    if (frame_error) begin
                        phase <= PHASE_DONE;
                        busy <= 1'b0;
                        load_error <= 1'b1;
                    end else if (k_stored && begin_sent) begin
                        phase <= PHASE_PASS1;
                    end
                end
                PHASE_PASS1: begin
                    // Finish the group in flight on a framing error, because the tiles expect whole groups
                    if (frame_error) begin
                        abort_pending <= 1'b1;
                        load_error <= 1'b1;
                    end
                    if (abort_pending && slot_open && (word == 3'd0)) begin
                        phase <= PHASE_DONE;
                        busy <= 1'b0;
                    end else if (issue && !issue_read) begin
                        phase <= PHASE_GAP;
                        gap_count <= 7'd1;
                    end
                end
                PHASE_GAP: begin
                    if (frame_error || abort_pending) begin
                        phase <= PHASE_DONE;
                        busy <= 1'b0;
                        load_error <= 1'b1;
                    end else if (issue) begin
                        phase <= PHASE_PASS2;
                    end
                end
                PHASE_PASS2: begin
                    if (issue && value_group && last_word && (key == 7'd127)) begin
                        phase <= PHASE_DRAIN;
                    end
                end
                PHASE_DRAIN: begin
                    if (block_sent) begin
                        phase <= PHASE_DONE;
                        busy <= 1'b0;
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                    done_flag <= 1'b1;
                end
            endcase
        end
    end

    // Count core cycles from the first accepted beat to done
    always @(posedge clk) begin
        if (!reset_n) begin
            cycle_count <= 32'd0;
            counting <= 1'b0;
        end else if (block_start) begin
            cycle_count <= 32'd0;
            counting <= 1'b0;
        end else begin
            if (counting || load_beat) begin
                cycle_count <= cycle_count + 32'd1;
            end
            if (load_beat) begin
                counting <= 1'b1;
            end
            if (phase == PHASE_DONE) begin
                counting <= 1'b0;
            end
        end
    end

    // Delay the word by the pin register and the read edge
    always @(posedge clk) begin
        if (!reset_n) begin
            stage_valid <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            stage_valid <= issue;
            word_valid <= stage_valid;
        end
    end

    always @(posedge clk) begin
        stage_op <= issue_op;
        stage_tag <= issue_tag;
        word_op <= stage_op;
        word_tag <= stage_tag;
    end

endmodule
