// Tile testbench

module attn_tile_tb;

    timeunit 1ns;
    timeprecision 1ps;

`include "attn_config.vh"

    // Bus words of one row: q, dO and O, then K and V of every key
    localparam integer KEYS = 128;
    localparam integer ROW_WORDS = 24;
    localparam integer BUS_WORDS = ROW_WORDS + 2 * KEYS * 8;
    localparam integer SLOT = 8 / LANES;
    localparam integer LSE_GAP = 64;
    localparam integer RESULT_LIMIT = 96;
    localparam integer KEY_LOAD = 512;

    // First K or V word at least (8 + 64) / LANES cycles after a tile's last O word
    localparam integer ROW_TO_KEY = (8 + 64) / LANES;

    // Opcodes
    localparam logic [2:0] ROW_Q = 3'd1;
    localparam logic [2:0] ROW_DO = 3'd2;
    localparam logic [2:0] ROW_O = 3'd3;
    localparam logic [2:0] K1 = 3'd4;
    localparam logic [2:0] K2 = 3'd5;
    localparam logic [2:0] V2 = 3'd6;
    localparam logic [2:0] MARK = 3'd7;

    // Rows written by the reference model
    localparam integer CASES = 12;
    localparam integer RANDOM0 = 0;
    localparam integer RANDOM2 = 1;
    localparam integer INF_KEY0 = 2;
    string case_names [CASES] = '{"row_random0", "row_random2", "row_inf_key0", "row_inf_key127", "row_inf_all",
                                  "row_nan_q", "row_pos_inf", "row_subnormal", "row_pos_inf_all", "row_nan_all",
                                  "row_nan_then_neg_inf", "row_neg_inf_then_pos_inf"};

    real clk_period = 1.25;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic [3:0] tile_id = 4'd0;
    logic bus_valid = 1'b0;
    logic [2:0] bus_op = 3'd0;
    logic [6:0] bus_tag = 7'd0;
    logic [127:0] bus_data = 128'h0;
    wire res_valid;
    wire [31:0] res_data;
    logic scan_en = 1'b0;
    logic [3:0] scan_in = 4'h0;
    wire [3:0] scan_out;

    attn_tile dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .tile_id   (tile_id),
        .bus_valid (bus_valid),
        .bus_op    (bus_op),
        .bus_tag   (bus_tag),
        .bus_data  (bus_data),
        .res_valid (res_valid),
        .res_data  (res_data),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------
    // Reporting

    longint cycle = 0;
    int errors = 0;
    string test_name = "rows";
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
    // Clock

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        forever #(clk_period / 2.0) clk = ~clk;
    end

    always @(posedge clk)
        cycle <= cycle + 1;

    // ------------------------------------------------------------------
    // Case data

    logic [127:0] bus_words [CASES * BUS_WORDS];
    logic [31:0] results [CASES * KEYS];
    logic [127:0] bus_file [BUS_WORDS];
    logic [31:0] result_file [KEYS];

    // Fill with a marker first, so that a missing or short file is caught
    task automatic read_case(input int index);
        string path;
        foreach (bus_file[i])
            bus_file[i] = {4{32'hDEADBEEF}};
        foreach (result_file[i])
            result_file[i] = 32'hDEADBEEF;
        path = {"tests/cases/", case_names[index], ".bus.hex"};
        $readmemh(path, bus_file);
        if (bus_file[0] === {4{32'hDEADBEEF}} || bus_file[BUS_WORDS - 1] === {4{32'hDEADBEEF}})
            fail({"case file missing or short: ", path});
        path = {"tests/cases/", case_names[index], ".res.hex"};
        $readmemh(path, result_file);
        if (result_file[0] === 32'hDEADBEEF || result_file[KEYS - 1] === 32'hDEADBEEF)
            fail({"case file missing or short: ", path});
        for (int i = 0; i < BUS_WORDS; i++)
            bus_words[index * BUS_WORDS + i] = bus_file[i];
        for (int i = 0; i < KEYS; i++)
            results[index * KEYS + i] = result_file[i];
    endtask

    // Sets of short rows, each row behind a word that holds its key count
    localparam integer SET_LINES = 16384;
    localparam integer SET_RESULTS = 1024;

    logic [127:0] set_words [SET_LINES];
    logic [31:0] set_results [SET_RESULTS];

    task automatic read_set(input string name);
        string path;
        foreach (set_words[i])
            set_words[i] = {4{32'hDEADBEEF}};
        foreach (set_results[i])
            set_results[i] = 32'hDEADBEEF;
        path = {"tests/cases/", name, ".rows.hex"};
        $readmemh(path, set_words);
        if (set_words[0] === {4{32'hDEADBEEF}})
            fail({"case file missing: ", path});
        path = {"tests/cases/", name, ".out.hex"};
        $readmemh(path, set_results);
        if (set_results[0] === 32'hDEADBEEF)
            fail({"case file missing: ", path});
    endtask

    // Row under test, copied here for the bus driver
    logic [127:0] row_words [BUS_WORDS];
    logic [31:0] row_results [KEYS];
    int row_keys = KEYS;
    string row_name = "";

    // ------------------------------------------------------------------
    // Result checks

    bit judge = 0;
    logic [31:0] expected_results [KEYS];
    string result_name = "";
    int keys_sent = 0;          // keys whose V2 word 7 has reached the tile
    int keys_checked = 0;       // results seen or given up
    longint v2_edge [KEYS];
    int latency = -1;
    longint reset_edge = 0;
    longint unexpected = 0;

    always begin : result_monitor
        longint late;
        logic [31:0] expected;
        @(posedge clk);
        if (judge) begin
            if ($isunknown(res_valid))
                fail("res_valid is unknown");

            // Results in flight when the reset came are dropped
            if (!rst_n) begin
                keys_checked = keys_sent;
                if (res_valid === 1'b1 && cycle >= reset_edge + 3)
                    fail($sformatf("res_valid is high %0d cycles into reset", cycle - reset_edge));
            end else if (res_valid === 1'b1) begin
                if (keys_checked >= keys_sent) begin
                    fail($sformatf("res_valid with no key outstanding (%0d keys sent, %0d results)", keys_sent, keys_checked));
                    unexpected++;
                end else begin
                    expected = expected_results[keys_checked];
                    if (res_data !== expected)
                        fail($sformatf("%s key %0d: expected P %h dS %h, got P %h dS %h", result_name,
                                       keys_checked, expected[15:0], expected[31:16], res_data[15:0], res_data[31:16]));
                    late = cycle - 1 - v2_edge[keys_checked];
                    if (latency < 0) begin
                        latency = int'(late);
                        note($sformatf("res_valid rises %0d cycles after V2 word 7 is captured", latency));
                    end else if (late != longint'(latency)) begin
                        fail($sformatf("%s key %0d: result %0d cycles after V2 word 7, the first key took %0d",
                                       result_name, keys_checked, late, latency));
                    end
                    keys_checked++;
                end
            end

            // A result may not come later than the bound
            if (rst_n && keys_checked < keys_sent && cycle - 1 - v2_edge[keys_checked] > longint'(RESULT_LIMIT)) begin
                fail($sformatf("%s key %0d: no res_valid within %0d cycles of V2 word 7", result_name,
                               keys_checked, RESULT_LIMIT));
                keys_checked++;
            end
        end
    end

    // ------------------------------------------------------------------
    // Bus driver

    bit gaps = 0;
    bit tight = 0;              // BEGIN1 right after the last row word
    bit own_row_only = 0;       // no row words of other tiles
    bit lead_in = 1;            // wait for a falling edge before the first row word
    int stop_pass = 0;          // 1: stop in pass one, 2: stop in pass two
    int stop_key = 0;
    bit driver_busy = 0;
    bit driver_stopped = 0;
    bit row_request = 0;

    // Idle cycles carry junk, which the tile must ignore with bus_valid low
    task automatic idle(input int count);
        for (int i = 0; i < count; i++) begin
            bus_valid = 1'b0;
            bus_op = 3'($urandom);
            bus_tag = 7'($urandom);
            for (int lane = 0; lane < 4; lane++)
                bus_data[32 * lane +: 32] = $urandom;
            @(negedge clk);
        end
    endtask

    // One row word, in a cycle of its own
    task automatic send_row(input logic [2:0] op, input logic [6:0] tag, input logic [127:0] data);
        bus_valid = 1'b1;
        bus_op = op;
        bus_tag = tag;
        bus_data = data;
        @(negedge clk);
    endtask

    // One K, V or marker word, then the rest of its slot
    task automatic send(input logic [2:0] op, input logic [6:0] tag, input logic [127:0] data);
        bus_valid = 1'b1;
        bus_op = op;
        bus_tag = tag;
        bus_data = data;
        @(negedge clk);
        idle(SLOT - 1);
    endtask

    function automatic int gap(input int percent, input int longest);
        if (!gaps || $urandom_range(0, 99) >= percent)
            return 0;
        return $urandom_range(1, longest);
    endfunction

    function automatic logic [127:0] random_word();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    always begin : bus_driver
        int value_base;
        logic [127:0] word;

        wait (row_request);
        driver_busy = 1;
        driver_stopped = 0;
        value_base = ROW_WORDS + 8 * row_keys;
        if (lead_in)
            @(negedge clk);
        lead_in = 1;

        // Rows of all sixteen tiles, with this tile's own at its place
        for (int tile = 0; tile < 16; tile++) begin
            if (own_row_only && 4'(tile) != tile_id)
                continue;
            for (int vector = 0; vector < 3; vector++) begin
                for (int w = 0; w < 8; w++) begin
                    word = 4'(tile) == tile_id ? row_words[8 * vector + w] : random_word();
                    send_row(ROW_Q + 3'(vector), {4'(tile), 3'(w)}, word);
                    idle(gap(30, 4));
                end
            end
        end

        // The top loads K between the rows and pass one; the tight run puts the
        // first K1 word exactly the specification's minimum after the last row word
        if (tight)
            idle(ROW_TO_KEY - 1 - SLOT);
        else
            idle(gaps ? $urandom_range(40, 600) : KEY_LOAD);

        // Pass one, with END1 in the slot after the last K1 word
        send(MARK, 7'd0, random_word());
        idle(gap(50, 6));
        for (int i = 0; i < row_keys; i++)
            expected_results[i] = row_results[i];
        result_name = row_name;
        keys_sent = 0;
        keys_checked = 0;
        for (int key = 0; key < row_keys && !driver_stopped; key++) begin
            if (stop_pass == 1 && key == stop_key) begin
                driver_stopped = 1;
                break;
            end
            for (int w = 0; w < 8; w++)
                send(K1, {4'd0, 3'(w)}, row_words[ROW_WORDS + 8 * key + w]);
            if (key != row_keys - 1)
                idle(gap(20, 40));
        end
        if (!driver_stopped) begin
            send(MARK, 7'd1, random_word());
            idle(LSE_GAP - SLOT + gap(60, 100));
        end

        // Pass two, each V2 group right behind its K2 group
        for (int key = 0; key < row_keys && !driver_stopped; key++) begin
            if (stop_pass == 2 && key == stop_key) begin
                driver_stopped = 1;
                break;
            end
            for (int w = 0; w < 8; w++)
                send(K2, {4'd0, 3'(w)}, row_words[ROW_WORDS + 8 * key + w]);
            for (int w = 0; w < 8; w++) begin
                if (w == 7)
                    v2_edge[key] = cycle;
                send(V2, {4'd0, 3'(w)}, row_words[value_base + 8 * key + w]);
            end
            keys_sent = key + 1;
            idle(gap(20, 30) + (gaps && key % 37 == 36 ? 200 : 0));
        end

        // Let the results drain before the next row loads
        if (!driver_stopped) begin
            while (keys_checked < keys_sent)
                @(negedge clk);
            idle(4 + gap(100, 50));
        end
        row_request = 0;
        driver_busy = 0;
    end

    // Hand the row in row_words to the driver and wait until its results are in
    task automatic drive_row();
        row_request = 1;
        wait (!driver_busy && !row_request);
        if (!driver_stopped && keys_checked != row_keys)
            fail($sformatf("%s: %0d of %0d results checked", row_name, keys_checked, row_keys));
    endtask

    task automatic run_row(input int index);
        note($sformatf("row %s on tile %0d", case_names[index], tile_id));
        for (int i = 0; i < BUS_WORDS; i++)
            row_words[i] = bus_words[index * BUS_WORDS + i];
        for (int i = 0; i < KEYS; i++)
            row_results[i] = results[index * KEYS + i];
        row_keys = KEYS;
        row_name = case_names[index];
        drive_row();
    endtask

    // Run every row of a set, in the shortest schedule that the bus rules allow
    task automatic run_set(input string name);
        int line;
        int first_result;
        int rows;

        read_set(name);
        tight = 1;
        own_row_only = 1;
        line = 0;
        first_result = 0;
        rows = 0;
        forever begin
            if (set_words[line] === {4{32'hDEADBEEF}} || set_words[line] > 128'(KEYS)) begin
                fail($sformatf("%s: no key count at line %0d", name, line));
                break;
            end
            row_keys = int'(set_words[line]);
            if (row_keys == 0)
                break;
            if (line + 1 + ROW_WORDS + 16 * row_keys >= SET_LINES || first_result + row_keys > SET_RESULTS) begin
                fail($sformatf("%s: row %0d runs past the end of the set", name, rows));
                break;
            end

            // Copy the row and its results
            for (int i = 0; i < ROW_WORDS + 16 * row_keys; i++)
                row_words[i] = set_words[line + 1 + i];
            for (int i = 0; i < row_keys; i++)
                row_results[i] = set_results[first_result + i];
            row_name = $sformatf("%s row %0d", name, rows);
            note($sformatf("%s with %0d keys on tile %0d", row_name, row_keys, tile_id));
            drive_row();

            line += 1 + ROW_WORDS + 16 * row_keys;
            first_result += row_keys;
            rows++;
        end
        if (first_result == 0 || set_results[first_result - 1] === 32'hDEADBEEF
            || (first_result < SET_RESULTS && set_results[first_result] !== 32'hDEADBEEF))
            fail($sformatf("%s: the result file does not hold exactly the %0d results of its rows", name, first_result));
        note($sformatf("%s: %0d rows, %0d results checked on tile %0d", name, rows, first_result, tile_id));
        tight = 0;
        own_row_only = 0;
    endtask

    // Valid words of every kind, which the tile must drop while it is in reset
    task automatic junk(input int count);
        for (int i = 0; i < count; i++) begin
            bus_valid = 1'b1;
            bus_op = 3'($urandom_range(1, 7));
            bus_tag = 7'($urandom);
            bus_data = random_word();
            @(negedge clk);
        end
    endtask

    // Reset in mid-pass, at a falling edge as the registered reset tree gives it.
    // The tile runs from the second edge after the release, so the word offered in the
    // release cycle (a V2 w0, which would start a result) is dropped and the next one is
    // the first it takes. The next row starts in that cycle.
    task automatic reset_tile(input int cycles, input logic [3:0] new_id);
        @(negedge clk);
        rst_n = 1'b0;
        reset_edge = cycle;
        note("rst_n asserted");
        junk(cycles);
        tile_id = new_id;
        rst_n = 1'b1;
        note("rst_n released");
        send_row(V2, 7'd0, random_word());
        lead_in = 0;
    endtask

    // ------------------------------------------------------------------
    // Tests

    task automatic test_rows();
        tile_id = 4'd15;
        run_row(RANDOM0);
        run_row(RANDOM2);
    endtask

    task automatic test_special();
        tile_id = 4'($urandom);
        for (int index = INF_KEY0; index < CASES; index++)
            run_row(index);
    endtask

    // Sequences that the bus rules allow but the top does not send
    task automatic test_gaps();
        gaps = 1;
        tile_id = 4'd15;
        run_row(RANDOM2);

        // Pass one cut after a whole group, and new rows straight after it
        stop_pass = 1;
        stop_key = $urandom_range(10, 120);
        run_row(RANDOM0);
        note($sformatf("pass one stopped after key %0d", stop_key - 1));
        stop_pass = 0;
        run_row(INF_KEY0);
    endtask

    // BEGIN1 and K1 as close behind this tile's last O word as the rules allow
    task automatic test_tight();
        tight = 1;
        tile_id = 4'd15;
        run_row(RANDOM0);
    endtask

    task automatic test_reset();
        tile_id = 4'd5;
        stop_pass = 1;
        stop_key = $urandom_range(20, 100);
        run_row(RANDOM0);
        reset_tile($urandom_range(3, 20), 4'd10);
        stop_pass = 2;
        stop_key = $urandom_range(20, 100);
        run_row(RANDOM2);
        note($sformatf("%0d results checked before the reset", keys_checked));
        if (keys_checked < stop_key - 4)
            fail($sformatf("only %0d results before the reset in pass two at key %0d", keys_checked, stop_key));
        reset_tile($urandom_range(3, 20), 4'd0);
        stop_pass = 0;
        run_row(RANDOM0);
    endtask

    // LSE over every entry of the logarithm tables, l from 1 to 128, tied and extreme scores
    task automatic test_logs();
        tile_id = 4'($urandom);
        run_set("set_logs");
    endtask

    // Infinities, NaN, overflow and underflow at each step and in each lane
    task automatic test_values();
        tile_id = 4'($urandom);
        run_set("set_values");
    endtask

    // Cancellation in the lanes, the tree and dP - D, and BF16 rounding ties of dS
    task automatic test_rounding();
        tile_id = 4'($urandom);
        run_set("set_rounding");
    endtask

    // ------------------------------------------------------------------
    // Main

    bit test_running = 0;
    int test_number = -1;

    function automatic int number_of(input string name);
        case (name)
            "rows":     return 0;
            "special":  return 1;
            "gaps":     return 2;
            "reset":    return 3;
            "tight":    return 4;
            "logs":     return 5;
            "values":   return 6;
            "rounding": return 7;
            default:    return -1;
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
        test_rows();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 1);
        test_special();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 2);
        test_gaps();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 3);
        test_reset();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 4);
        test_tight();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 5);
        test_logs();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 6);
        test_values();
        test_running = 0;
    end

    initial begin
        wait (test_running && test_number == 7);
        test_rounding();
        test_running = 0;
    end

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #0.001;
        note($sformatf("test %s, seed %0d, clk period %0.3f ns, LANES %0d", test_name, seed, clk_period, LANES));
        for (int i = 0; i < CASES; i++)
            read_case(i);

        // Reset, then judge the outputs once the reset has acted
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        judge = 1;
        repeat (6) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        idle(4);

        test_number = number_of(test_name);
        test_running = 1;
        wait (!test_running);
        idle(120);
        if (unexpected != 0)
            fail($sformatf("%0d results came with no key outstanding", unexpected));
        finish_bench();
    end

    // About twice the length of the longest test
    initial begin
        #0.002;
        #(100000 * clk_period);
        fail($sformatf("watchdog: test %s still running after 100000 cycles", test_name));
        finish_bench();
    end

endmodule
