// Block figures crossing bench

`timescale 1ns/1ps

module attn_figures_crossing_tb;

    localparam realtime CORE_PERIOD = 1.111;
    localparam realtime AFTER_WINDOW = 0.050;
    localparam int TARGET_DONES = 20000;
    localparam int MIN_RESET_CAPTURES = 2000;
    localparam int MIN_EARLY_STARTS = 500;
    localparam int MIN_LATE_STARTS = 500;
    localparam int MIN_NORMAL_DONES = 200;
    localparam int STALL_CYCLES = 20000;
    localparam int REPORT_LIMIT = 10;

    localparam [11:0] ADDRESS_CTRL = 12'h000;
    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_IRQ = 12'h008;
    localparam [11:0] ADDRESS_CYCLES = 12'h00C;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic         core_reset_n = 1'b0;
    logic         apb_port_reset_n = 1'b0;
    logic         apb_reset_n = 1'b0;

    logic [11:0]  apb_paddr = 12'd0;
    logic         apb_psel = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite = 1'b0;
    logic [31:0]  apb_pwdata = 32'd0;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire          irq_done;

    wire          start_request;
    wire          done_ack;
    wire          start_ack;
    wire          core_ready;
    wire          busy;
    wire          done_flag;
    wire          load_error;
    wire  [31:0]  cycle_count;

    wire          block_start;
    logic         load_beat = 1'b0;
    logic         frame_error = 1'b0;
    logic         rows_loaded = 1'b0;
    logic         k_stored = 1'b0;
    logic         v_stored = 1'b0;
    logic         credit_available = 1'b1;
    logic         block_sent = 1'b0;
    wire  [7:0]   read_enable;
    wire  [7:0]   read_address;
    wire          word_valid;
    wire  [2:0]   word_op;
    wire  [6:0]   word_tag;
    wire          key_issue;

    // Core clock of the 900 MHz grade
    always begin
        #0.555 clk = 1'b1;
        #0.556 clk = 1'b0;
    end

    // APB clock 8 ps longer than nine core periods, so the phase steps through the core period
    always begin
        #5.004 pclk = 1'b1;
        #5.003 pclk = 1'b0;
    end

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

    // Counts
    int short_blocks = 0;
    int normal_blocks = 0;
    int dones = 0;
    int normal_dones = 0;
    int core_resets = 0;
    int apb_resets = 0;
    int captures = 0;
    int reset_captures = 0;
    int zero_captures = 0;
    int starts = 0;
    int early_starts = 0;
    int late_starts = 0;
    int window_violations = 0;
    int value_violations = 0;
    int unanswered = 0;
    bit stalled = 1'b0;
    realtime smallest_before = 1.0e9;
    realtime smallest_after = 1.0e9;

    // Figures at each done, kept in a ring by done number
    logic [31:0] done_cycles [0:15];
    logic        done_errors [0:15];
    int          captured_done = 0;
    bit          reset_since_done = 1'b0;

    // Load path model and core resets
    // Both run in one process, because the reset times follow the model's plan.
    int          core_cycle = 0;
    int          reset_at = -1;
    int          reset_release = 20;
    int          reset_offset = 0;
    bit          reset_after_done = 1'b0;
    bit          reset_before_done = 1'b0;
    bit          block_open = 1'b0;
    bit          normal_block = 1'b0;
    int          age = 0;
    int          error_at = 0;
    int          rows_at = 0;
    int          k_at = 0;
    int          v_at = 0;
    int          beats_until = 0;
    int          keys_issued = 0;
    int          sent_at = -1;
    int          quiet_cycles = 0;
    logic        done_before = 1'b0;

    task automatic schedule_reset(input int at);
        if ((reset_at < 0) && core_reset_n && (at > core_cycle)) begin
            reset_at = at;
        end
    endtask

    always @(posedge clk) begin
        core_cycle = core_cycle + 1;
        load_beat <= 1'b0;
        frame_error <= 1'b0;
        block_sent <= 1'b0;
        credit_available <= ($urandom_range(7) != 0);

        // Record the figures one edge after done rises
        if (done_flag === 1'b1 && done_before !== 1'b1) begin
            dones++;
            done_cycles[dones % 16] = cycle_count;
            done_errors[dones % 16] = load_error;
            reset_since_done = 1'b0;
            quiet_cycles = 0;
            if (load_error === 1'b0) begin
                normal_dones++;
            end
            if (reset_after_done) begin
                schedule_reset(core_cycle + reset_offset);
                reset_after_done = 1'b0;
            end
            if (dones % 2000 == 0) begin
                $display("crossing: %0d dones, %0d captures, %0d with a core reset between done and capture, %0d violations at %0.1f ns",
                         dones, captures, reset_captures, window_violations + value_violations, $realtime);
            end
        end
        done_before = done_flag;
        if (!core_reset_n) begin
            reset_since_done = 1'b1;
        end

        // Pulse the core reset for 1 to 4 edges, changing just after an edge
        if (core_cycle == reset_at) begin
            core_reset_n <= 1'b0;
            reset_release = core_cycle + $urandom_range(1, 4);
            reset_at = -1;
            core_resets++;
        end else if (core_cycle == reset_release) begin
            core_reset_n <= 1'b1;
        end

        // Step the block
        if (!core_reset_n) begin
            block_open = 1'b0;
            rows_loaded <= 1'b0;
            k_stored <= 1'b0;
            v_stored <= 1'b0;
        end else if (block_start) begin
            block_open = 1'b1;
            age = 0;
            keys_issued = 0;
            sent_at = -1;
            rows_loaded <= 1'b0;
            k_stored <= 1'b0;
            v_stored <= 1'b0;

            // Plan mostly short blocks that a framing error ends, and some whole ones
            normal_block = ($urandom_range(39) == 0);
            rows_at = $urandom_range(3, 30);
            k_at = rows_at + $urandom_range(2, 10);
            if (normal_block) begin
                normal_blocks++;
                beats_until = $urandom_range(20, 200);
                v_at = k_at + $urandom_range(1, 2500);
                error_at = -1;
            end else begin
                short_blocks++;
                error_at = $urandom_range(2, 40);
                beats_until = error_at;
                v_at = -1;
            end

            // Place a reset in the 40 cycles around the done, or rarely anywhere
            reset_after_done = 1'b0;
            reset_before_done = 1'b0;
            if ($urandom_range(99) < 70) begin
                reset_offset = int'($urandom_range(40)) - 15;
                if (reset_offset >= 0) begin
                    reset_after_done = 1'b1;
                end else if (normal_block) begin
                    reset_before_done = 1'b1;
                end else begin
                    schedule_reset(core_cycle + error_at + reset_offset);
                end
            end else if ($urandom_range(99) < 5) begin
                schedule_reset(core_cycle + $urandom_range(1, normal_block ? 6000 : 40));
            end
        end else if (block_open) begin
            age = age + 1;
            if (age <= beats_until) begin
                load_beat <= (age == 1) || (age == error_at) || ($urandom_range(1) == 0);
            end
            if (age == error_at) begin
                frame_error <= 1'b1;
                block_open = 1'b0;
            end
            if (age == rows_at) begin
                rows_loaded <= 1'b1;
            end
            if (age == k_at) begin
                k_stored <= 1'b1;
            end
            if (age == v_at) begin
                v_stored <= 1'b1;
            end

            // Send the last results some cycles after the last key's issue
            if (key_issue) begin
                keys_issued++;
                if (keys_issued == 128) begin
                    sent_at = age + $urandom_range(34, 70);
                    if (reset_before_done) begin
                        schedule_reset(core_cycle + sent_at - age + 2 + reset_offset);
                    end
                end
            end
            if (age == sent_at) begin
                block_sent <= 1'b1;
                block_open = 1'b0;
            end
        end

        // Stop on a stall
        quiet_cycles++;
        if (quiet_cycles > STALL_CYCLES && !stalled) begin
            stalled = 1'b1;
            $error("crossing: no done for %0d core cycles at %0.1f ns", STALL_CYCLES, $realtime);
        end
    end

    // Track when the figures last changed, and the first change after a capture
    realtime last_change = 0.0;
    realtime capture_time = 0.0;
    bit      watch_after = 1'b0;

    always @(cycle_count or load_error) begin
        if (watch_after) begin
            watch_after = 1'b0;
            if ($realtime - capture_time < smallest_after) begin
                smallest_after = $realtime - capture_time;
            end
            if ($realtime - capture_time <= AFTER_WINDOW) begin
                window_violations++;
                if (window_violations + value_violations <= REPORT_LIMIT) begin
                    $error("crossing: figures changed %0.3f ns after the capture edge at %0.3f ns",
                           $realtime - capture_time, capture_time);
                end
            end
        end
        last_change = $realtime;
    end

    // Check every capture of the figures
    int  pclk_cycle = 0;
    int  last_start_cycle = -100;
    int  last_capture_cycle = -100;
    bit  start_counted = 1'b0;

    function automatic bit figures_expected(input logic [31:0] cycles, input logic error);
        int number;
        if (cycles === 32'd0 && error === 1'b0) begin
            return 1'b1;
        end
        for (number = captured_done + 1; number <= dones; number++) begin
            if (cycles === done_cycles[number % 16] && error === done_errors[number % 16]) begin
                return 1'b1;
            end
        end
        return (dones > 0) && (cycles === done_cycles[dones % 16]) && (error === done_errors[dones % 16]);
    endfunction

    task automatic check_capture();
        realtime edge_time;
        realtime lead;
        edge_time = $realtime;
        lead = edge_time - last_change;
        captures++;
        if (reset_since_done) begin
            reset_captures++;
        end
        if (lead < smallest_before) begin
            smallest_before = lead;
        end
        if (lead < CORE_PERIOD) begin
            window_violations++;
            if (window_violations + value_violations <= REPORT_LIMIT) begin
                $error("crossing: figures changed %0.3f ns before the capture edge at %0.3f ns", lead, edge_time);
            end
        end
        capture_time = edge_time;
        watch_after = 1'b1;

        // Compare what the registers took with the figures at the done
        @(negedge pclk);
        if (!figures_expected(u_apb_regs.block_cycles, u_apb_regs.block_error)) begin
            value_violations++;
            if (window_violations + value_violations <= REPORT_LIMIT) begin
                $error("crossing: capture at %0.3f ns took cycles %0d error %b, the done had cycles %0d error %b",
                       edge_time, u_apb_regs.block_cycles, u_apb_regs.block_error,
                       done_cycles[dones % 16], done_errors[dones % 16]);
            end
        end
        if (u_apb_regs.block_cycles === 32'd0) begin
            zero_captures++;
        end
        captured_done = dones;
    endtask

    always @(posedge pclk) begin
        pclk_cycle++;

        // Count starts that the APB side accepts near a capture
        if (apb_reset_n && u_apb_regs.write_ctrl && apb_pwdata[0] && !u_apb_regs.start_blocked) begin
            starts++;
            last_start_cycle = pclk_cycle;
            start_counted = 1'b0;
            if (pclk_cycle - last_capture_cycle <= 3) begin
                late_starts++;
                start_counted = 1'b1;
            end
        end

        if (apb_reset_n && u_apb_regs.done_event === 1'b1) begin
            last_capture_cycle = pclk_cycle;
            if (pclk_cycle - last_start_cycle <= 3 && !start_counted) begin
                early_starts++;
                start_counted = 1'b1;
            end
            fork
                check_capture();
            join_none
        end
    end

    // Assert the APB resets rarely, the logic one edge after the port, as the top's reset control does
    int apb_reset_at = -1;
    int apb_reset_release = 8;

    always @(posedge pclk) begin
        apb_reset_n <= apb_port_reset_n;
        if (pclk_cycle == apb_reset_at) begin
            apb_port_reset_n <= 1'b0;
            apb_reset_release = pclk_cycle + $urandom_range(2, 5);
            apb_reset_at = -1;
            apb_resets++;
        end else if (pclk_cycle == apb_reset_release) begin
            apb_port_reset_n <= 1'b1;
        end
        if (apb_reset_at < 0 && apb_port_reset_n && $urandom_range(3999) == 0) begin
            apb_reset_at = pclk_cycle + 1;
        end
    end

    // APB3 master
    task automatic apb_transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
        int waited;
        apb_paddr <= address;
        apb_pwrite <= write;
        apb_pwdata <= data;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 200);
        if (apb_pready !== 1'b1) begin
            unanswered++;
            $error("crossing: APB transfer to 0x%03h not answered at %0.1f ns", address, $realtime);
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic write_start();
        apb_transfer(ADDRESS_CTRL, 1'b1, 32'h3);
    endtask

    // Run blocks, start them again after each done, and write starts blindly
    int action;
    int attempt;

    initial begin
        $display("crossing: core period %0.3f ns, APB period 10.007 ns, phase step 8 ps a pclk cycle", CORE_PERIOD);
        repeat (12) @(posedge pclk);
        $display("crossing: both resets released, running until %0d dones", TARGET_DONES);
        write_start();
        while (dones < TARGET_DONES && !stalled) begin
            if (irq_done) begin
                repeat ($urandom_range(3)) @(posedge pclk);
                apb_transfer(ADDRESS_IRQ, 1'b1, 32'h3);
                write_start();
            end else if (done_flag || u_apb_regs.done_sync) begin
                // Hit the edges around a capture with starts
                repeat ($urandom_range(2)) @(posedge pclk);
                for (attempt = 0; attempt < 3; attempt++) begin
                    write_start();
                end
            end else begin
                action = $urandom_range(15);
                if (action < 2) begin
                    write_start();
                end else if (action < 4) begin
                    apb_transfer(ADDRESS_STATUS, 1'b0, 32'd0);
                end else if (action < 5) begin
                    apb_transfer(ADDRESS_CYCLES, 1'b0, 32'd0);
                end else begin
                    @(posedge pclk);
                end
            end
        end
        repeat (4) @(posedge pclk);

        $display("crossing: blocks %0d (%0d short, %0d whole), dones %0d (%0d without load error)",
                 short_blocks + normal_blocks, short_blocks, normal_blocks, dones, normal_dones);
        $display("crossing: core resets %0d, APB resets %0d", core_resets, apb_resets);
        $display("crossing: captures %0d, with a core reset between done and capture %0d, of value 0 %0d",
                 captures, reset_captures, zero_captures);
        $display("crossing: starts accepted %0d, in the 3 pclk cycles up to and at a capture edge %0d, in the 3 after it %0d",
                 starts, early_starts, late_starts);
        $display("crossing: smallest time from a figures change to a capture edge %0.3f ns, from a capture edge to a change %0.3f ns",
                 smallest_before, smallest_after);
        $display("crossing: violations %0d (%0d in the window, %0d of value)",
                 window_violations + value_violations, window_violations, value_violations);
        if (window_violations + value_violations == 0 && !stalled && unanswered == 0 && reset_captures >= MIN_RESET_CAPTURES
                && early_starts >= MIN_EARLY_STARTS && late_starts >= MIN_LATE_STARTS && normal_dones >= MIN_NORMAL_DONES) begin
            $display("CROSSING PASS");
        end else begin
            if (reset_captures < MIN_RESET_CAPTURES || early_starts < MIN_EARLY_STARTS || late_starts < MIN_LATE_STARTS
                    || normal_dones < MIN_NORMAL_DONES) begin
                $error("crossing: too few cases, at least %0d captures after a core reset, %0d starts up to a capture, %0d after one and %0d whole blocks are needed",
                       MIN_RESET_CAPTURES, MIN_EARLY_STARTS, MIN_LATE_STARTS, MIN_NORMAL_DONES);
            end
            $display("CROSSING FAIL");
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #20ms;
        $error("crossing: watchdog at %0.1f ns", $realtime);
        $display("CROSSING FAIL");
        $finish;
    end

endmodule
