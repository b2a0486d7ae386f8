// SRAM access spacing at the top

module sram_clock_spacing (
    input wire         core_reset_n,
    input wire         core_port_reset_n,
    input wire         scan_en,
    input wire         start_request,
    input wire         done_ack,
    input wire         credit_available,
    input wire         block_sent,
    input wire [255:0] s_axis_load_tdata,
    input wire         s_axis_load_tvalid,
    input wire         s_axis_load_tlast,
    input wire         extra_read
);
    // Hold the core in reset up to the first rising edge
    wire clk;
    reg  started = 1'b0;

    sram_clock_step u_clock (
        .clk (clk)
    );

    always @(posedge clk)
        started <= 1'b1;

    always @*
        if (!started)
            assume (!core_reset_n);

    wire         block_start;
    wire         load_beat;
    wire         frame_error;
    wire         rows_loaded;
    wire         k_stored;
    wire         v_stored;
    wire         row_valid;
    wire [2:0]   row_op;
    wire [6:0]   row_tag;
    wire [127:0] row_data;
    wire         write_valid;
    wire         write_value;
    wire         write_pair;
    wire [7:0]   write_address;
    wire [255:0] write_data;
    wire [7:0]   read_enable;
    wire [7:0]   read_address;
    wire [7:0]   sram_ce;
    wire [7:0]   sram_we;
    wire [63:0]  sram_addr;
    wire [255:0] sram_wd_key;
    wire [255:0] sram_wd_value;
    wire [7:0]   read_select;

    attn_sequencer u_sequencer (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .start_request    (start_request),
        .done_ack         (done_ack),
        .start_ack        (),
        .core_ready       (),
        .busy             (),
        .done_flag        (),
        .load_error       (),
        .cycle_count      (),
        .block_start      (block_start),
        .load_beat        (load_beat),
        .frame_error      (frame_error),
        .rows_loaded      (rows_loaded),
        .k_stored         (k_stored),
        .v_stored         (v_stored),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .word_valid       (),
        .word_op          (),
        .word_tag         (),
        .key_issue        (),
        .credit_available (credit_available),
        .block_sent       (block_sent)
    );

    attn_load_path u_load_path (
        .clk                (clk),
        .port_reset_n       (core_port_reset_n),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .s_axis_load_tdata  (s_axis_load_tdata),
        .s_axis_load_tvalid (s_axis_load_tvalid),
        .s_axis_load_tlast  (s_axis_load_tlast),
        .s_axis_load_tready (),
        .block_start        (block_start),
        .load_beat          (load_beat),
        .frame_error        (frame_error),
        .rows_loaded        (rows_loaded),
        .k_stored           (k_stored),
        .v_stored           (v_stored),
        .row_valid          (row_valid),
        .row_op             (row_op),
        .row_tag            (row_tag),
        .row_data           (row_data),
        .write_valid        (write_valid),
        .write_value        (write_value),
        .write_pair         (write_pair),
        .write_address      (write_address),
        .write_data         (write_data)
    );

    // The fault run adds reads of V3 at any time
`ifdef FAULT
    wire [7:0] port_read_enable = read_enable | {extra_read, 7'd0};
`else
    wire [7:0] port_read_enable = read_enable;
`endif

    attn_sram_port u_sram_port (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .read_enable   (port_read_enable),
        .read_address  (read_address),
        .write_valid   (write_valid),
        .write_value   (write_value),
        .write_pair    (write_pair),
        .write_address (write_address),
        .write_data    (write_data),
        .sram_ce       (sram_ce),
        .sram_we       (sram_we),
        .sram_addr     (sram_addr),
        .sram_wd_key   (sram_wd_key),
        .sram_wd_value (sram_wd_value),
        .read_select   (read_select)
    );

    // Check that V3 is never accessed in the cycle after one of its reads
    reg read_v3 = 1'b0;

    always @(posedge clk)
        read_v3 <= sram_ce[7] & ~sram_we[7];

    always @*
        assert (!(read_v3 & sram_ce[7]));

    // V3 is read only in pass two, which opens after the last V beat is written. The
    // stream is closed from that beat until the next block starts.
    localparam [2:0] PHASE_ROWS = 3'd1;
    localparam [2:0] PHASE_PASS1 = 3'd3;
    localparam [2:0] PHASE_GAP = 3'd4;
    localparam [2:0] PHASE_PASS2 = 3'd5;

    wire [2:0] phase = u_sequencer.phase;
    wire       loading = (phase >= PHASE_ROWS) && (phase <= PHASE_GAP);
    wire       v_written = u_load_path.v_stored | u_load_path.v_last_written;

`ifndef FAULT
    always @*
        if (started) begin
            assert (!u_sequencer.block_start || (phase == PHASE_ROWS));
            assert (!((phase >= PHASE_ROWS) && (phase <= PHASE_PASS1)) || !u_sequencer.value_group);
            assert ((phase != PHASE_PASS2) || u_load_path.v_stored);
            assert (!(sram_ce[7] & ~sram_we[7]) || (u_load_path.v_stored && (u_sequencer.word_timer != 2'd0)));
            assert (!u_load_path.open_q || (loading && !u_sequencer.abort_pending && !u_load_path.frame_error));
            assert (!v_written || !(u_load_path.open_q || u_load_path.ready_q || u_load_path.load_beat));
        end
`endif

endmodule
