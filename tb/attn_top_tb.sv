// Top-level testbench

module attn_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

`include "attn_config.vh"

    // Block geometry
    localparam integer ROW_BEATS = 192;
    localparam integer LOAD_BEATS = 1216;
    localparam integer PDS_BEATS = 512;
    localparam integer CASES = 8;

    // Register map
    localparam logic [11:0] CTRL = 12'h000;
    localparam logic [11:0] STATUS = 12'h004;
    localparam logic [11:0] IRQ = 12'h008;
    localparam logic [11:0] CYCLES = 12'h00C;
    localparam logic [11:0] ID = 12'h010;
    localparam logic [31:0] ID_VALUE = 32'h41540000 + LANES;

    // Register fields
    localparam logic [31:0] START = 32'h1;
    localparam logic [31:0] IRQ_EN = 32'h2;
    localparam logic [31:0] BUSY = 32'h1;
    localparam logic [31:0] DONE = 32'h2;
    localparam logic [31:0] CORE_READY = 32'h4;
    localparam logic [31:0] LOAD_ERR = 32'h8;
    localparam logic [31:0] START_ERR = 32'h10;
    localparam logic [31:0] DONE_PENDING = 32'h1;
    localparam logic [31:0] START_ERR_PENDING = 32'h2;

    // Cases written by the reference model
    localparam integer RANDOM0 = 0;
    localparam integer RANDOM1 = 1;
    localparam integer RANDOM2 = 2;
    localparam integer RANDOM3 = 3;
    localparam integer SPECIAL = 4;
    localparam integer CORNERS = 5;
    localparam integer LSE_BELOW = 6;
    localparam integer LSE_ABOVE = 7;
    string case_names [CASES] = '{"block_random0", "block_random1", "block_random2", "block_random3", "block_special",
                                  "block_corners", "block_lse_below", "block_lse_above"};

    // Clocks
    real clk_period = 1.25;
    real pclk_period = 10.0;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    // Resets
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    // APB
    logic [11:0] apb_paddr = 12'h0;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'h0;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    // Load stream
    logic [255:0] s_axis_load_tdata = 256'h0;
    logic s_axis_load_tvalid = 1'b0;
    logic s_axis_load_tlast = 1'b0;
    wire s_axis_load_tready;

    // P/dS stream
    wire [127:0] m_axis_pds_tdata;
    wire m_axis_pds_tvalid;
    wire m_axis_pds_tlast;
    logic m_axis_pds_tready = 1'b0;

    wire irq_done;

    // Writeback pass-through
    logic [511:0] wb_s_data = 512'h0;
    logic wb_s_valid = 1'b0;
    wire [511:0] wb_n_data;
    wire wb_n_valid;

    // Scan, held off
    logic scan_en = 1'b0;
    logic scan_mode = 1'b0;
    logic [16:0] scan_in = 17'h0;
    wire [16:0] scan_out;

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
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .scan_in            (scan_in),
        .scan_out           (scan_out)
    );

    // ------------------------------------------------------------------
    // Reporting

    longint cycle = 0;
    longint pclk_cycle = 0;
    int errors = 0;
    string test_name = "workload";
    int seed = 1;

    task automatic note(input string message);
        $display("[%10.3f ns] %s", $realtime, message);
    endtask

    task automatic finish_bench();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d checks failed in test %s", errors, test_name);
            $error("%0d checks failed in test %s", errors, test_name);
        end
        $finish;
    endtask

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL [%10.3f ns, clk cycle %0d] %s", $realtime, cycle, message);
    endtask

    // Stop after twenty failures
    always begin
        wait (errors >= 20);
        finish_bench();
    end

    // ------------------------------------------------------------------
    // Clocks

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    // Start pclk at an odd phase so that its edges never meet those of clk
    initial begin
        #3.71;
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge pclk)
        pclk_cycle <= pclk_cycle + 1;

    // ------------------------------------------------------------------
    // Case data

    logic [255:0] load_data [CASES * LOAD_BEATS];
    logic [127:0] pds_data [CASES * PDS_BEATS];
    logic [255:0] load_file [LOAD_BEATS];
    logic [127:0] pds_file [PDS_BEATS];

    // Fill with a marker first, so that a missing or short file is caught
    task automatic read_case(input int index);
        string path;
        foreach (load_file[i])
            load_file[i] = {8{32'hDEADBEEF}};
        foreach (pds_file[i])
            pds_file[i] = {4{32'hDEADBEEF}};
        path = {"tests/cases/", case_names[index], ".load.hex"};
        $readmemh(path, load_file);
        if (load_file[0] === {8{32'hDEADBEEF}} || load_file[LOAD_BEATS - 1] === {8{32'hDEADBEEF}})
            fail({"case file missing or short: ", path});
        path = {"tests/cases/", case_names[index], ".pds.hex"};
        $readmemh(path, pds_file);
        if (pds_file[0] === {4{32'hDEADBEEF}} || pds_file[PDS_BEATS - 1] === {4{32'hDEADBEEF}})
            fail({"case file missing or short: ", path});
        for (int i = 0; i < LOAD_BEATS; i++)
            load_data[index * LOAD_BEATS + i] = load_file[i];
        for (int i = 0; i < PDS_BEATS; i++)
            pds_data[index * PDS_BEATS + i] = pds_file[i];
    endtask

    // ------------------------------------------------------------------
    // Scoreboard state

    bit judge_core = 0;
    bit judge_apb = 0;

    // Load side
    bit load_open = 0;
    int load_beat = 0;
    bit strict_rate = 0;
    longint first_beat_cycle = 0;
    longint prev_beat_cycle = 0;
    longint row_phase_cycles = 0;
    longint key_gap_cycles = 0;
    longint kv_phase_cycles = 0;
    longint key_start_cycle = 0;

    // Result side
    bit pds_open = 0;
    int pds_case = 0;
    int pds_beat = 0;
    longint first_pds_cycle = 0;
    longint last_pds_cycle = 0;
    bit pds_stalled = 0;
    logic [127:0] pds_held_data = '0;
    logic pds_held_last = 1'b0;

    // Block outcome
    bit block_aborted = 0;
    bit block_lost = 0;
    bit done_allowed = 0;
    longint block_end_cycle = 0;
    longint irq_rise_cycle = 0;
    realtime irq_rise_time = 0.0;
    realtime block_end_time = 0.0;
    logic [31:0] cycles_shadow = '0;

    // Register shadows
    bit irq_en_shadow = 0;
    bit start_err_shadow = 0;
    bit load_err_shadow = 0;

    // ------------------------------------------------------------------
    // Core-domain checks

    task automatic accept_load_beat();
        bit ended;
        bit aborted;
        longint gap;

        gap = cycle - prev_beat_cycle;
        if (load_beat == 0) begin
            first_beat_cycle = cycle;
        end else begin
            if (load_beat < ROW_BEATS && gap < 2)
                fail($sformatf("row beat %0d accepted %0d cycle after row beat %0d, row beats must be at least two cycles apart",
                               load_beat, gap, load_beat - 1));
            if (strict_rate && load_beat < ROW_BEATS && gap != 2)
                fail($sformatf("row beat %0d accepted %0d cycles after the previous one with tvalid held high, expected 2",
                               load_beat, gap));
            if (strict_rate && load_beat > ROW_BEATS && gap != 1)
                fail($sformatf("K/V beat %0d accepted %0d cycles after the previous one with tvalid held high, expected 1",
                               load_beat, gap));
        end
        if (load_beat == ROW_BEATS - 1)
            row_phase_cycles = cycle - first_beat_cycle + 1;
        if (load_beat == ROW_BEATS) begin
            key_gap_cycles = gap;
            key_start_cycle = cycle;
        end
        prev_beat_cycle = cycle;

        ended = 0;
        aborted = 0;
        if (s_axis_load_tlast !== 1'b0 && load_beat != LOAD_BEATS - 1) begin
            ended = 1;
            aborted = 1;
        end
        if (load_beat == LOAD_BEATS - 1) begin
            ended = 1;
            aborted = s_axis_load_tlast !== 1'b1;
            kv_phase_cycles = cycle - key_start_cycle + 1;
        end
        load_beat++;

        if (ended) begin
            load_open = 0;
            if (aborted) begin
                block_aborted = 1;
                block_end_cycle = cycle;
                if (pds_beat != 0)
                    fail($sformatf("aborted block had already sent %0d P/dS beats", pds_beat));
                pds_open = 0;
                done_allowed = 1;
                block_end_time = $realtime;
            end
        end
    endtask

    task automatic check_pds_beat();
        logic [127:0] expected;
        int key;
        expected = pds_data[pds_case * PDS_BEATS + pds_beat];
        key = pds_beat / 4;
        if (m_axis_pds_tdata !== expected) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (m_axis_pds_tdata[32 * slot +: 32] !== expected[32 * slot +: 32])
                    fail($sformatf("%s key %0d tile %0d (beat %0d): expected P %h dS %h, got P %h dS %h",
                                   case_names[pds_case], key, 4 * (pds_beat % 4) + slot, pds_beat,
                                   expected[32 * slot +: 16], expected[32 * slot + 16 +: 16],
                                   m_axis_pds_tdata[32 * slot +: 16], m_axis_pds_tdata[32 * slot + 16 +: 16]));
            end
        end
        if (m_axis_pds_tlast !== (pds_beat == PDS_BEATS - 1))
            fail($sformatf("m_axis_pds_tlast is %b on beat %0d", m_axis_pds_tlast, pds_beat));
        if (pds_beat == 0)
            first_pds_cycle = cycle;
        last_pds_cycle = cycle;
        pds_beat++;
        if (pds_beat == PDS_BEATS) begin
            pds_open = 0;
            done_allowed = 1;
            block_end_cycle = cycle;
            block_end_time = $realtime;
        end
    endtask

    // Edges of each clock since its reset input last changed. They count
    // nonblocking, so a process woken by the same edge reads the edges before it.
    int core_fall_edges = 0;
    int apb_fall_edges = 0;
    int apb_rise_edges = 0;
    bit core_cut_pending = 1;
    int tready_low_edge = 0;
    int tvalid_low_edge = 0;

    always @(posedge clk)
        core_fall_edges <= core_fall_edges + 1;

    always @(posedge pclk) begin
        apb_fall_edges <= apb_fall_edges + 1;
        apb_rise_edges <= apb_rise_edges + 1;
    end

    always @(negedge rst_n) begin
        core_fall_edges = 0;
        core_cut_pending = 1;
        tready_low_edge = s_axis_load_tready === 1'b1 ? 0 : -1;
        tvalid_low_edge = m_axis_pds_tvalid === 1'b1 ? 0 : -1;
        pds_stalled = 0;
    end

    always @(negedge presetn)
        apb_fall_edges = 0;

    always @(posedge presetn)
        apb_rise_edges = 0;

    // Handshake outputs come from registers, so they change only at their own clock edge
    realtime clk_rise_time = -1.0;
    realtime pclk_rise_time = -1.0;

    always @(posedge clk)
        clk_rise_time = $realtime;

    always @(posedge pclk)
        pclk_rise_time = $realtime;

    always @(s_axis_load_tready)
        if ($realtime > 0.0 && $realtime != clk_rise_time)
            fail($sformatf("s_axis_load_tready changed to %b between clk edges (last edge at %0.3f ns)",
                           s_axis_load_tready, clk_rise_time));

    always @(m_axis_pds_tvalid)
        if ($realtime > 0.0 && $realtime != clk_rise_time)
            fail($sformatf("m_axis_pds_tvalid changed to %b between clk edges (last edge at %0.3f ns)",
                           m_axis_pds_tvalid, clk_rise_time));

    always @(apb_pready)
        if ($realtime > 0.0 && $realtime != pclk_rise_time)
            fail($sformatf("apb_pready changed to %b between pclk edges (last edge at %0.3f ns)",
                           apb_pready, pclk_rise_time));

    always @(irq_done)
        if ($realtime > 0.0 && $realtime != pclk_rise_time)
            fail($sformatf("irq_done changed to %b between pclk edges (last edge at %0.3f ns)",
                           irq_done, pclk_rise_time));

    always begin : core_monitor
        int edge_number;

        @(posedge clk);
        edge_number = core_fall_edges + 1;

        // Load tready and P/dS tvalid are 0 from edge 3 after rst_n falls, and a
        // block that was open is lost. Transfers at edges 1 to 3 still count.
        if (!rst_n && edge_number >= 4) begin
            if (s_axis_load_tready !== 1'b0)
                fail($sformatf("s_axis_load_tready is %b at clk edge %0d after rst_n fell, expected 0 from edge 3",
                               s_axis_load_tready, edge_number));
            if (m_axis_pds_tvalid !== 1'b0)
                fail($sformatf("m_axis_pds_tvalid is %b at clk edge %0d after rst_n fell, expected 0 from edge 3",
                               m_axis_pds_tvalid, edge_number));
        end
        if (!rst_n && edge_number <= 4) begin
            if (tready_low_edge == 0 && s_axis_load_tready === 1'b0)
                tready_low_edge = edge_number - 1;
            if (tvalid_low_edge == 0 && m_axis_pds_tvalid === 1'b0)
                tvalid_low_edge = edge_number - 1;
        end
        if (edge_number >= 4 && core_cut_pending) begin
            core_cut_pending = 0;
            if (judge_core && (load_open || pds_open)) begin
                block_lost = 1;
                note($sformatf("block lost to the core reset after %0d load beats and %0d P/dS beats", load_beat, pds_beat));
            end
            load_open = 0;
            pds_open = 0;
            if (judge_core && tready_low_edge >= 0)
                note($sformatf("load tready low from clk edge %0d after rst_n fell", tready_low_edge));
            if (judge_core && tvalid_low_edge >= 0)
                note($sformatf("P/dS tvalid low from clk edge %0d after rst_n fell", tvalid_low_edge));
        end

        if (judge_core) begin
            // Handshake outputs
            if ($isunknown(s_axis_load_tready))
                fail("s_axis_load_tready is unknown");
            if ($isunknown(m_axis_pds_tvalid))
                fail("m_axis_pds_tvalid is unknown");

            // Load stream
            if (s_axis_load_tready === 1'b1 && !load_open)
                fail($sformatf("s_axis_load_tready is high outside the load of a started block (%0d beats taken)", load_beat));
            if (s_axis_load_tvalid && s_axis_load_tready === 1'b1 && load_open)
                accept_load_beat();

            // P/dS stream. A core reset may cut a waiting beat.
            if (rst_n && pds_stalled) begin
                if (m_axis_pds_tvalid !== 1'b1)
                    fail($sformatf("m_axis_pds_tvalid fell before tready on beat %0d", pds_beat));
                else if (m_axis_pds_tdata !== pds_held_data || m_axis_pds_tlast !== pds_held_last)
                    fail($sformatf("m_axis_pds_tdata or tlast changed while stalled on beat %0d", pds_beat));
            end
            if (m_axis_pds_tvalid === 1'b1) begin
                if (!pds_open)
                    fail($sformatf("m_axis_pds_tvalid is high with no result due (%0d beats of the block taken)", pds_beat));
                else if (m_axis_pds_tready)
                    check_pds_beat();
            end
            pds_stalled = m_axis_pds_tvalid === 1'b1 && !m_axis_pds_tready && rst_n;
            pds_held_data = m_axis_pds_tdata;
            pds_held_last = m_axis_pds_tlast;
        end
    end

    // ------------------------------------------------------------------
    // Writeback pass-through: a two-stage model with no reset

    logic wb_valid1 = 1'b0;
    logic wb_valid2 = 1'b0;
    logic [511:0] wb_data1 = '0;
    logic [511:0] wb_data2 = '0;
    bit wb_valid1_known = 0;
    bit wb_valid2_known = 0;
    bit wb_data1_known = 0;
    bit wb_data2_known = 0;
    longint wb_beats = 0;
    int wb_percent = 50;

    always begin : writeback_monitor
        @(posedge clk);

        // Compare the outputs with the model
        if (wb_valid2_known && wb_n_valid !== wb_valid2)
            fail($sformatf("wb_n_valid is %b, expected %b (wb_s_valid two cycles earlier)", wb_n_valid, wb_valid2));
        if (wb_valid2_known && wb_data2_known && wb_n_data !== wb_data2)
            fail($sformatf("wb_n_data differs from the last valid beat (wb_n_valid %b): expected %h, got %h",
                           wb_valid2, wb_data2, wb_n_data));
        if (wb_valid2_known && wb_valid2)
            wb_beats++;

        // Advance the model by one edge
        if (!wb_valid1_known)
            wb_data2_known = 0;
        else if (wb_valid1) begin
            wb_data2 = wb_data1;
            wb_data2_known = wb_data1_known;
        end
        wb_valid2 = wb_valid1;
        wb_valid2_known = wb_valid1_known;
        if (wb_s_valid === 1'b1) begin
            wb_data1 = wb_s_data;
            wb_data1_known = 1;
        end
        wb_valid1 = wb_s_valid;
        wb_valid1_known = !$isunknown(wb_s_valid);
    end

    // Drive random traffic, with random data also in idle cycles
    always @(negedge clk) begin
        for (int i = 0; i < 16; i++)
            wb_s_data[32 * i +: 32] = $urandom;
        wb_s_valid = $urandom_range(0, 99) < wb_percent;
    end

    // ------------------------------------------------------------------
    // APB-domain checks

    bit irq_prev = 0;

    always begin : apb_monitor
        int edge_number;
        int rise_number;
        bit normal;

        @(posedge pclk);
        edge_number = apb_fall_edges + 1;
        rise_number = presetn ? apb_rise_edges + 1 : 0;

        // apb_pready is 0 from edge 3 after presetn falls until it follows its
        // register again from edge 3 after presetn rises
        if (edge_number >= 4 && (!presetn || rise_number <= 3) && apb_pready !== 1'b0)
            fail($sformatf("apb_pready is %b at pclk edge %0d after presetn fell, expected 0 from edge 3",
                           apb_pready, edge_number));

        // The registers and irq_done reset at edge 4 and run again from edge 4 after the release
        if (edge_number >= 5 && (!presetn || rise_number <= 4) && irq_done !== 1'b0)
            fail($sformatf("irq_done is %b at pclk edge %0d after presetn fell, expected 0 from edge 4",
                           irq_done, edge_number));
        if (edge_number == 5) begin
            irq_en_shadow = 0;
            start_err_shadow = 0;
            load_err_shadow = 0;
            cycles_shadow = 0;
        end

        normal = presetn ? rise_number > 4 : edge_number <= 4;
        if (judge_apb && normal) begin
            if ($isunknown(irq_done))
                fail("irq_done is unknown");
            if (irq_done === 1'b1 && !irq_en_shadow)
                fail("irq_done is high while CTRL.IRQ_EN is 0");
            if (irq_done === 1'b1 && !done_allowed)
                fail("irq_done is high with no finished block pending");
            if (irq_prev && irq_done === 1'b0 && irq_en_shadow && done_allowed)
                fail("irq_done fell with no clear and IRQ_EN still set");
        end
        irq_prev = irq_done === 1'b1;
    end

    always begin
        @(posedge irq_done);
        irq_rise_cycle = cycle;
        irq_rise_time = $realtime;
    end

    // ------------------------------------------------------------------
    // APB master

    realtime apb_free_time = -1.0;

    task automatic block_started(input int case_index);
        load_open = 1;
        load_beat = 0;
        pds_open = 1;
        pds_case = case_index;
        pds_beat = 0;
        block_aborted = 0;
        block_lost = 0;
        done_allowed = 0;
    endtask

    int start_case = 0;

    // A start that the core must drop opens no load window
    bit starts_dropped = 0;

    // Requests to the APB master
    bit apb_request = 0;
    bit apb_request_write = 0;
    logic [11:0] apb_request_address = '0;
    logic [31:0] apb_request_data = '0;
    logic apb_request_error = 1'b0;
    bit apb_request_either = 0;
    logic [31:0] apb_request_expected = '0;
    logic [31:0] apb_request_mask = '0;
    string apb_request_what = "";
    logic [31:0] apb_response_data = '0;
    logic apb_response_error = 1'b0;
    event apb_sampled;
    event apb_completed;

    // One access, whose outcome the master checks
    task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input logic error, input logic [31:0] expected, input logic [31:0] mask,
                               input string what, input bit either = 0);
        wait (!apb_request);
        apb_request_either = either;
        apb_request_write = write;
        apb_request_address = {address[11:2], 2'($urandom_range(0, 3))};
        apb_request_data = wdata;
        apb_request_error = error;
        apb_request_expected = expected;
        apb_request_mask = mask;
        apb_request_what = what;
        apb_request = 1;
        wait (!apb_request);
    endtask

    // Setup and access phases driven on the falling edge of pclk. The slave
    // samples the access one edge before PREADY, and a write takes effect there.
    // An access that reaches the slave before it runs again after presetn rises
    // is sampled at the edge at which it runs, so it takes more wait states.
    always begin : apb_master
        int waits;
        int expected_waits;
        bit write;
        bit start;
        bit opened;
        bit either;
        logic [11:0] address;
        logic [31:0] wdata;

        wait (apb_request);
        write = apb_request_write;
        address = apb_request_address;
        wdata = apb_request_data;
        start = write && address[11:2] == CTRL[11:2] && wdata[0];
        either = apb_request_either;
        opened = 0;
        if ($realtime != apb_free_time)
            @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? wdata : $urandom;
        @(posedge pclk);
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        expected_waits = 0;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1)
                break;
            if (apb_pready !== 1'b0)
                fail($sformatf("apb_pready is unknown in the access phase at %h", address));
            waits++;
            if (waits > 8) begin
                fail($sformatf("no apb_pready within 8 wait states at %h", address));
                break;
            end
            if (expected_waits > 0 || !presetn || apb_rise_edges < 3)
                continue;
            expected_waits = waits;

            // Open the load window before the core can raise tready
            -> apb_sampled;
            if (start && (either || !apb_request_error) && !starts_dropped && !load_open && !pds_open) begin
                block_started(start_case);
                opened = 1;
            end

            // Shadows follow the registers, which change at this edge
            @(negedge pclk);
            if (write && address[11:2] == CTRL[11:2] && !either && !apb_request_error)
                irq_en_shadow = wdata[1];
            if (start && !either && apb_request_error)
                start_err_shadow = 1;
            if (write && address[11:2] == IRQ[11:2] && wdata[0])
                done_allowed = 0;
            if (write && address[11:2] == IRQ[11:2] && wdata[1])
                start_err_shadow = 0;
        end
        -> apb_completed;
        if (waits != expected_waits)
            fail($sformatf("%s: %s at %h took %0d wait states, expected %0d", apb_request_what,
                           write ? "write" : "read", address, waits, expected_waits));
        apb_response_data = apb_prdata;
        apb_response_error = apb_pslverr;
        if ($isunknown(apb_response_error))
            fail($sformatf("apb_pslverr is unknown at %h", address));
        if (!write && $isunknown(apb_response_data))
            fail($sformatf("apb_prdata is unknown at %h: %h", address, apb_response_data));
        if (!either && apb_response_error !== apb_request_error)
            fail($sformatf("%s: %s at %h gave apb_pslverr %b, expected %b", apb_request_what,
                           write ? "write" : "read", address, apb_response_error, apb_request_error));
        if (!write && (apb_response_data & apb_request_mask) !== (apb_request_expected & apb_request_mask))
            fail($sformatf("%s: read %h at %h, expected %h (mask %h)", apb_request_what, apb_response_data, address,
                           apb_request_expected & apb_request_mask, apb_request_mask));
        if (opened && apb_response_error === 1'b1) begin
            load_open = 0;
            pds_open = 0;
            if (load_beat != 0)
                fail("a refused start took load beats");
        end

        // Either outcome updates the shadows as the slave answered
        if (either && start && apb_response_error === 1'b1)
            start_err_shadow = 1;
        if (either && write && address[11:2] == CTRL[11:2] && apb_response_error === 1'b0)
            irq_en_shadow = wdata[1];

        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = 12'($urandom);
        apb_pwrite = 1'($urandom);
        apb_pwdata = $urandom;
        apb_free_time = $realtime;
        apb_request = 0;
    end

    // Put the setup phase of the next access in the first pclk cycle after a reset ends
    task automatic first_cycle_after_release();
        @(posedge pclk);
        @(negedge pclk);
        apb_free_time = $realtime;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
        apb_checked(1, address, data, expect_error, 0, 0, "write");
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_checked(0, address, 0, 0, 0, 0, "read");
        data = apb_response_data;
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input string what);
        apb_checked(0, address, 0, 0, expected, mask, what);
    endtask

    // Expected STATUS from the shadows
    task automatic expect_status(input bit busy, input bit done, input string what);
        logic [31:0] expected;
        logic [31:0] mask;
        expected = CORE_READY | (busy ? BUSY : 0) | (done ? DONE : 0) | (start_err_shadow ? START_ERR : 0)
                 | (load_err_shadow ? LOAD_ERR : 0);
        mask = 32'hFFFFFFFF;
        expect_read(STATUS, expected, mask, what);
    endtask

    task automatic pclk_edges(input int count);
        repeat (count) @(posedge pclk);
    endtask

    task automatic wait_core_ready(input string what);
        logic [31:0] data;
        int polls;
        polls = 0;
        forever begin
            apb_read(STATUS, data);
            if (data[2])
                break;
            if ((data & ~START_ERR & ~LOAD_ERR) !== 32'h0)
                fail($sformatf("%s: STATUS %h before CORE_READY, expected no flag but START_ERR or LOAD_ERR", what, data));
            polls++;
            if (polls > 40) begin
                fail($sformatf("%s: CORE_READY never rose", what));
                break;
            end
        end
    endtask

    // Poll STATUS until CORE_READY reads 0, then START must read 0
    task automatic expect_start_dropped(input string what);
        logic [31:0] data;
        int polls;
        polls = 0;
        forever begin
            apb_read(STATUS, data);
            if (!data[2])
                break;
            polls++;
            if (polls > 10) begin
                fail($sformatf("%s: CORE_READY never read 0", what));
                break;
            end
        end
        expect_read(CTRL, irq_en_shadow ? IRQ_EN : 0, 32'hFFFFFFFF, {what, ": CTRL once CORE_READY reads 0"});
    endtask

    // A write that may be refused or accepted
    task automatic apb_write_either(input logic [11:0] address, input logic [31:0] data);
        apb_checked(1, address, data, 0, 0, 0, "write", 1);
    endtask

    // ------------------------------------------------------------------
    // Stream drivers

    bit load_cancel = 0;
    bit load_driver_busy = 0;
    int gap_percent = 0;
    int long_gap_beat [3] = '{-1, -1, -1};
    int long_gap_cycles [3] = '{0, 0, 0};
    realtime load_free_time = -1.0;

    task automatic load_idle_data();
        for (int i = 0; i < 8; i++)
            s_axis_load_tdata[32 * i +: 32] = $urandom;
        s_axis_load_tlast = 1'($urandom_range(0, 1));
    endtask

    typedef struct {
        int case_index;
        int early_tlast;
        bit drop_tlast;
        bit keep_offering;
    } load_command_t;

    load_command_t load_queue [$];
    int load_queued = 0;

    // Queue one block. With early_tlast at -1 tlast comes on beat 1215 alone, unless
    // drop_tlast. With keep_offering the beats after the last stay offered until cancelled.
    task automatic drive_load(input int case_index, input int early_tlast, input bit drop_tlast,
                              input bit keep_offering);
        load_command_t command;
        command.case_index = case_index;
        command.early_tlast = early_tlast;
        command.drop_tlast = drop_tlast;
        command.keep_offering = keep_offering;
        load_queue.push_back(command);
        load_queued++;
    endtask

    always begin : load_driver
        load_command_t command;
        int beat;
        int gap;
        int final_beat;
        bit taken;

        wait (load_queued > 0);
        command = load_queue.pop_front();
        load_queued--;
        load_driver_busy = 1;
        final_beat = command.early_tlast >= 0 ? command.early_tlast : LOAD_BEATS - 1;
        if ($realtime != load_free_time)
            @(negedge clk);
        beat = 0;
        while (!load_cancel) begin
            // Insert the gap before this beat
            gap = 0;
            if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
                gap = $urandom_range(1, 4);
            for (int i = 0; i < 3; i++)
                if (long_gap_beat[i] == beat)
                    gap = long_gap_cycles[i];
            for (int i = 0; i < gap && !load_cancel; i++) begin
                s_axis_load_tvalid = 1'b0;
                load_idle_data();
                @(negedge clk);
            end
            if (load_cancel)
                break;

            // Offer the beat until it is taken
            s_axis_load_tvalid = 1'b1;
            if (beat < LOAD_BEATS) begin
                s_axis_load_tdata = load_data[command.case_index * LOAD_BEATS + beat];
                s_axis_load_tlast = (beat == command.early_tlast) || (beat == LOAD_BEATS - 1 && !command.drop_tlast);
            end else begin
                for (int i = 0; i < 8; i++)
                    s_axis_load_tdata[32 * i +: 32] = $urandom;
                s_axis_load_tlast = 1'b0;
            end
            taken = 0;
            while (!taken && !load_cancel) begin
                @(posedge clk);
                taken = s_axis_load_tready === 1'b1;
                @(negedge clk);
            end
            if (taken && beat == final_beat && !command.keep_offering)
                break;
            if (taken)
                beat++;
        end

        // Leave tvalid high only when the next block follows at once
        if (load_cancel || load_queued == 0) begin
            s_axis_load_tvalid = 1'b0;
            load_idle_data();
        end
        load_free_time = $realtime;
        load_driver_busy = 0;
    end

    task automatic cancel_load();
        load_cancel = 1;
        load_queue.delete();
        load_queued = 0;
        wait (!load_driver_busy);
        load_cancel = 0;
    endtask

    // Ready for the P/dS stream
    int pds_ready_percent = 100;
    bit pds_hold_low = 0;

    always @(negedge clk)
        m_axis_pds_tready = !pds_hold_low && ($urandom_range(0, 99) < pds_ready_percent);

    // ------------------------------------------------------------------
    // Block-level steps

    task automatic start_block(input int case_index, input bit irq_enable);
        start_case = case_index;
        apb_write(CTRL, START | (irq_enable ? IRQ_EN : 0), 0);
        note($sformatf("block %s started", case_names[case_index]));
    endtask

    task automatic wait_irq(input int max_cycles, input string what);
        longint limit;
        limit = cycle + longint'(max_cycles);
        while (irq_done !== 1'b1 && cycle < limit)
            @(posedge clk);
        if (irq_done !== 1'b1)
            fail($sformatf("%s: irq_done did not rise within %0d cycles (load beats %0d, P/dS beats %0d)",
                           what, max_cycles, load_beat, pds_beat));
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // CYCLES runs from the first beat to the core's done, two edges after the
    // last P/dS beat, or at most 256 cycles after the last beat of an aborted block.
    task automatic check_cycles(input string what);
        logic [31:0] data;
        longint low;
        longint high;
        low = block_end_cycle - first_beat_cycle + (block_aborted ? 0 : 2);
        high = low + (block_aborted ? 256 : 0);
        apb_read(CYCLES, data);
        if (longint'(data) < low || longint'(data) > high)
            fail($sformatf("%s: CYCLES %0d, expected %0d to %0d", what, data, low, high));
        else
            note($sformatf("%s: CYCLES %0d", what, data));
        cycles_shadow = data;
    endtask

    // Clear DONE_PENDING and see irq_done and STATUS.DONE fall
    task automatic clear_done(input string what);
        apb_write(IRQ, DONE_PENDING, 0);
        if (irq_done !== 1'b0)
            fail($sformatf("%s: irq_done still high after the IRQ write", what));
        expect_read(IRQ, start_err_shadow ? START_ERR_PENDING : 0, 32'hFFFFFFFF, {what, ": IRQ after clear"});
        expect_status(0, 0, {what, ": STATUS after clear"});
    endtask

    // Check a block once DONE_PENDING is set. With irq_timed, irq_done rose with
    // it and must come within four pclk cycles of the core's done.
    task automatic finish_block(input string what, input bit irq_timed);
        realtime done_time;
        realtime limit;
        if (!done_allowed)
            fail($sformatf("%s: done came before the block ended (load beats %0d, P/dS beats %0d)",
                           what, load_beat, pds_beat));
        done_time = block_end_time + (block_aborted ? 0.0 : 2.0 * clk_period);
        limit = 4.0 * pclk_period + (block_aborted ? 256.0 * clk_period : 0.0);
        if (irq_timed && (irq_rise_time < done_time || irq_rise_time > done_time + limit))
            fail($sformatf("%s: irq_done rose %0.3f ns after the core's done, expected 0 to %0.3f ns",
                           what, irq_rise_time - done_time, limit));
        load_err_shadow = block_aborted;
        expect_status(0, 1, {what, ": STATUS at done"});
        expect_read(CTRL, irq_en_shadow ? IRQ_EN : 0, 32'hFFFFFFFF, {what, ": CTRL at done"});
        expect_read(IRQ, DONE_PENDING | (start_err_shadow ? START_ERR_PENDING : 0), 32'hFFFFFFFF, {what, ": IRQ at done"});
        check_cycles(what);
        clear_done(what);
    endtask

    // Run one block to completion with irq_done enabled
    task automatic run_block(input int case_index, input string what);
        start_block(case_index, 1);
        wait (load_beat >= 400 || !load_open);
        expect_status(1, 0, {what, ": STATUS in load"});
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, {what, ": CTRL in load, START taken"});
        expect_read(CYCLES, cycles_shadow, 32'hFFFFFFFF, {what, ": CYCLES of the last block, in load"});
        wait_irq(30000, what);
        finish_block(what, 1);
        note($sformatf("%s: %0d P/dS beats checked, irq_done %0d cycles after the first load beat",
                       what, pds_beat, irq_rise_cycle - first_beat_cycle));
    endtask

    // ------------------------------------------------------------------
    // Reset and reset values

    task automatic reset_all();
        rst_n = 1'b0;
        presetn = 1'b0;

        // Registers reset through the synchronizers, so give them a few edges
        repeat (8) @(posedge clk);
        judge_core = 1;
        wait (pclk_cycle >= 4);
        @(posedge pclk);
        judge_apb = 1;
        #(1.3 + $urandom_range(0, 999) * 0.001);
        presetn = 1'b1;
        #(5.2 + $urandom_range(0, 999) * 0.001 * clk_period);
        rst_n = 1'b1;
        note("resets released");
        wait_core_ready("after reset");
        expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL reset value");
        expect_status(0, 0, "STATUS reset value");
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ reset value");
        expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES reset value");
        expect_read(ID, ID_VALUE, 32'hFFFFFFFF, "ID value");
    endtask

    // Assert a reset at a random phase of its own clock
    task automatic core_reset_at_random_phase();
        @(posedge clk);
        #($urandom_range(1, 999) * 0.001 * clk_period);
        rst_n = 1'b0;
        note("rst_n asserted");
    endtask

    task automatic core_release_at_random_phase();
        @(posedge clk);
        #($urandom_range(1, 999) * 0.001 * clk_period);
        rst_n = 1'b1;
        note("rst_n released");
    endtask

    // Release rst_n the given time before a rising pclk edge
    task automatic core_release_before_pclk(input real lead_ns);
        @(posedge pclk);
        #(pclk_period - lead_ns);
        rst_n = 1'b1;
        note($sformatf("rst_n released %0.3f ns before a pclk edge", lead_ns));
    endtask

    // A read of ID driven by hand, so that it can span an APB reset
    bit manual_done = 0;
    int manual_fall_edge = 0;
    int manual_rise_edge = 0;

    task automatic manual_id_read();
        manual_done = 0;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = ID;
        @(negedge pclk);
        apb_penable = 1'b1;
        do
            @(posedge pclk);
        while (apb_pready !== 1'b1);
        manual_fall_edge = apb_fall_edges + 1;
        manual_rise_edge = presetn ? apb_rise_edges + 1 : 0;
        if (apb_prdata !== ID_VALUE || apb_pslverr !== 1'b0)
            fail($sformatf("read of ID across the APB reset gave %h, apb_pslverr %b", apb_prdata, apb_pslverr));
        note($sformatf("read of ID completed at pclk edge %0d after presetn fell (edge %0d after it rose)",
                       manual_fall_edge, manual_rise_edge));
        @(negedge pclk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_free_time = $realtime;
        manual_done = 1;
    endtask

    // ------------------------------------------------------------------
    // Tests

    task automatic test_workload();
        longint block_cycles [3];
        strict_rate = 1;
        wb_percent = 50;
        pds_ready_percent = 100;
        drive_load(RANDOM0, -1, 0, 0);
        drive_load(RANDOM1, -1, 0, 0);
        drive_load(RANDOM2, -1, 0, 0);
        for (int b = 0; b < 3; b++) begin
            run_block(b, $sformatf("workload block %0d", b));
            block_cycles[b] = irq_rise_cycle - first_beat_cycle;
            note($sformatf("block %0d: row load %0d cycles, beat 191 to 192 %0d, K and V load %0d, results %0d to %0d, irq_done at %0d",
                           b, row_phase_cycles, key_gap_cycles, kv_phase_cycles, first_pds_cycle - first_beat_cycle,
                           last_pds_cycle - first_beat_cycle, block_cycles[b]));
        end
        $display("FIGURE block_cycles %0d", block_cycles[0]);
    endtask

    task automatic test_backpressure();
        pds_ready_percent = 50;
        drive_load(RANDOM3, -1, 0, 0);
        start_block(RANDOM3, 1);

        // Hold tready low from the first result for thousands of cycles
        pds_hold_low = 1;
        wait (m_axis_pds_tvalid === 1'b1);
        note("first P/dS beat offered, tready held low for 3000 cycles");
        wait_cycles(3000);
        expect_status(1, 0, "STATUS while the output is stalled");
        if (pds_beat != 0)
            fail("P/dS beats were taken while tready was low");
        pds_hold_low = 0;
        wait (pds_beat >= 200);
        pds_hold_low = 1;
        note("tready held low for 1500 cycles");
        wait_cycles(1500);
        pds_hold_low = 0;
        wait (pds_beat >= 380);
        pds_ready_percent = 15;
        wait (pds_beat >= 440);
        pds_ready_percent = 50;
        wait_irq(20000, "backpressure");
        finish_block("backpressure", 1);
    endtask

    task automatic test_throttle();
        gap_percent = 40;
        long_gap_beat = '{100, 400, 900};
        long_gap_cycles = '{300, 200, 2500};
        drive_load(RANDOM1, -1, 0, 0);
        run_block(RANDOM1, "throttle");
    endtask

    task automatic test_core_reset();
        int stop_beat;

        apb_write(CTRL, IRQ_EN, 0);
        drive_load(RANDOM0, -1, 0, 1);
        start_block(RANDOM0, 1);

        // Reset in the K and V load, with tready high every cycle and a beat offered
        stop_beat = $urandom_range(250, 1100);
        wait (load_beat >= stop_beat);
        core_reset_at_random_phase();
        pclk_edges(4);
        expect_read(STATUS, load_err_shadow ? LOAD_ERR : 0, 32'hFFFFFFFF, "STATUS in core reset");

        // A start while the core is in reset is refused and changes nothing in CTRL
        apb_write(CTRL, START, 1);
        expect_read(STATUS, START_ERR, 32'hFFFFFFFF, "STATUS after a start in core reset");
        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a start in core reset");
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after a start in core reset");
        apb_write(IRQ, START_ERR_PENDING, 0);
        expect_read(STATUS, 0, 32'hFFFFFFFF, "STATUS after clearing START_ERR");
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after clearing START_ERR");
        wait_cycles($urandom_range(10, 30));

        // Release with the old beat still offered, less than four clk cycles before a
        // pclk edge. The core is then ready only after that edge, so CORE_READY still
        // reads 0 when a start set up in the first pclk cycle is sampled, and it is refused.
        core_release_before_pclk($urandom_range(100, 3400) * 0.001);
        first_cycle_after_release();
        apb_write(CTRL, START, 1);
        note("start in the first pclk cycle after the release refused");
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after a start in the first cycle after the release");
        wait_core_ready("after the first core reset");
        expect_status(0, 0, "STATUS after a start in the first cycle after the release");
        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a start in the first cycle after the release");
        apb_write(IRQ, START_ERR_PENDING, 0);
        wait_cycles(400);

        // Flush the source before the next block
        cancel_load();
        drive_load(RANDOM1, -1, 0, 0);
        start_block(RANDOM1, 1);

        // Reset in pass two with a P/dS beat offered
        pds_ready_percent = 70;
        stop_beat = $urandom_range(100, 300);
        wait (pds_beat >= stop_beat);
        pds_hold_low = 1;
        wait (m_axis_pds_tvalid === 1'b1);
        core_reset_at_random_phase();
        pds_hold_low = 0;
        wait_cycles($urandom_range(20, 40));
        core_release_at_random_phase();
        pclk_edges(3);
        wait_core_ready("after the second core reset");
        if (!block_lost)
            fail("the core reset did not find a block running");
        expect_status(0, 0, "STATUS after a block lost to core reset");
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after a block lost to core reset");
        expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES with no block ended");

        // A start still pending when rst_n falls is dropped
        pds_ready_percent = 100;
        drive_load(RANDOM2, -1, 0, 1);
        start_case = RANDOM2;
        fork
            apb_write(CTRL, START | IRQ_EN, 0);
        join_none
        @(apb_sampled);
        #(0.3 * clk_period);
        rst_n = 1'b0;
        note("rst_n asserted with the start pending");
        wait_cycles(4);
        expect_start_dropped("start pending at the core reset");
        core_release_at_random_phase();
        pclk_edges(3);
        wait_core_ready("after the start was dropped");
        expect_status(0, 0, "STATUS after the start was dropped");
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after the start was dropped");
        wait_cycles(2000);
        note("no block ran for the dropped start");

        // A new start runs exactly one block
        cancel_load();
        drive_load(RANDOM2, -1, 0, 0);
        run_block(RANDOM2, "block after the dropped start");
        wait_cycles(2000);
    endtask

    // Starts that meet a core reset
    task automatic test_start_reset();
        int refused;
        int accepted;
        string what;

        apb_write(CTRL, IRQ_EN, 0);
        drive_load(RANDOM3, -1, 0, 1);

        // Reset 0 to 12 clk cycles after an accepted start, before the APB side can see the acknowledge
        for (int delay = 0; delay <= 12; delay++) begin
            what = $sformatf("rst_n %0d cycles after a start", delay);
            start_case = RANDOM3;
            fork
                apb_write(CTRL, START | IRQ_EN, 0);
            join_none
            @(apb_completed);
            wait_cycles(delay);
            #($urandom_range(1, 999) * 0.001 * clk_period);
            rst_n = 1'b0;

            // Hold the reset until CORE_READY reads 0 on even steps, for four cycles on odd ones
            if (delay % 2 == 0)
                expect_start_dropped(what);
            else
                wait_cycles(4);
            core_release_at_random_phase();
            pclk_edges(3);
            wait_core_ready(what);
            expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, {what, ": CTRL after the release"});
            expect_status(0, 0, {what, ": STATUS after the release"});
            expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ after the release"});
            note({what, ": start dropped"});
        end
        wait_cycles(3000);
        note("no block ran after the dropped starts");

        // Starts written after rst_n falls, before CORE_READY reads 0
        starts_dropped = 1;
        refused = 0;
        accepted = 0;
        for (int step = 0; step < 6; step++) begin
            what = $sformatf("start %0d after rst_n fell", step);

            // Let rst_n fall inside the access on even steps, just before it on odd ones
            if (step % 2 == 0) begin
                wait (!apb_request);
                @(negedge pclk);
                apb_free_time = $realtime;
                fork
                    apb_write_either(CTRL, START | IRQ_EN);
                join_none
                #($urandom_range(1, 1490) * 0.01);
                rst_n = 1'b0;
                note("rst_n asserted in the access phases of a start");
                @(apb_completed);
                wait (!apb_request);
            end else begin
                core_reset_at_random_phase();
                #($urandom_range(0, 1000) * 0.01);
                apb_write_either(CTRL, START | IRQ_EN);
            end
            if (apb_response_error === 1'b1)
                refused++;
            else
                accepted++;
            expect_start_dropped(what);
            core_release_at_random_phase();
            pclk_edges(3);
            wait_core_ready(what);
            expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, {what, ": CTRL after the release"});
            expect_status(0, 0, {what, ": STATUS after the release"});
            expect_read(IRQ, start_err_shadow ? START_ERR_PENDING : 0, 32'hFFFFFFFF, {what, ": IRQ after the release"});
            if (start_err_shadow)
                apb_write(IRQ, START_ERR_PENDING, 0);
            wait_cycles(500);
        end
        starts_dropped = 0;
        note($sformatf("starts in the first cycles of a core reset: %0d refused, %0d accepted and dropped", refused, accepted));
        wait_cycles(2000);
        if (accepted == 0 || refused == 0)
            note("only one outcome of an early start was seen with this seed");

        // With the release more than four clk cycles before a pclk edge the core
        // is ready before that edge, so a start set up in the first pclk cycle
        // may be taken. Either it is refused or it runs exactly one block.
        core_reset_at_random_phase();
        wait_cycles($urandom_range(10, 30));
        cancel_load();
        drive_load(RANDOM3, -1, 0, 0);
        core_release_before_pclk($urandom_range(5200, 9800) * 0.001);
        first_cycle_after_release();
        start_case = RANDOM3;
        apb_write_either(CTRL, START | IRQ_EN);
        if (apb_response_error === 1'b1) begin
            note("start in the first pclk cycle after the release refused");
            wait_core_ready("after a refused start");
            expect_status(0, 0, "STATUS after a refused start");
            apb_write(IRQ, START_ERR_PENDING, 0);
            wait_cycles(2000);
            run_block(RANDOM3, "block after the dropped starts");
        end else begin
            note("start in the first pclk cycle after the release taken");
            wait_irq(30000, "block started in the first pclk cycle after the release");
            finish_block("block started in the first pclk cycle after the release", 1);
        end
        wait_cycles(2000);
    endtask

    // A core reset in the load with a source that keeps the rest of the block
    task automatic test_load_realign();
        int stop_beat;
        int taken;

        apb_write(CTRL, IRQ_EN, 0);
        drive_load(RANDOM0, -1, 0, 0);
        drive_load(RANDOM1, -1, 0, 0);
        start_block(RANDOM0, 1);
        stop_beat = $urandom_range(596, 604);
        wait (load_beat >= stop_beat);
        core_reset_at_random_phase();
        wait_cycles($urandom_range(4, 20));
        core_release_at_random_phase();
        taken = load_beat;
        note($sformatf("core reset after %0d load beats, the source keeps the rest", taken));

        // The next block takes the old beats and ends at their tlast
        pclk_edges(3);
        wait_core_ready("after the core reset in the load");
        start_block(RANDOM0, 1);
        wait_irq(10000, "block on the rest of the cut block");
        if (!block_aborted)
            fail("the block on the rest of the cut block was not aborted");
        if (load_beat != LOAD_BEATS - taken)
            fail($sformatf("the block on the rest of the cut block ended at beat %0d, expected %0d",
                           load_beat - 1, LOAD_BEATS - taken - 1));
        finish_block("block on the rest of the cut block", 1);
        note($sformatf("block aborted at its beat %0d with LOAD_ERR and no P/dS beat", load_beat - 1));

        // The next block stays at the source until it is flushed
        wait_cycles(200);
        cancel_load();
        drive_load(RANDOM2, -1, 0, 0);
        run_block(RANDOM2, "block after the flush");
    endtask

    // Assert presetn at a random phase of pclk for at least the given number of cycles
    task automatic apb_reset_pulse(input int cycles, input string where);
        @(posedge pclk);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b0;
        note({"presetn asserted ", where});
        pclk_edges(cycles + 1);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b1;
        note("presetn released");
    endtask

    // Poll IRQ until the done held by the core sets DONE_PENDING
    task automatic wait_done_pending(input string what);
        logic [31:0] data;
        int polls;
        polls = 0;
        data = 0;
        while (!data[0] && polls < 10) begin
            apb_read(IRQ, data);
            polls++;
        end
        if (!data[0])
            fail($sformatf("%s: DONE_PENDING not set after presetn release", what));
    endtask

    // With IRQ_EN reset, irq_done stays low until IRQ_EN is written again
    task automatic enable_held_done(input string what);
        expect_read(CTRL, 0, 32'hFFFFFFFF, {what, ": CTRL after APB reset"});
        if (irq_done !== 1'b0)
            fail($sformatf("%s: irq_done high with IRQ_EN reset", what));
        apb_write(CTRL, IRQ_EN, 0);
        if (irq_done !== 1'b1)
            fail($sformatf("%s: irq_done did not rise with IRQ_EN on a pending done", what));
        finish_block(what, 0);
    endtask

    task automatic test_apb_reset();
        int stop_beat;

        apb_write(CTRL, IRQ_EN, 0);
        drive_load(RANDOM2, -1, 0, 0);
        start_block(RANDOM2, 1);
        stop_beat = $urandom_range(100, 300);
        wait (pds_beat >= stop_beat);

        // Assert presetn in the access phase of a read of ID, which completes before the port clears
        wait (!apb_request);
        fork
            manual_id_read();
        join_none
        wait (apb_penable === 1'b1);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b0;
        note("presetn asserted in an access phase");
        pclk_edges(4);
        if (!manual_done)
            fail("the read in the access phase is still waiting at pclk edge 4 after presetn fell");

        // The block finishes while the APB side is in reset
        wait (done_allowed);
        note("block finished in APB reset");
        wait_cycles(300);
        @(posedge pclk);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b1;
        note("presetn released");

        // Read in the first cycle after the release, before DONE_PENDING can be set
        wait (manual_done);
        first_cycle_after_release();
        expect_read(IRQ, 0, ~DONE_PENDING, "first IRQ read after presetn release");

        // The done held by the core must reach DONE_PENDING
        wait_done_pending("block finished in APB reset");
        enable_held_done("block finished in APB reset");

        // A short APB reset in pass two, released while the block runs
        drive_load(RANDOM0, -1, 0, 0);
        start_block(RANDOM0, 1);
        stop_beat = $urandom_range(50, 400);
        wait (pds_beat >= stop_beat);
        apb_reset_pulse($urandom_range(2, 4), "in pass two");
        first_cycle_after_release();
        expect_read(CTRL, 0, 32'hFFFFFFFF, "first CTRL read after presetn release");
        expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES after APB reset");
        if (done_allowed)
            fail("the block ended before presetn was released");
        wait (done_allowed);
        wait_done_pending("block across a short APB reset");
        enable_held_done("block across a short APB reset");

        // An aborted block across an APB reset sets LOAD_ERR and CYCLES once the reset ends
        drive_load(RANDOM1, 300, 0, 1);
        start_block(RANDOM1, 1);
        stop_beat = $urandom_range(20, 180);
        wait (load_beat >= stop_beat);
        @(posedge pclk);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b0;
        note("presetn asserted in the load of a block that ends early");

        // A read set up while the slave is in reset completes once it runs again
        pclk_edges(2);
        fork
            manual_id_read();
        join_none
        wait (done_allowed);
        wait_cycles(400);
        @(posedge pclk);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b1;
        note("presetn released");
        wait (manual_done);
        if (manual_rise_edge != 5)
            fail($sformatf("the read set up in APB reset completed at pclk edge %0d after presetn rose, expected 5",
                           manual_rise_edge));
        wait_done_pending("aborted block across APB reset");
        enable_held_done("aborted block across APB reset");
        wait_cycles(100);
        cancel_load();

        // A short APB reset in the load, which the block survives
        drive_load(RANDOM3, -1, 0, 0);
        start_block(RANDOM3, 1);
        stop_beat = $urandom_range(20, 600);
        wait (load_beat >= stop_beat);
        apb_reset_pulse($urandom_range(2, 7), "in the load");
        first_cycle_after_release();
        expect_read(CTRL, 0, 32'hFFFFFFFF, "first CTRL read after presetn release");
        expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES after APB reset");
        apb_write(CTRL, IRQ_EN, 0);
        expect_status(1, 0, "STATUS in a block after APB reset");
        wait_irq(30000, "block with APB reset in the load");
        finish_block("block with APB reset in the load", 1);
    endtask

    // ------------------------------------------------------------------
    // A done that meets presetn falling

    // The stalled last beat or the aborting beat is let go this many clk
    // edges after the reference edge, late enough for every offset to put
    // presetn's fall after that edge.
    localparam integer RELEASE_LEAD = 32;

    // The first IRQ read after the release is sampled at pclk edge 4, and the
    // next one, which completes at edge 8, must see the held done.
    localparam integer DONE_PENDING_EDGE = 8;

    int abort_done_cycles = 0;
    int arrival_count [int];

    // Run one block whose done rises offset_ns after presetn falls, or before
    // it for a negative offset. The done reaches the APB side at the second
    // pclk edge after the core raises it.
    task automatic done_across_apb_reset(input bit aborted, input int case_index, input real offset_ns);
        string what;
        realtime reference;
        realtime done_delay;
        realtime done_time;
        realtime fall_time;
        realtime edge_zero;
        realtime phase;
        int arrival;
        int irq_edge;
        bit irq_rose;
        int hold;
        longint fall_edges;
        int pending_edge;
        bit pending;
        logic [31:0] data;
        logic [31:0] expected_cycles;

        what = $sformatf("%s block with its done %0.2f ns after presetn falls", aborted ? "aborted" : "full",
                         offset_ns);

        // Start the block, which must be taken after the last held done
        pds_ready_percent = 100;
        if (!aborted)
            drive_load(case_index, -1, 0, 0);
        start_block(case_index, 1);
        expect_start_taken(what);

        // Stall the last P/dS beat, or keep the aborting beat back
        if (!aborted) begin
            wait (pds_beat >= PDS_BEATS - 1);
            pds_hold_low = 1;
            wait (m_axis_pds_tvalid === 1'b1);
        end
        done_delay = aborted ? abort_done_cycles * clk_period : 2.0 * clk_period;
        @(posedge clk);
        reference = $realtime;
        fall_time = reference + RELEASE_LEAD * clk_period + done_delay - offset_ns;

        // Keep the fall off the pclk edges, where its order would be a race
        phase = fall_time - pclk_rise_time;
        phase = phase - pclk_period * $floor(phase / pclk_period);
        if (phase < 0.05 || phase > pclk_period - 0.05)
            fall_time += 0.1;

        // Let the beat go and drop presetn, in whichever order the offset gives
        fork
            begin
                repeat (RELEASE_LEAD - 1)
                    @(posedge clk);
                if (aborted)
                    drive_load(case_index, 0, 0, 0);
                else
                    pds_hold_low = 0;
                wait (done_allowed);
            end
            begin
                #(fall_time - $realtime);
                presetn = 1'b0;
                edge_zero = pclk_rise_time;
                fall_edges = pclk_cycle;
            end
        join

        // Number the done's pclk edges from presetn's fall
        done_time = block_end_time + done_delay;
        arrival = int'($floor((done_time - edge_zero) / pclk_period)) + 2;
        if (!aborted)
            arrival_count[arrival] = arrival_count.exists(arrival) ? arrival_count[arrival] + 1 : 1;

        // Hold presetn for at least two cycles and until the done has crossed
        hold = $urandom_range(3, 6);
        if (hold < arrival + 1)
            hold = arrival + 1;
        wait (pclk_cycle >= fall_edges + hold);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b1;

        // The held done must set DONE_PENDING once the registers run
        first_cycle_after_release();
        pending = 0;
        pending_edge = 0;
        do begin
            apb_read(IRQ, data);
            pending = data[0];
            pending_edge = apb_rise_edges;
        end while (!pending && apb_rise_edges < DONE_PENDING_EDGE);
        if (!pending)
            fail($sformatf("%s: DONE_PENDING still 0 at pclk edge %0d after presetn rose, the done that reached the APB side at edge %0d after presetn fell is lost",
                           what, apb_rise_edges, arrival));

        // See whether irq_done showed the done before the registers reset
        irq_rose = irq_rise_time > reference;
        irq_edge = int'($floor((irq_rise_time - edge_zero) / pclk_period + 0.5));

        // CYCLES and LOAD_ERR take the held block's values
        expected_cycles = aborted ? abort_done_cycles : block_end_cycle - first_beat_cycle + 2;
        expect_read(CYCLES, expected_cycles, 32'hFFFFFFFF, {what, ": CYCLES after presetn rose"});
        expect_read(STATUS, aborted ? LOAD_ERR : 0, LOAD_ERR, {what, ": LOAD_ERR after presetn rose"});
        note($sformatf("%s: presetn fell %0.3f ns after pclk edge 0, done at edge %0d, irq_done %s, DONE_PENDING read 1 %s",
                       what, fall_time - edge_zero, arrival,
                       irq_rose ? $sformatf("rose at edge %0d", irq_edge) : "stayed low",
                       pending ? $sformatf("at edge %0d after presetn rose", pending_edge) : "never"));

        // Clear the done, or give the block up when it was lost
        if (pending)
            enable_held_done(what);
        else
            done_allowed = 0;
    endtask

    // A start must open the load within a few hundred cycles
    task automatic expect_start_taken(input string what);
        longint limit;
        limit = cycle + 400;
        while (load_beat == 0 && s_axis_load_tready !== 1'b1 && cycle < limit)
            @(posedge clk);
        if (load_beat == 0 && s_axis_load_tready !== 1'b1)
            fail($sformatf("%s: the start was not taken within 400 cycles", what));
    endtask

    task automatic test_apb_reset_done();
        real offset;

        // Measure an aborted block from its only beat to done, without a reset
        apb_write(CTRL, IRQ_EN, 0);
        drive_load(RANDOM0, 0, 0, 0);
        start_block(RANDOM0, 1);
        wait_irq(2000, "aborted block without reset");
        finish_block("aborted block without reset", 1);
        abort_done_cycles = cycles_shadow;
        note($sformatf("an aborted block raises done %0d cycles after its only beat", abort_done_cycles));

        // Sweep aborted blocks, whose LOAD_ERR differs from the reset value
        for (int step = 0; step < 7; step++) begin
            offset = 26.25 - 8.75 * step - $urandom_range(0, 500) * 0.001;
            done_across_apb_reset(1, step % 4, offset);
        end

        // Sweep full blocks in steps of 3.75 ns across more than five pclk cycles
        for (int step = 0; step < 15; step++) begin
            offset = 25.5 - 3.75 * step - $urandom_range(0, 500) * 0.001;
            done_across_apb_reset(0, step % 4, offset);
        end

        // The sweep must have put the done at each of pclk edges 0 to 3
        for (int edge_number = -1; edge_number <= 5; edge_number++)
            if (arrival_count.exists(edge_number))
                note($sformatf("full blocks with the done at pclk edge %0d after presetn fell: %0d",
                               edge_number, arrival_count[edge_number]));
        for (int edge_number = 0; edge_number <= 3; edge_number++)
            if (!arrival_count.exists(edge_number))
                fail($sformatf("no full block had its done reach the APB side at pclk edge %0d after presetn fell",
                               edge_number));

        // One more block with no reset
        drive_load(RANDOM1, -1, 0, 0);
        run_block(RANDOM1, "block after the sweep");
    endtask

    task automatic test_writeback();
        wb_percent = 97;
        drive_load(RANDOM3, -1, 0, 0);
        start_block(RANDOM3, 1);
        wait (load_beat >= 300);

        // Core reset alone in continuous traffic
        core_reset_at_random_phase();
        wait_cycles(25);
        core_release_at_random_phase();
        cancel_load();
        wait_cycles(60);

        // Runs of idle cycles
        wb_percent = 0;
        wait_cycles(6);
        wb_percent = 100;
        wait_cycles(40);
        wb_percent = 50;
        wait_cycles(40);
        wb_percent = 100;

        // APB reset alone
        @(posedge pclk);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b0;
        note("presetn asserted");
        pclk_edges(4);
        #($urandom_range(1, 999) * 0.001 * pclk_period);
        presetn = 1'b1;
        note("presetn released");
        wait_cycles(60);

        // Both resets together
        core_reset_at_random_phase();
        presetn = 1'b0;
        wait_cycles(30);
        #($urandom_range(1, 999) * 0.001 * clk_period);
        presetn = 1'b1;
        core_release_at_random_phase();
        first_cycle_after_release();
        wait_core_ready("after both resets");
        wait_cycles(20);
        if (wb_beats < 300)
            fail($sformatf("only %0d writeback beats checked", wb_beats));
        note($sformatf("%0d writeback beats checked", wb_beats));
    endtask

    task automatic test_special();
        logic [31:0] data;
        int polls;
        pds_ready_percent = 80;
        apb_write(CTRL, 0, 0);
        drive_load(SPECIAL, -1, 0, 0);
        start_block(SPECIAL, 0);

        // Poll STATUS instead of waiting for the interrupt
        wait (done_allowed);
        polls = 0;
        data = 0;
        while (!data[1] && polls < 20) begin
            apb_read(STATUS, data);
            polls++;
        end
        if (!data[1])
            fail("STATUS.DONE not set after the last P/dS beat");
        if (irq_done !== 1'b0)
            fail("irq_done rose with IRQ_EN clear");
        apb_write(CTRL, IRQ_EN, 0);
        if (irq_done !== 1'b1)
            fail("irq_done did not rise with IRQ_EN on a pending done");
        finish_block("special", 0);

        // Rows whose last key sets a new maximum, NaN and infinite V, and dP near the smallest normal
        drive_load(CORNERS, -1, 0, 0);
        run_block(CORNERS, "corners");

        // Rows whose LSE moves with an error of a few units in the logarithm of any tile, upwards then downwards
        drive_load(LSE_BELOW, -1, 0, 0);
        run_block(LSE_BELOW, "lse below");
        drive_load(LSE_ABOVE, -1, 0, 0);
        run_block(LSE_ABOVE, "lse above");
    endtask

    task automatic run_aborted_block(input int case_index, input int early_tlast, input bit drop_tlast, input string what);
        drive_load(case_index, early_tlast, drop_tlast, 1);
        start_block(case_index, 1);
        wait_irq(10000, what);
        if (!block_aborted)
            fail($sformatf("%s: irq_done rose but the block was not aborted", what));
        finish_block(what, 1);

        // The next beat stays offered and must not be taken
        wait_cycles(100);
        cancel_load();
    endtask

    task automatic test_framing();
        // The beat offered through the reset must not have been taken
        wait_cycles(50);
        cancel_load();

        apb_write(CTRL, IRQ_EN, 0);
        run_aborted_block(RANDOM0, 100, 0, "tlast on row beat 100");
        run_aborted_block(RANDOM1, 1000, 0, "tlast on V beat 1000");
        run_aborted_block(RANDOM2, -1, 1, "no tlast on beat 1215");

        drive_load(RANDOM3, -1, 0, 0);
        run_block(RANDOM3, "block after framing errors");
    endtask

    task automatic test_registers();
        logic [11:0] unmapped [$];
        logic [11:0] address;
        logic [31:0] cycles_value;

        // Every offset outside the map reads 0 and ignores writes
        for (int b = 5; b < 12; b++)
            unmapped.push_back(12'(1 << b));
        unmapped.push_back(12'h014);
        unmapped.push_back(12'h018);
        unmapped.push_back(12'h01C);
        unmapped.push_back(12'h0FC);
        unmapped.push_back(12'h104);
        unmapped.push_back(12'h40C);
        unmapped.push_back(12'h808);
        unmapped.push_back(12'hFF0);
        unmapped.push_back(12'hFFC);
        repeat (6)
            unmapped.push_back(12'($urandom_range(12'h014, 12'hFFF)));
        foreach (unmapped[i]) begin
            expect_read(unmapped[i], 0, 32'hFFFFFFFF, $sformatf("unmapped offset %h", unmapped[i]));
            apb_write(unmapped[i], 32'hFFFFFFFF, 0);
        end
        expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL after writes to unmapped offsets");
        expect_status(0, 0, "STATUS after writes to unmapped offsets");
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after writes to unmapped offsets");

        // Read-only registers ignore writes
        apb_write(STATUS, 32'hFFFFFFFF, 0);
        apb_write(CYCLES, 32'hFFFFFFFF, 0);
        apb_write(ID, 32'h0, 0);
        expect_status(0, 0, "STATUS after a write");
        expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES after a write");
        expect_read(ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");

        // W1C with nothing pending
        apb_write(IRQ, 32'hFFFFFFFF, 0);
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after writing ones");

        // CTRL keeps IRQ_EN alone, and START only through a start
        apb_write(CTRL, 32'hFFFFFFFE, 0);
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after writing all ones but START");
        apb_write(CTRL, 32'hFFFFFFFC, 0);
        expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL after clearing IRQ_EN");
        apb_write(CTRL, IRQ_EN, 0);
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL with IRQ_EN");

        // A second start right behind the first is refused
        drive_load(RANDOM0, -1, 0, 0);
        start_block(RANDOM0, 1);
        apb_write(CTRL, START | IRQ_EN, 1);
        expect_read(STATUS, START_ERR | CORE_READY, ~BUSY, "STATUS after a start while one is pending");
        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a start while one is pending");
        apb_write(IRQ, DONE_PENDING, 0);
        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after clearing DONE_PENDING alone");
        apb_write(IRQ, START_ERR_PENDING, 0);
        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after clearing START_ERR");

        // A start while busy is refused and leaves IRQ_EN alone, and START as 0 does nothing
        wait (load_beat >= 100);
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL while busy");
        expect_status(1, 0, "STATUS while busy");
        apb_write(CTRL, START, 1);
        expect_status(1, 0, "STATUS after a start while busy");
        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after a refused start without IRQ_EN");
        apb_write(CTRL, IRQ_EN, 0);
        apb_write(IRQ, START_ERR_PENDING, 0);
        expect_status(1, 0, "STATUS after clearing START_ERR while busy");
        for (int offset = 0; offset < 'h20; offset += 4) begin
            address = 12'(offset);
            if (address == STATUS)
                continue;
            expect_read(address, address == CTRL ? IRQ_EN : address == ID ? ID_VALUE : 0, 32'hFFFFFFFF,
                        $sformatf("offset %h while busy", address));
        end

        // Done, then IRQ_EN and the W1C bits one at a time
        wait_irq(30000, "registers block");
        if (!done_allowed)
            fail("irq_done rose before the block ended");
        expect_status(0, 1, "STATUS at done");
        check_cycles("registers block");
        apb_read(CYCLES, cycles_value);
        apb_write(CTRL, 0, 0);
        if (irq_done !== 1'b0)
            fail("irq_done still high after IRQ_EN was cleared");
        expect_read(IRQ, DONE_PENDING, 32'hFFFFFFFF, "IRQ with IRQ_EN clear");
        expect_status(0, 1, "STATUS with IRQ_EN clear");
        apb_write(CTRL, IRQ_EN, 0);
        if (irq_done !== 1'b1)
            fail("irq_done did not rise after IRQ_EN was set");
        apb_write(IRQ, START_ERR_PENDING, 0);
        pclk_edges(2);
        if (irq_done !== 1'b1)
            fail("irq_done fell after a write of IRQ bit 1 alone");
        expect_read(IRQ, DONE_PENDING, 32'hFFFFFFFF, "IRQ after clearing bit 1 alone");
        clear_done("registers block");
        expect_read(CYCLES, cycles_value, 32'hFFFFFFFF, "CYCLES after clearing DONE_PENDING");

        // CYCLES follows the last block
        run_aborted_block(RANDOM1, 20, 0, "short block for CYCLES");
    endtask

    // ------------------------------------------------------------------
    // Main

    // Each test runs in a process of its own once the resets are done
    bit test_running = 0;
    int test_number = -1;

    function automatic int number_of(input string name);
        case (name)
            "workload":      return 0;
            "backpressure":  return 1;
            "throttle":      return 2;
            "core_reset":    return 3;
            "apb_reset":     return 4;
            "writeback":     return 5;
            "special":       return 6;
            "framing":       return 7;
            "registers":     return 8;
            "start_reset":   return 9;
            "load_realign":  return 10;
            "apb_reset_done": return 11;
            default:        return -1;
        endcase
    endfunction

    initial begin
        wait (test_running);
        if (test_number < 0) begin
            fail({"unknown test ", test_name});
            test_running = 0;
        end
    end

    initial begin
        wait (test_running && test_number == 0);
        test_workload();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 1);
        test_backpressure();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 2);
        test_throttle();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 3);
        test_core_reset();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 4);
        test_apb_reset();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 5);
        test_writeback();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 6);
        test_special();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 7);
        test_framing();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 8);
        test_registers();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 9);
        test_start_reset();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 10);
        test_load_realign();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 11);
        test_apb_reset_done();
        test_running = 0;
    end

    // Allow about twice the expected length of each test
    function automatic int watchdog_for(input string name);
        case (name)
            "workload":     return 45000;
            "backpressure": return 30000;
            "throttle":     return 30000;
            "core_reset":   return 30000;
            "apb_reset":    return 50000;
            "writeback":    return 10000;
            "special":      return 64000;
            "framing":      return 30000;
            "registers":    return 20000;
            "start_reset":  return 30000;
            "load_realign": return 20000;
            "apb_reset_done": return 260000;
            default:        return 5000;
        endcase
    endfunction

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #0.001;
        note($sformatf("test %s, seed %0d, clk period %0.3f ns, LANES %0d", test_name, seed, clk_period, LANES));
        for (int i = 0; i < CASES; i++)
            read_case(i);

        // Offer a load beat through the reset in the framing test
        if (test_name == "framing")
            drive_load(RANDOM0, -1, 0, 0);
        reset_all();

        test_number = number_of(test_name);
        test_running = 1;
        wait (!test_running);

        // Nothing more may come out after the last block
        wait_cycles(100);
        if (load_open || pds_open)
            fail($sformatf("test ended with a block still open (load beats %0d, P/dS beats %0d)", load_beat, pds_beat));
        finish_bench();
    end

    initial begin
        #0.002;
        #(watchdog_for(test_name) * clk_period);
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_for(test_name)));
        finish_bench();
    end

endmodule
