// Top smoke bench

`timescale 1ns/1ps

module attn_top_smoke_tb;

    localparam [11:0] ADDRESS_CTRL   = 12'h000;
    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_IRQ    = 12'h008;
    localparam [11:0] ADDRESS_CYCLES = 12'h00C;
    localparam [11:0] ADDRESS_ID     = 12'h010;
    localparam integer BEATS = 1216;
    localparam integer RESULT_BEATS = 512;

    // Clocks, with pclk at an unrelated phase
    real clk_half = 0.625;
    reg  clk = 1'b0;
    reg  pclk = 1'b0;

    always #(clk_half) clk = !clk;

    initial begin
        #3.1;
        forever #5 pclk = !pclk;
    end

    // Design under test
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [31:0]  apb_pwdata = 32'd0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    reg  [255:0] s_axis_load_tdata = 256'd0;
    reg          s_axis_load_tvalid = 1'b0;
    reg          s_axis_load_tlast = 1'b0;
    wire         s_axis_load_tready;
    wire [127:0] m_axis_pds_tdata;
    wire         m_axis_pds_tvalid;
    wire         m_axis_pds_tlast;
    reg          m_axis_pds_tready = 1'b1;
    wire         irq_done;
    reg  [511:0] wb_s_data = 512'd0;
    reg          wb_s_valid = 1'b0;
    wire [511:0] wb_n_data;
    wire         wb_n_valid;
    wire [16:0]  scan_out;

    attn_top dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .pclk               (pclk),
        .presetn            (presetn),
        .apb_paddr          (apb_paddr),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .s_axis_load_tdata  (s_axis_load_tdata),
        .s_axis_load_tvalid (s_axis_load_tvalid),
        .s_axis_load_tlast  (s_axis_load_tlast),
        .s_axis_load_tready (s_axis_load_tready),
        .m_axis_pds_tdata   (m_axis_pds_tdata),
        .m_axis_pds_tvalid  (m_axis_pds_tvalid),
        .m_axis_pds_tlast   (m_axis_pds_tlast),
        .m_axis_pds_tready  (m_axis_pds_tready),
        .irq_done           (irq_done),
        .wb_s_data          (wb_s_data),
        .wb_s_valid         (wb_s_valid),
        .wb_n_data          (wb_n_data),
        .wb_n_valid         (wb_n_valid),
        .scan_en            (1'b0),
        .scan_mode          (1'b0),
        .scan_in            (17'd0),
        .scan_out           (scan_out)
    );

    reg  [255:0] beats [0:BEATS-1];
    reg  [127:0] expected [0:RESULT_BEATS-1];
    reg  [8*256-1:0] test_name;
    reg  [8*256-1:0] file_name;
    reg          have_expected = 1'b0;
    integer      errors = 0;
    integer      cycle = 0;

    // Stream and monitor state
    reg          load_enable = 1'b0;
    integer      load_index = 0;
    integer      early_last = -1;
    integer      throttle = 0;
    integer      first_beat_cycle = -1;
    integer      irq_cycle = -1;
    integer      out_count = 0;
    integer      pds_mode = 0;
    integer      hold_low_from = -1;
    integer      hold_low_cycles = 0;
    reg          irq_seen = 1'b0;
    reg          previous_stalled = 1'b0;
    reg  [128:0] previous_beat = 129'd0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Check a condition and count the failure
    task automatic check(input condition, input [8*128-1:0] message);
        if (!condition) begin
            errors = errors + 1;
            $display("ERROR at %0t: %0s", $time, message);
        end
    endtask

    // Drive the load stream from the beat table, holding a beat until it is taken
    always @(posedge clk) begin
        if (s_axis_load_tvalid && s_axis_load_tready) begin
            if (first_beat_cycle < 0) begin
                first_beat_cycle = cycle;
            end
            load_index = load_index + 1;
        end
        if (!load_enable) begin
            s_axis_load_tvalid <= 1'b0;
        end else if (s_axis_load_tvalid && !s_axis_load_tready) begin
            s_axis_load_tvalid <= 1'b1;
        end else if ((load_index < BEATS) && ((throttle == 0) || (($urandom % 100) >= throttle))) begin
            s_axis_load_tvalid <= 1'b1;
            s_axis_load_tdata <= beats[load_index];
            s_axis_load_tlast <= (early_last >= 0) ? (load_index == early_last) : (load_index == BEATS - 1);
        end else begin
            s_axis_load_tvalid <= 1'b0;
        end
    end

    // Check the P/dS stream and drive its ready
    always @(posedge clk) begin
        if (previous_stalled && rst_n) begin
            check(m_axis_pds_tvalid && ({m_axis_pds_tlast, m_axis_pds_tdata} == previous_beat), "P/dS beat changed while stalled");
        end
        previous_stalled = m_axis_pds_tvalid && !m_axis_pds_tready;
        previous_beat = {m_axis_pds_tlast, m_axis_pds_tdata};
        if (m_axis_pds_tvalid && m_axis_pds_tready) begin
            check(m_axis_pds_tlast == ((out_count % RESULT_BEATS) == RESULT_BEATS - 1), "tlast on the wrong beat");
            if (have_expected && (m_axis_pds_tdata != expected[out_count % RESULT_BEATS])) begin
                errors = errors + 1;
                $display("ERROR: P/dS beat %0d is %h, expected %h", out_count, m_axis_pds_tdata, expected[out_count % RESULT_BEATS]);
            end
            out_count = out_count + 1;
        end
        if ((hold_low_from >= 0) && (out_count >= hold_low_from) && (hold_low_cycles > 0)) begin
            m_axis_pds_tready <= 1'b0;
            hold_low_cycles = hold_low_cycles - 1;
        end else if (pds_mode == 1) begin
            m_axis_pds_tready <= ($urandom % 2) == 0;
        end else begin
            m_axis_pds_tready <= 1'b1;
        end
    end

    // Note the first edge with the interrupt high
    always @(posedge clk) begin
        if (irq_done && !irq_seen) begin
            irq_cycle = cycle;
        end
        irq_seen = irq_done;
    end

    // Count clock edges since each reset input fell
    integer core_fall_edges = 0;
    integer apb_fall_edges = 0;

    always @(negedge rst_n) begin
        core_fall_edges = 0;
    end

    always @(negedge presetn) begin
        apb_fall_edges = 0;
    end

    always @(posedge clk) begin
        core_fall_edges <= core_fall_edges + 1;
    end

    always @(posedge pclk) begin
        apb_fall_edges <= apb_fall_edges + 1;
    end

    // Check that no handshake completes from edge 4 after a reset falls while it is asserted
    always @(posedge clk) begin
        if (!rst_n && core_fall_edges >= 3) begin
            check(!(s_axis_load_tvalid && s_axis_load_tready), "load beat taken in core reset");
            check(!(m_axis_pds_tvalid && m_axis_pds_tready), "P/dS beat sent in core reset");
        end
    end

    always @(posedge pclk) begin
        if (!presetn && apb_fall_edges >= 3) begin
            check(!(apb_psel && apb_penable && apb_pready), "APB access completed in APB reset");
        end
    end

    // Check that the handshake outputs change only at their own clock edge
    realtime clk_edge_time = -1.0;
    realtime pclk_edge_time = -1.0;

    always @(posedge clk) begin
        clk_edge_time = $realtime;
    end

    always @(posedge pclk) begin
        pclk_edge_time = $realtime;
    end

    always @(s_axis_load_tready or m_axis_pds_tvalid) begin
        if ($realtime > 0.0) begin
            check($realtime == clk_edge_time, "load tready or P/dS tvalid changed between clk edges");
        end
    end

    always @(apb_pready) begin
        if ($realtime > 0.0) begin
            check($realtime == pclk_edge_time, "APB ready changed between pclk edges");
        end
    end

    // Wait for edge 3 after a reset input fell, then just past the outputs' update
    task automatic clk_edge_three();
        repeat (3) @(posedge clk);
        #0.1;
    endtask

    // APB access with the ready sampled in mid-cycle
    task automatic apb_access(input write, input [11:0] address, input [31:0] data, output [31:0] read_data, output error);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        forever begin
            @(negedge pclk);
            if (apb_pready) begin
                break;
            end
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_write(input [11:0] address, input [31:0] data, output error);
        reg [31:0] ignored;
        apb_access(1'b1, address, data, ignored, error);
    endtask

    task automatic apb_read(input [11:0] address, output [31:0] data);
        reg error;
        apb_access(1'b0, address, 32'd0, data, error);
        check(!error, "PSLVERR on a read");
    endtask

    task automatic expect_read(input [11:0] address, input [31:0] mask, input [31:0] value, input [8*64-1:0] name);
        reg [31:0] data;
        apb_read(address, data);
        if ((data & mask) != value) begin
            errors = errors + 1;
            $display("ERROR: %0s reads %h, expected %h under mask %h", name, data, value, mask);
        end
    endtask

    // Reset both domains
    task automatic reset_all();
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (8) @(posedge pclk);
        #2.3;
        presetn = 1'b1;
        #1.7;
        rst_n = 1'b1;
        repeat (3) @(posedge pclk);
    endtask

    // Start a block and stream it
    task automatic start_block(input integer error_beat);
        reg error;
        load_index = 0;
        out_count = 0;
        first_beat_cycle = -1;
        irq_cycle = -1;
        early_last = error_beat;
        apb_write(ADDRESS_CTRL, 32'd3, error);
        check(!error, "start refused");
        load_enable = 1'b1;
    endtask

    // Wait for the interrupt, then clear it
    task automatic finish_block(input integer limit);
        integer waited;
        waited = 0;
        while (!irq_done && waited < limit) begin
            @(posedge clk);
            waited = waited + 1;
        end
        @(posedge clk);
        check(irq_done, "no interrupt");
        load_enable = 1'b0;
    endtask

    task automatic clear_irq();
        reg error;
        apb_write(ADDRESS_IRQ, 32'd3, error);
        @(posedge pclk);
        check(!irq_done, "interrupt still high after clearing");
    endtask

    // One block through, then a second
    task automatic test_block();
        reg [31:0] cycles;
        start_block(-1);
        finish_block(20000);
        check(out_count == RESULT_BEATS, "P/dS beat count");
        $display("block: %0d P/dS beats, first load beat at cycle %0d, interrupt at cycle %0d", out_count, first_beat_cycle, irq_cycle);
        $display("FIGURE block_cycles %0d", irq_cycle - first_beat_cycle);
        expect_read(ADDRESS_STATUS, 32'h1F, 32'h06, "STATUS after a block");
        apb_read(ADDRESS_CYCLES, cycles);
        $display("block: CYCLES reads %0d", cycles);
        check(cycles > 7000 && cycles < 7600, "CYCLES out of range");
        clear_irq();
        expect_read(ADDRESS_STATUS, 32'h1F, 32'h04, "STATUS after clearing");
        $display("block: second block");
        start_block(-1);
        finish_block(20000);
        check(out_count == RESULT_BEATS, "P/dS beat count of the second block");
        clear_irq();
    endtask

    // Register map, access types and refused starts
    task automatic test_registers();
        reg error;
        reg [31:0] data;
        expect_read(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h0, "CTRL");
        expect_read(ADDRESS_STATUS, 32'hFFFFFFFF, 32'h4, "STATUS");
        expect_read(ADDRESS_IRQ, 32'hFFFFFFFF, 32'h0, "IRQ");
        expect_read(ADDRESS_CYCLES, 32'hFFFFFFFF, 32'h0, "CYCLES");
        expect_read(ADDRESS_ID, 32'hFFFFFFFF, 32'h41540004, "ID");
        expect_read(12'h014, 32'hFFFFFFFF, 32'h0, "unmapped 0x014");
        expect_read(12'hFFC, 32'hFFFFFFFF, 32'h0, "unmapped 0xFFC");
        $display("registers: reset values read");
        apb_write(12'h014, 32'hFFFFFFFF, error);
        check(!error, "PSLVERR on an unmapped write");
        apb_write(ADDRESS_ID, 32'h0, error);
        expect_read(ADDRESS_ID, 32'hFFFFFFFF, 32'h41540004, "ID after a write");
        apb_write(ADDRESS_CTRL, 32'h2, error);
        expect_read(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h2, "CTRL with IRQ_EN");
        apb_write(ADDRESS_CTRL, 32'h0, error);
        $display("registers: writes checked");

        // Refuse a second start while the first is pending or running
        start_block(-1);
        apb_write(ADDRESS_CTRL, 32'd3, error);
        check(error, "second start accepted");
        expect_read(ADDRESS_STATUS, 32'h11, 32'h11, "STATUS with START_ERR while busy");
        expect_read(ADDRESS_IRQ, 32'h3, 32'h2, "IRQ with START_ERR");
        apb_write(ADDRESS_IRQ, 32'h2, error);
        expect_read(ADDRESS_IRQ, 32'h3, 32'h0, "IRQ after clearing START_ERR");
        finish_block(20000);
        expect_read(ADDRESS_IRQ, 32'h3, 32'h1, "IRQ with DONE_PENDING");
        clear_irq();
        $display("registers: refused start checked");

        // Refuse a start while the core is in reset
        out_count = 0;
        #3.3;
        rst_n = 1'b0;
        repeat (3) @(posedge pclk);
        expect_read(ADDRESS_STATUS, 32'h04, 32'h00, "CORE_READY in core reset");
        apb_write(ADDRESS_CTRL, 32'd1, error);
        check(error, "start accepted in core reset");
        #2.9;
        rst_n = 1'b1;
        repeat (2000) @(posedge clk);
        check(out_count == 0 && !irq_done, "a block ran after a refused start");
        expect_read(ADDRESS_STATUS, 32'h05, 32'h04, "STATUS after the core reset");
        $display("registers: start in core reset refused");
    endtask

    // Core reset in mid-load and mid-output, then a start in the first APB cycle
    task automatic test_core_reset();
        reg error;
        reg [31:0] data;
        integer waited;
        start_block(-1);
        wait (load_index == 400);
        #0.37;
        rst_n = 1'b0;
        clk_edge_three();
        check(!s_axis_load_tready, "load ready high from edge 3 after the core reset asserted");
        load_enable = 1'b0;
        repeat (10) @(posedge clk);
        #0.41;
        rst_n = 1'b1;
        repeat (3) @(posedge pclk);
        expect_read(ADDRESS_STATUS, 32'h01, 32'h00, "BUSY after a core reset");
        $display("core_reset: reset in the load checked");

        // Reset again while results are stalled on the output
        hold_low_from = 0;
        hold_low_cycles = 100000;
        start_block(-1);
        wait (m_axis_pds_tvalid == 1'b1);
        repeat (5) @(posedge clk);
        #0.29;
        rst_n = 1'b0;
        clk_edge_three();
        check(!m_axis_pds_tvalid, "P/dS valid high from edge 3 after the core reset asserted");
        load_enable = 1'b0;
        hold_low_from = -1;
        hold_low_cycles = 0;
        repeat (6) @(posedge clk);
        #0.53;
        rst_n = 1'b1;
        $display("core_reset: reset in the output checked");

        // A pulse shorter than a cycle is outside the specification. The core
        // resets as a whole or not at all, so the block either completes or is
        // lost with no done and no P/dS beat.
        repeat (3) @(posedge pclk);
        start_block(-1);
        wait (load_index == 1000);
        #0.23;
        rst_n = 1'b0;
        #0.4;
        rst_n = 1'b1;
        waited = 0;
        while (!irq_done && waited < 20000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (irq_done) begin
            check(out_count == RESULT_BEATS, "P/dS beat count of a block that survived a short core reset");
            clear_irq();
            $display("core_reset: block survived a short reset in pass one");
        end else begin
            check(out_count == 0, "P/dS beats from a block lost to a short core reset");
            $display("core_reset: block lost to a short reset in pass one");
        end
        load_enable = 1'b0;

        // Release less than four clk cycles before a pclk edge, so that CORE_READY
        // still reads 0 when a start set up in the first pclk cycle is sampled
        @(posedge pclk);
        #1.1;
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        @(posedge pclk);
        #8.0;
        rst_n = 1'b1;
        out_count = 0;
        load_index = 0;
        early_last = -1;
        load_enable = 1'b1;
        apb_write(ADDRESS_CTRL, 32'd3, error);
        check(error, "start in the first APB cycle after the release accepted");
        expect_read(ADDRESS_IRQ, 32'h3, 32'h2, "IRQ after a refused start");
        expect_read(ADDRESS_CTRL, 32'h1, 32'h0, "CTRL after a refused start");
        repeat (2000) @(posedge clk);
        check(load_index == 0 && out_count == 0 && !irq_done, "a block ran after a refused start");
        load_enable = 1'b0;
        apb_write(ADDRESS_IRQ, 32'h2, error);
        $display("core_reset: start in the first APB cycle after the release refused");

        // A new start runs exactly one block
        apb_read(ADDRESS_STATUS, data);
        check(data[2], "CORE_READY low long after the release");
        start_block(-1);
        finish_block(20000);
        check(out_count == RESULT_BEATS, "P/dS beat count after a core reset");
        clear_irq();
        repeat (3000) @(posedge clk);
        check(out_count == RESULT_BEATS, "more than one block ran");
        $display("core_reset: start after the release ran one block");
    endtask

    // APB reset during a block and in mid-access
    task automatic test_apb_reset();
        reg error;
        reg [31:0] data;
        start_block(-1);
        repeat (3000) @(posedge clk);
        fork
            apb_access(1'b0, ADDRESS_ID, 32'd0, data, error);
            begin
                @(posedge apb_penable);
                #2.2;
                presetn = 1'b0;
                repeat (3) @(posedge pclk);
                #0.1;
                check(!apb_pready, "APB ready high from edge 3 after the APB reset asserted");
                @(posedge pclk);
                #1.3;
                presetn = 1'b1;
            end
        join
        check(data == 32'h41540004, "access across the APB reset");
        apb_write(ADDRESS_CTRL, 32'h2, error);
        wait (out_count == RESULT_BEATS);
        finish_block(2000);
        expect_read(ADDRESS_IRQ, 32'h1, 32'h1, "DONE_PENDING after an APB reset");
        clear_irq();
        $display("apb_reset: block finished and was reported");
    endtask

    // Writeback beats pass through a core reset unchanged
    reg  [512:0] wb_history [0:3];
    reg          wb_check = 1'b0;
    integer      wb_beats = 0;

    always @(posedge clk) begin
        if (wb_check) begin
            check(wb_n_valid == wb_history[1][512], "writeback valid");
            if (wb_n_valid) begin
                check(wb_n_data == wb_history[1][511:0], "writeback data");
                wb_beats = wb_beats + 1;
            end
        end
        wb_history[1] = wb_history[0];
        wb_history[0] = {wb_s_valid, wb_s_data};
    end

    task automatic test_writeback();
        integer step;
        integer part;
        for (step = 0; step < 400; step = step + 1) begin
            @(posedge clk);
            #0.1;
            wb_s_valid = ($urandom % 4) != 0;
            for (part = 0; part < 16; part = part + 1) begin
                wb_s_data[32*part +: 32] = $urandom;
            end
            if (step == 2) begin
                wb_check = 1'b1;
            end
            if (step == 100) begin
                #0.3;
                rst_n = 1'b0;
            end
            if (step == 120) begin
                #0.3;
                rst_n = 1'b1;
            end
        end
        @(posedge clk);
        #0.1;
        wb_s_valid = 1'b0;
        repeat (3) @(posedge clk);
        check(!wb_n_valid, "writeback valid did not empty");
        $display("writeback: %0d beats passed", wb_beats);
    endtask

    // Stalled and random P/dS ready, throttled load stream
    task automatic test_backpressure();
        pds_mode = 1;
        throttle = 30;
        hold_low_from = 40;
        hold_low_cycles = 3000;
        start_block(-1);
        finish_block(40000);
        check(out_count == RESULT_BEATS, "P/dS beat count under back-pressure");
        clear_irq();
        $display("backpressure: %0d beats", out_count);
    endtask

    // Early tlast aborts the block, and the next block runs
    task automatic test_framing();
        start_block(300);
        finish_block(5000);
        check(out_count == 0, "results from an aborted block");
        expect_read(ADDRESS_STATUS, 32'h0B, 32'h0A, "STATUS after an early tlast");
        clear_irq();
        repeat (20) @(posedge clk);
        check(!s_axis_load_tready, "load ready high after an aborted block");
        $display("framing: early tlast aborted the block");
        start_block(-1);
        finish_block(20000);
        check(out_count == RESULT_BEATS, "P/dS beat count after an aborted block");
        expect_read(ADDRESS_STATUS, 32'h0B, 32'h02, "STATUS after a good block");
        clear_irq();
        $display("framing: next block ran");
    endtask

    // Watchdog
    initial begin
        #2000000;
        $display("ERROR: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "block";
        end
        if ($value$plusargs("beats=%s", file_name)) begin
            $readmemh(file_name, beats);
        end else begin
            $display("ERROR: no +beats file");
            $display("BENCH FAIL");
            $finish;
        end
        if ($value$plusargs("expect=%s", file_name)) begin
            $readmemh(file_name, expected);
            have_expected = 1'b1;
        end
        $display("smoke: test %0s, expected data %0s", test_name, have_expected ? "checked" : "not checked");
        reset_all();
        case (test_name)
            "block":        test_block();
            "registers":    test_registers();
            "core_reset":   test_core_reset();
            "apb_reset":    test_apb_reset();
            "writeback":    test_writeback();
            "backpressure": test_backpressure();
            "framing":      test_framing();
            default: begin
                errors = errors + 1;
                $display("ERROR: unknown test");
            end
        endcase
        repeat (20) @(posedge clk);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
