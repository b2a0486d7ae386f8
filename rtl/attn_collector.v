// Result collector and P/dS stream

module attn_collector (
    input  wire         clk,
    input  wire         port_reset_n,
    input  wire         reset_n,
    input  wire         scan_en,

    // Tile results, tile t in bits 32t + 31 to 32t
    input  wire [15:0]  res_valid,
    input  wire [511:0] res_data,

    // Credits for the sequencer
    input  wire         key_issue,
    output reg          credit_available,
    output reg          block_sent,

    // P/dS stream
    output wire [127:0] m_axis_pds_tdata,
    output wire         m_axis_pds_tvalid,
    output wire         m_axis_pds_tlast,
    input  wire         m_axis_pds_tready
);

    `include "attn_config.vh"

    // A key holds its entry from its issue until its last beat leaves, which is
    // 42 cycles plus the tile's result latency of 45 cycles. Keys are issued
    // every 128 / LANES cycles, so the buffer holds the keys in flight plus one
    // (four entries at four lanes), which also keeps the issue at full rate for
    // a tile latency of up to 86 cycles.
    localparam integer RESULT_LATENCY = 45;
    localparam integer KEY_CYCLES = 128 / LANES;
    localparam integer ENTRIES = (42 + RESULT_LATENCY + KEY_CYCLES - 1) / KEY_CYCLES + 1;

    reg  [15:0]            capture_valid;
    reg  [511:0]           capture_data;
    reg  [ENTRIES-1:0]     entry_full;
    reg  [ENTRIES-1:0]     write_entry;
    reg  [ENTRIES-1:0]     read_entry;
    reg  [2:0]             reserved;
    reg  [2:0]             reserved_next;
    reg  [1:0]             beat;
    reg  [6:0]             key_count;
    reg                    out_valid;
    reg                    out_last;
    reg  [127:0]           out_data;
    reg  [127:0]           head_beat;
    wire [ENTRIES*512-1:0] entry_data;
    integer                index;

    wire write_strobe = |capture_valid;
    wire head_full = |(entry_full & read_entry);
    wire out_free = !out_valid || m_axis_pds_tready;
    wire out_load = head_full && out_free;
    wire entry_freed = out_load && (beat == 2'd3);

    // Register the tile outputs
    always @(posedge clk) begin
        if (!reset_n) begin
            capture_valid <= 16'd0;
        end else begin
            capture_valid <= res_valid;
        end
    end

    // Take bit 15 of each result as 0, the sign of P
    // A tile drives that bit from a tie cell with no timing arc, so its long
    // wire to the collector got no repair and broke the slew limit.
    always @(posedge clk) begin
        capture_data <= res_data & {16{32'hffff7fff}};
    end

    // Store each key's results in one entry
    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire        entry_clk;
            reg [511:0] data_q;

            attn_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_strobe && write_entry[entry]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= capture_data;
            end

            assign entry_data[512*entry +: 512] = data_q;
        end
    endgenerate

    // Track full entries, with one-hot write and read pointers
    always @(posedge clk) begin
        if (!reset_n) begin
            entry_full <= {ENTRIES{1'b0}};
            write_entry <= {{(ENTRIES - 1){1'b0}}, 1'b1};
            read_entry <= {{(ENTRIES - 1){1'b0}}, 1'b1};
        end else begin
            entry_full <= (entry_full | ({ENTRIES{write_strobe}} & write_entry)) & ~({ENTRIES{entry_freed}} & read_entry);
            if (write_strobe) begin
                write_entry <= {write_entry[ENTRIES-2:0], write_entry[ENTRIES-1]};
            end
            if (entry_freed) begin
                read_entry <= {read_entry[ENTRIES-2:0], read_entry[ENTRIES-1]};
            end
        end
    end

    // Reserve an entry for every issued key
    always @* begin
        reserved_next = reserved;
        if (key_issue && !entry_freed) begin
            reserved_next = reserved + 3'd1;
        end
        if (entry_freed && !key_issue) begin
            reserved_next = reserved - 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!reset_n) begin
            reserved <= 3'd0;
            credit_available <= 1'b1;
        end else begin
            reserved <= reserved_next;
            credit_available <= (reserved_next < ENTRIES[2:0]);
        end
    end

    // Pick the next beat of the oldest entry
    always @* begin
        head_beat = 128'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            head_beat = head_beat | ({128{read_entry[index]}} & entry_data[512*index + 128*beat +: 128]);
        end
    end

    // Clear the valid one edge ahead of the logic behind it
    always @(posedge clk) begin
        if (!port_reset_n || !reset_n) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= 1'b1;
        end else if (m_axis_pds_tready) begin
            out_valid <= 1'b0;
        end
    end

    // Send four beats a key, tiles 0 to 3 first
    always @(posedge clk) begin
        if (!reset_n) begin
            out_last <= 1'b0;
            beat <= 2'd0;
            key_count <= 7'd0;
            block_sent <= 1'b0;
        end else begin
            block_sent <= out_valid && m_axis_pds_tready && out_last;
            if (out_load) begin
                out_last <= (beat == 2'd3) && (key_count == 7'd127);
                beat <= beat + 2'd1;
                if (beat == 2'd3) begin
                    key_count <= key_count + 7'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (out_load) begin
            out_data <= head_beat;
        end
    end

    assign m_axis_pds_tvalid = out_valid;
    assign m_axis_pds_tdata = out_data;
    assign m_axis_pds_tlast = out_last;

    // Check that the tiles stay in step and the credits hold
    always @(posedge clk) begin
        if (reset_n) begin
            assert ((capture_valid == 16'h0000) || (capture_valid == 16'hffff));
            assert (!(write_strobe && |(entry_full & write_entry)));
        end
    end

endmodule
