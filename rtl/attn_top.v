// Attention backward engine

module attn_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire [11:0]  apb_paddr,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire [255:0] s_axis_load_tdata,
    input  wire         s_axis_load_tvalid,
    input  wire         s_axis_load_tlast,
    output wire         s_axis_load_tready,

    output wire [127:0] m_axis_pds_tdata,
    output wire         m_axis_pds_tvalid,
    output wire         m_axis_pds_tlast,
    input  wire         m_axis_pds_tready,

    output wire         irq_done,

    input  wire [511:0] wb_s_data,
    input  wire         wb_s_valid,
    output wire [511:0] wb_n_data,
    output wire         wb_n_valid,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

    wire          core_port_reset_n;
    wire          core_reset_n;
    wire          apb_port_reset_n;
    wire          apb_reset_n;
    wire          core_ready;
    wire [15:0]   tile_reset_n;

    wire          start_request;
    wire          done_ack;
    wire          start_ack;
    wire          busy;
    wire          done_flag;
    wire          load_error;
    wire [31:0]   cycle_count;

    wire          block_start;
    wire          load_beat;
    wire          frame_error;
    wire          rows_loaded;
    wire          k_stored;
    wire          v_stored;

    wire          row_valid;
    wire [2:0]    row_op;
    wire [6:0]    row_tag;
    wire [127:0]  row_data;
    wire          write_valid;
    wire          write_value;
    wire          write_pair;
    wire [7:0]    write_address;
    wire [255:0]  write_data;

    wire [7:0]    read_enable;
    wire [7:0]    read_address;
    wire          word_valid;
    wire [2:0]    word_op;
    wire [6:0]    word_tag;
    wire          key_issue;
    wire          credit_available;
    wire          block_sent;

    wire [7:0]    sram_ce;
    wire [7:0]    sram_we;
    wire [63:0]   sram_addr;
    wire [255:0]  sram_wd_key;
    wire [255:0]  sram_wd_value;
    wire [7:0]    read_select;
    wire [1023:0] read_data;

    wire [7:0]    branch_valid;
    wire [23:0]   branch_op;
    wire [55:0]   branch_tag;
    wire [1023:0] branch_data;

    wire [15:0]   res_valid;
    wire [511:0]  res_data;
    wire [63:0]   tile_scan_out;

    // Scan chains are stitched after placement
    assign scan_out = 17'd0;

    // Resets
    attn_reset_ctrl u_reset_ctrl (
        .clk               (clk),
        .pclk              (pclk),
        .rst_n             (rst_n),
        .presetn           (presetn),
        .scan_mode         (scan_mode),
        .core_port_reset_n (core_port_reset_n),
        .core_reset_n      (core_reset_n),
        .apb_port_reset_n  (apb_port_reset_n),
        .apb_reset_n       (apb_reset_n),
        .tile_reset_n      (tile_reset_n)
    );

    // APB registers on pclk
    attn_apb_regs u_apb_regs (
        .pclk          (pclk),
        .port_reset_n  (apb_port_reset_n),
        .reset_n       (apb_reset_n),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq_done      (irq_done),
        .start_request (start_request),
        .done_ack      (done_ack),
        .start_ack     (start_ack),
        .core_ready    (core_ready),
        .busy          (busy),
        .done_flag     (done_flag),
        .load_error    (load_error),
        .cycle_count   (cycle_count)
    );

    // Sequencer
    attn_sequencer u_sequencer (
        .clk              (clk),
        .reset_n          (core_reset_n),
        .start_request    (start_request),
        .done_ack         (done_ack),
        .start_ack        (start_ack),
        .core_ready       (core_ready),
        .busy             (busy),
        .done_flag        (done_flag),
        .load_error       (load_error),
        .cycle_count      (cycle_count),
        .block_start      (block_start),
        .load_beat        (load_beat),
        .frame_error      (frame_error),
        .rows_loaded      (rows_loaded),
        .k_stored         (k_stored),
        .v_stored         (v_stored),
        .read_enable      (read_enable),
        .read_address     (read_address),
        .word_valid       (word_valid),
        .word_op          (word_op),
        .word_tag         (word_tag),
        .key_issue        (key_issue),
        .credit_available (credit_available),
        .block_sent       (block_sent)
    );

    // Load path
    attn_load_path u_load_path (
        .clk                (clk),
        .port_reset_n       (core_port_reset_n),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .s_axis_load_tdata  (s_axis_load_tdata),
        .s_axis_load_tvalid (s_axis_load_tvalid),
        .s_axis_load_tlast  (s_axis_load_tlast),
        .s_axis_load_tready (s_axis_load_tready),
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

    // SRAM pin registers
    attn_sram_port u_sram_port (
        .clk           (clk),
        .reset_n       (core_reset_n),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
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

    // K and V SRAMs, word w of key j in macro w mod 4 at address 2j + w div 4
    attn_sram u_sram_k0 (
        .clk     (clk),
        .ce_in   (sram_ce[0]),
        .we_in   (sram_we[0]),
        .addr_in (sram_addr[7:0]),
        .wd_in   (sram_wd_key[127:0]),
        .rd_out  (read_data[127:0])
    );
    attn_sram u_sram_k1 (
        .clk     (clk),
        .ce_in   (sram_ce[1]),
        .we_in   (sram_we[1]),
        .addr_in (sram_addr[15:8]),
        .wd_in   (sram_wd_key[255:128]),
        .rd_out  (read_data[255:128])
    );
    attn_sram u_sram_k2 (
        .clk     (clk),
        .ce_in   (sram_ce[2]),
        .we_in   (sram_we[2]),
        .addr_in (sram_addr[23:16]),
        .wd_in   (sram_wd_key[127:0]),
        .rd_out  (read_data[383:256])
    );
    attn_sram u_sram_k3 (
        .clk     (clk),
        .ce_in   (sram_ce[3]),
        .we_in   (sram_we[3]),
        .addr_in (sram_addr[31:24]),
        .wd_in   (sram_wd_key[255:128]),
        .rd_out  (read_data[511:384])
    );
    attn_sram u_sram_v0 (
        .clk     (clk),
        .ce_in   (sram_ce[4]),
        .we_in   (sram_we[4]),
        .addr_in (sram_addr[39:32]),
        .wd_in   (sram_wd_value[127:0]),
        .rd_out  (read_data[639:512])
    );
    attn_sram u_sram_v1 (
        .clk     (clk),
        .ce_in   (sram_ce[5]),
        .we_in   (sram_we[5]),
        .addr_in (sram_addr[47:40]),
        .wd_in   (sram_wd_value[255:128]),
        .rd_out  (read_data[767:640])
    );
    attn_sram u_sram_v2 (
        .clk     (clk),
        .ce_in   (sram_ce[6]),
        .we_in   (sram_we[6]),
        .addr_in (sram_addr[55:48]),
        .wd_in   (sram_wd_value[127:0]),
        .rd_out  (read_data[895:768])
    );
    attn_sram u_sram_v3 (
        .clk     (clk),
        .ce_in   (sram_ce[7]),
        .we_in   (sram_we[7]),
        .addr_in (sram_addr[63:56]),
        .wd_in   (sram_wd_value[255:128]),
        .rd_out  (read_data[1023:896])
    );

    // Broadcast spine
    attn_broadcast u_broadcast (
        .clk          (clk),
        .reset_n      (core_reset_n),
        .read_data    (read_data),
        .read_select  (read_select),
        .word_valid   (word_valid),
        .word_op      (word_op),
        .word_tag     (word_tag),
        .row_valid    (row_valid),
        .row_op       (row_op),
        .row_tag      (row_tag),
        .row_data     (row_data),
        .branch_valid (branch_valid),
        .branch_op    (branch_op),
        .branch_tag   (branch_tag),
        .branch_data  (branch_data)
    );

    // Tiles, south row 0 to 7 and north row 8 to 15, pair c on branch c
    attn_tile u_tile_00 (
        .clk       (clk),
        .rst_n     (tile_reset_n[0]),
        .tile_id   (4'd0),
        .bus_valid (branch_valid[0]),
        .bus_op    (branch_op[2:0]),
        .bus_tag   (branch_tag[6:0]),
        .bus_data  (branch_data[127:0]),
        .res_valid (res_valid[0]),
        .res_data  (res_data[31:0]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[3:0])
    );
    attn_tile u_tile_01 (
        .clk       (clk),
        .rst_n     (tile_reset_n[1]),
        .tile_id   (4'd1),
        .bus_valid (branch_valid[1]),
        .bus_op    (branch_op[5:3]),
        .bus_tag   (branch_tag[13:7]),
        .bus_data  (branch_data[255:128]),
        .res_valid (res_valid[1]),
        .res_data  (res_data[63:32]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[7:4])
    );
    attn_tile u_tile_02 (
        .clk       (clk),
        .rst_n     (tile_reset_n[2]),
        .tile_id   (4'd2),
        .bus_valid (branch_valid[2]),
        .bus_op    (branch_op[8:6]),
        .bus_tag   (branch_tag[20:14]),
        .bus_data  (branch_data[383:256]),
        .res_valid (res_valid[2]),
        .res_data  (res_data[95:64]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[11:8])
    );
    attn_tile u_tile_03 (
        .clk       (clk),
        .rst_n     (tile_reset_n[3]),
        .tile_id   (4'd3),
        .bus_valid (branch_valid[3]),
        .bus_op    (branch_op[11:9]),
        .bus_tag   (branch_tag[27:21]),
        .bus_data  (branch_data[511:384]),
        .res_valid (res_valid[3]),
        .res_data  (res_data[127:96]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[15:12])
    );
    attn_tile u_tile_04 (
        .clk       (clk),
        .rst_n     (tile_reset_n[4]),
        .tile_id   (4'd4),
        .bus_valid (branch_valid[4]),
        .bus_op    (branch_op[14:12]),
        .bus_tag   (branch_tag[34:28]),
        .bus_data  (branch_data[639:512]),
        .res_valid (res_valid[4]),
        .res_data  (res_data[159:128]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[19:16])
    );
    attn_tile u_tile_05 (
        .clk       (clk),
        .rst_n     (tile_reset_n[5]),
        .tile_id   (4'd5),
        .bus_valid (branch_valid[5]),
        .bus_op    (branch_op[17:15]),
        .bus_tag   (branch_tag[41:35]),
        .bus_data  (branch_data[767:640]),
        .res_valid (res_valid[5]),
        .res_data  (res_data[191:160]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[23:20])
    );
    attn_tile u_tile_06 (
        .clk       (clk),
        .rst_n     (tile_reset_n[6]),
        .tile_id   (4'd6),
        .bus_valid (branch_valid[6]),
        .bus_op    (branch_op[20:18]),
        .bus_tag   (branch_tag[48:42]),
        .bus_data  (branch_data[895:768]),
        .res_valid (res_valid[6]),
        .res_data  (res_data[223:192]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[27:24])
    );
    attn_tile u_tile_07 (
        .clk       (clk),
        .rst_n     (tile_reset_n[7]),
        .tile_id   (4'd7),
        .bus_valid (branch_valid[7]),
        .bus_op    (branch_op[23:21]),
        .bus_tag   (branch_tag[55:49]),
        .bus_data  (branch_data[1023:896]),
        .res_valid (res_valid[7]),
        .res_data  (res_data[255:224]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[31:28])
    );
    attn_tile u_tile_08 (
        .clk       (clk),
        .rst_n     (tile_reset_n[8]),
        .tile_id   (4'd8),
        .bus_valid (branch_valid[0]),
        .bus_op    (branch_op[2:0]),
        .bus_tag   (branch_tag[6:0]),
        .bus_data  (branch_data[127:0]),
        .res_valid (res_valid[8]),
        .res_data  (res_data[287:256]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[35:32])
    );
    attn_tile u_tile_09 (
        .clk       (clk),
        .rst_n     (tile_reset_n[9]),
        .tile_id   (4'd9),
        .bus_valid (branch_valid[1]),
        .bus_op    (branch_op[5:3]),
        .bus_tag   (branch_tag[13:7]),
        .bus_data  (branch_data[255:128]),
        .res_valid (res_valid[9]),
        .res_data  (res_data[319:288]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[39:36])
    );
    attn_tile u_tile_10 (
        .clk       (clk),
        .rst_n     (tile_reset_n[10]),
        .tile_id   (4'd10),
        .bus_valid (branch_valid[2]),
        .bus_op    (branch_op[8:6]),
        .bus_tag   (branch_tag[20:14]),
        .bus_data  (branch_data[383:256]),
        .res_valid (res_valid[10]),
        .res_data  (res_data[351:320]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[43:40])
    );
    attn_tile u_tile_11 (
        .clk       (clk),
        .rst_n     (tile_reset_n[11]),
        .tile_id   (4'd11),
        .bus_valid (branch_valid[3]),
        .bus_op    (branch_op[11:9]),
        .bus_tag   (branch_tag[27:21]),
        .bus_data  (branch_data[511:384]),
        .res_valid (res_valid[11]),
        .res_data  (res_data[383:352]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[47:44])
    );
    attn_tile u_tile_12 (
        .clk       (clk),
        .rst_n     (tile_reset_n[12]),
        .tile_id   (4'd12),
        .bus_valid (branch_valid[4]),
        .bus_op    (branch_op[14:12]),
        .bus_tag   (branch_tag[34:28]),
        .bus_data  (branch_data[639:512]),
        .res_valid (res_valid[12]),
        .res_data  (res_data[415:384]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[51:48])
    );
    attn_tile u_tile_13 (
        .clk       (clk),
        .rst_n     (tile_reset_n[13]),
        .tile_id   (4'd13),
        .bus_valid (branch_valid[5]),
        .bus_op    (branch_op[17:15]),
        .bus_tag   (branch_tag[41:35]),
        .bus_data  (branch_data[767:640]),
        .res_valid (res_valid[13]),
        .res_data  (res_data[447:416]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[55:52])
    );
    attn_tile u_tile_14 (
        .clk       (clk),
        .rst_n     (tile_reset_n[14]),
        .tile_id   (4'd14),
        .bus_valid (branch_valid[6]),
        .bus_op    (branch_op[20:18]),
        .bus_tag   (branch_tag[48:42]),
        .bus_data  (branch_data[895:768]),
        .res_valid (res_valid[14]),
        .res_data  (res_data[479:448]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[59:56])
    );
    attn_tile u_tile_15 (
        .clk       (clk),
        .rst_n     (tile_reset_n[15]),
        .tile_id   (4'd15),
        .bus_valid (branch_valid[7]),
        .bus_op    (branch_op[23:21]),
        .bus_tag   (branch_tag[55:49]),
        .bus_data  (branch_data[1023:896]),
        .res_valid (res_valid[15]),
        .res_data  (res_data[511:480]),
        .scan_en   (scan_en),
        .scan_in   (4'd0),
        .scan_out  (tile_scan_out[63:60])
    );

    // Result collector
    attn_collector u_collector (
        .clk               (clk),
        .port_reset_n      (core_port_reset_n),
        .reset_n           (core_reset_n),
        .scan_en           (scan_en),
        .res_valid         (res_valid),
        .res_data          (res_data),
        .key_issue         (key_issue),
        .credit_available  (credit_available),
        .block_sent        (block_sent),
        .m_axis_pds_tdata  (m_axis_pds_tdata),
        .m_axis_pds_tvalid (m_axis_pds_tvalid),
        .m_axis_pds_tlast  (m_axis_pds_tlast),
        .m_axis_pds_tready (m_axis_pds_tready)
    );

    // Writeback pass-through
    attn_writeback u_writeback (
        .clk        (clk),
        .scan_en    (scan_en),
        .wb_s_data  (wb_s_data),
        .wb_s_valid (wb_s_valid),
        .wb_n_data  (wb_n_data),
        .wb_n_valid (wb_n_valid)
    );

    // Check the broadcast depth: a read at the macro pins, taken at edge 0,
    // reaches the word register of every tile at edge 4. The check waits for
    // four edges out of reset, because a reset empties the stages in between.
    wire       sram_read = |(sram_ce & ~sram_we);
    wire [7:0] branch_memory_word;
    integer    branch;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_memory_word
            wire [2:0] op = branch_op[3*column +: 3];

            assign branch_memory_word[column] = branch_valid[column] && op[2] && (op != 3'd7);
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset_n && $past(core_reset_n, 1) && $past(core_reset_n, 2) && $past(core_reset_n, 3) && $past(core_reset_n, 4)) begin
            for (branch = 0; branch < 8; branch = branch + 1) begin
                assert (branch_memory_word[branch] == $past(sram_read, 4));
            end
        end
    end

endmodule
