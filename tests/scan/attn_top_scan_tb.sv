// Top scan shift bench

`timescale 1ns/1ps

module attn_top_scan_tb;

    logic         clk = 1'b0;
    logic [16:0]  scan_in;
    logic [16:0]  scan_out;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         s_axis_load_tready;
    logic [127:0] m_axis_pds_tdata;
    logic         m_axis_pds_tvalid;
    logic         m_axis_pds_tlast;
    logic         irq_done;
    logic [511:0] wb_n_data;
    logic         wb_n_valid;

    // Both clocks shift at 100 MHz
    always #5 clk = ~clk;

    attn_top dut (
        .clk                (clk),
        .rst_n              (1'b1),
        .pclk               (clk),
        .presetn            (1'b1),
        .apb_paddr          (12'd0),
        .apb_psel           (1'b0),
        .apb_penable        (1'b0),
        .apb_pwrite         (1'b0),
        .apb_pwdata         (32'd0),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .s_axis_load_tdata  (256'd0),
        .s_axis_load_tvalid (1'b0),
        .s_axis_load_tlast  (1'b0),
        .s_axis_load_tready (s_axis_load_tready),
        .m_axis_pds_tdata   (m_axis_pds_tdata),
        .m_axis_pds_tvalid  (m_axis_pds_tvalid),
        .m_axis_pds_tlast   (m_axis_pds_tlast),
        .m_axis_pds_tready  (1'b1),
        .irq_done           (irq_done),
        .wb_s_data          (512'd0),
        .wb_s_valid         (1'b0),
        .wb_n_data          (wb_n_data),
        .wb_n_valid         (wb_n_valid),
        .scan_en            (1'b1),
        .scan_mode          (1'b1),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    scan_checker #(.CHAINS(17)) u_checker (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

endmodule
