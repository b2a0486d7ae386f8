// Load stream input, gearbox and SRAM writes

module attn_load_path (
    input  wire         clk,
    input  wire         port_reset_n,
    input  wire         reset_n,
    input  wire         scan_en,

    // Load stream
    input  wire [255:0] s_axis_load_tdata,
    input  wire         s_axis_load_tvalid,
    input  wire         s_axis_load_tlast,
    output wire         s_axis_load_tready,

    // Sequencer
    input  wire         block_start,
    output reg          load_beat,
    output reg          frame_error,
    output reg          rows_loaded,
    output reg          k_stored,
    output reg          v_stored,

    // Row words for the hub register
    output wire         row_valid,
    output wire [2:0]   row_op,
    output wire [6:0]   row_tag,
    output wire [127:0] row_data,

    // SRAM writes, one cycle ahead of the pin registers
    output wire         write_valid,
    output wire         write_value,
    output wire         write_pair,
    output wire [7:0]   write_address,
    output wire [255:0] write_data
);

    // A tile takes a whole row word in one cycle, so the gearbox sends one word a cycle
    localparam integer WORD_CYCLES = 1;
    localparam integer BEAT_WAIT = 2 * WORD_CYCLES - 1;
    localparam integer HIGH_WAIT = WORD_CYCLES - 1;

    localparam [1:0] SECTION_ROWS = 2'd0;
    localparam [1:0] SECTION_K    = 2'd1;
    localparam [1:0] SECTION_V    = 2'd2;

    // Stream position
    reg         ready_q;
    reg         open_q;
    reg  [1:0]  section;
    reg  [1:0]  row_beat;
    reg  [1:0]  row_vector;
    reg  [3:0]  row_tile;
    reg  [8:0]  kv_index;

    // Input register
    reg  [255:0] beat_data;
    reg  [1:0]   beat_section;
    reg  [1:0]   beat_row_beat;
    reg  [1:0]   beat_row_vector;
    reg  [3:0]   beat_row_tile;
    reg  [8:0]   beat_kv_index;
    reg          high_pending;
    reg  [2:0]   row_wait;
    reg  [2:0]   row_wait_next;
    reg          k_last_written;
    reg          v_last_written;
    wire         beat_clk;

    wire accept = s_axis_load_tvalid && s_axis_load_tready;
    wire rows_end = (row_tile == 4'd15) && (row_vector == 2'd2) && (row_beat == 2'd3);
    wire kv_end = (kv_index == 9'd511);
    wire last_beat = (section == SECTION_V) && kv_end;
    wire beat_is_row = (beat_section == SECTION_ROWS);
    wire beat_rows_end = (beat_row_tile == 4'd15) && (beat_row_vector == 2'd2) && (beat_row_beat == 2'd3);
    wire high_half = high_pending && (row_wait == HIGH_WAIT[2:0]);

    // Space the row beats so that each word gets its cycles at the tiles
    always @* begin
        row_wait_next = 3'd0;
        if (accept && (section == SECTION_ROWS)) begin
            row_wait_next = BEAT_WAIT[2:0];
        end else if (row_wait != 3'd0) begin
            row_wait_next = row_wait - 3'd1;
        end
    end

    // Clear the ready one edge ahead of the logic behind it
    always @(posedge clk) begin
        if (!port_reset_n || !reset_n) begin
            ready_q <= 1'b0;
        end else if (block_start) begin
            ready_q <= 1'b1;
        end else begin
            ready_q <= open_q && (row_wait_next == 3'd0) && !(accept && (last_beat || s_axis_load_tlast));
        end
    end

    assign s_axis_load_tready = ready_q;

    // Count the beats of the block
    always @(posedge clk) begin
        if (!reset_n) begin
            open_q <= 1'b0;
            section <= SECTION_ROWS;
            row_beat <= 2'd0;
            row_vector <= 2'd0;
            row_tile <= 4'd0;
            kv_index <= 9'd0;
        end else if (block_start) begin
            open_q <= 1'b1;
            section <= SECTION_ROWS;
            row_beat <= 2'd0;
            row_vector <= 2'd0;
            row_tile <= 4'd0;
            kv_index <= 9'd0;
        end else begin
            if (accept && (last_beat || s_axis_load_tlast)) begin
                open_q <= 1'b0;
            end
            if (accept && (section == SECTION_ROWS)) begin
                row_beat <= row_beat + 2'd1;
                if (row_beat == 2'd3) begin
                    row_vector <= (row_vector == 2'd2) ? 2'd0 : row_vector + 2'd1;
                end
                if ((row_beat == 2'd3) && (row_vector == 2'd2)) begin
                    row_tile <= row_tile + 4'd1;
                end
                if (rows_end) begin
                    section <= SECTION_K;
                end
            end
            if (accept && (section != SECTION_ROWS)) begin
                kv_index <= kv_index + 9'd1;
                if (kv_end && (section == SECTION_K)) begin
                    section <= SECTION_V;
                end
            end
        end
    end

    // Report beats, framing errors and stored sections
    always @(posedge clk) begin
        if (!reset_n) begin
            load_beat <= 1'b0;
            frame_error <= 1'b0;
            high_pending <= 1'b0;
            row_wait <= 3'd0;
            rows_loaded <= 1'b0;
            k_last_written <= 1'b0;
            v_last_written <= 1'b0;
            k_stored <= 1'b0;
            v_stored <= 1'b0;
        end else begin
            load_beat <= accept;
            frame_error <= accept && (s_axis_load_tlast != last_beat);
            row_wait <= row_wait_next;
            if (accept && (section == SECTION_ROWS)) begin
                high_pending <= 1'b1;
            end else if (high_half) begin
                high_pending <= 1'b0;
            end
            k_last_written <= write_valid && !write_value && (beat_kv_index == 9'd511);
            v_last_written <= write_valid && write_value && (beat_kv_index == 9'd511);
            if (block_start) begin
                rows_loaded <= 1'b0;
                k_stored <= 1'b0;
                v_stored <= 1'b0;
            end else begin
                if (high_half && beat_rows_end) begin
                    rows_loaded <= 1'b1;
                end
                if (k_last_written) begin
                    k_stored <= 1'b1;
                end
                if (v_last_written) begin
                    v_stored <= 1'b1;
                end
            end
        end
    end

    // Capture accepted beats
    attn_clock_gate u_gate_beat (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= s_axis_load_tdata;
        beat_section <= section;
        beat_row_beat <= row_beat;
        beat_row_vector <= row_vector;
        beat_row_tile <= row_tile;
        beat_kv_index <= kv_index;
    end

    // Send a row beat as two words, low half first
    assign row_valid = (load_beat && beat_is_row) || high_half;
    assign row_data = high_half ? beat_data[255:128] : beat_data[127:0];
    assign row_op = {1'b0, beat_row_vector} + 3'd1;
    assign row_tag = {beat_row_tile, beat_row_beat, high_half};

    // Write a K or V beat into two macros at one address
    assign write_valid = load_beat && !beat_is_row;
    assign write_value = (beat_section == SECTION_V);
    assign write_pair = beat_kv_index[0];
    assign write_address = beat_kv_index[8:1];
    assign write_data = beat_data;

endmodule
