// Top four-state reset bench

`timescale 1ns/1ps

module attn_top_fourstate_tb;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         rst_n = 1'b0;
    logic         presetn = 1'b0;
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
    logic [16:0]  scan_out;
    logic         watching = 1'b0;
    int           unknowns = 0;

    // Core clock at 800 MHz and APB clock at 100 MHz
    always #0.625 clk = ~clk;
    always #5 pclk = ~pclk;

    // Every input but the resets is held at a known value, and wb_s_valid low
    // empties the writeback stages, which have no reset of their own
    attn_top dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .pclk               (pclk),
        .presetn            (presetn),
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
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .scan_in            (17'd0),
        .scan_out           (scan_out)
    );

    // Look at the control outputs on both clocks
    task automatic look(input string clock_name);
        if (!watching) begin
            return;
        end
        if ($isunknown({s_axis_load_tready, m_axis_pds_tvalid, m_axis_pds_tlast, apb_pready,
                        apb_pslverr, irq_done, wb_n_valid})) begin
            unknowns++;
            if (unknowns <= 10) begin
                $error("fourstate: unknown control output at %0.1f ns on %s: tready %b tvalid %b tlast %b pready %b pslverr %b irq %b wb_n_valid %b",
                       $realtime, clock_name, s_axis_load_tready, m_axis_pds_tvalid, m_axis_pds_tlast,
                       apb_pready, apb_pslverr, irq_done, wb_n_valid);
            end
        end
    endtask

    always @(negedge clk) look("clk");
    always @(negedge pclk) look("pclk");

    // Assert both resets, let them act, release them and keep watching
    // The APB registers enter reset at the fourth pclk edge, the last of all.
    initial begin
        $display("fourstate: both resets asserted");
        repeat (4) @(posedge pclk);
        #0.1;
        watching = 1'b1;
        $display("fourstate: both resets have acted at %0.1f ns, watching the control outputs", $realtime);
        repeat (2) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("fourstate: rst_n released at %0.1f ns", $realtime);
        repeat (3) @(posedge pclk);
        #3.1;
        presetn = 1'b1;
        $display("fourstate: presetn released at %0.1f ns", $realtime);
        repeat (40) @(posedge pclk);
        if (unknowns == 0) begin
            $display("fourstate: no control output was unknown after both resets had acted");
            $display("FOURSTATE PASS");
        end else begin
            $error("fourstate: %0d samples with an unknown control output", unknowns);
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
