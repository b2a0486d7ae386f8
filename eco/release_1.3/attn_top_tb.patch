Release 1.3: the top testbench follows IRQ.RESET_ERR and adds the cases of blocks and starts lost to a core reset

--- a/tb/attn_top_tb.sv
+++ b/tb/attn_top_tb.sv
@@ -32,6 +32,7 @@
     localparam logic [31:0] START_ERR = 32'h10;
     localparam logic [31:0] DONE_PENDING = 32'h1;
     localparam logic [31:0] START_ERR_PENDING = 32'h2;
+    localparam logic [31:0] RESET_ERR_PENDING = 32'h4;
 
     // Cases written by the reference model
     localparam integer RANDOM0 = 0;
@@ -249,6 +250,38 @@
     bit start_err_shadow = 0;
     bit load_err_shadow = 0;
 
+    // IRQ.RESET_ERR reference. The APB side follows a block from its accepted
+    // start until its done. A block or start that the core loses makes the
+    // error due, and it must be set by the sixth pclk edge after the loss is
+    // made due. A reset that meets the done makes either one due, not both.
+    typedef enum {ERR_CLEAR, ERR_MAYBE, ERR_DUE, ERR_SET} reset_err_state_t;
+    reset_err_state_t reset_err_model = ERR_CLEAR;
+    longint reset_err_from = 0;
+    bit block_followed = 0;
+    bit done_race = 0;
+    bit apb_running = 0;
+
+    // Starts carry ERR_IRQ_EN while this is set
+    bit err_irq_on = 0;
+
+    // The core lost the block or start that the APB side follows
+    function automatic void reset_err_due(input longint from_edge);
+        block_followed = 0;
+        if (reset_err_model != ERR_SET) begin
+            reset_err_model = ERR_DUE;
+            reset_err_from = from_edge;
+        end
+    endfunction
+
+    // An accepted start is followed. One taken while the core is already in
+    // reset is dropped, since CORE_READY stays 0 while START is 1.
+    function automatic void follow_start(input bit in_reset, input bit cut_pending, input longint edge_count);
+        if (in_reset && !cut_pending)
+            reset_err_due(edge_count + 1);
+        else
+            block_followed = 1;
+    endfunction
+
     // ------------------------------------------------------------------
     // Core-domain checks
 
@@ -359,8 +392,13 @@
         pds_stalled = 0;
     end
 
-    always @(negedge presetn)
+    // The error's set term is held off once presetn reaches the port reset,
+    // which takes it two pclk edges
+    always @(negedge presetn) begin
         apb_fall_edges = 0;
+        if (reset_err_model == ERR_DUE)
+            reset_err_model = pclk_cycle - reset_err_from <= 2 ? ERR_CLEAR : ERR_MAYBE;
+    end
 
     always @(posedge presetn)
         apb_rise_edges = 0;
@@ -419,6 +457,19 @@
         end
         if (edge_number >= 4 && core_cut_pending) begin
             core_cut_pending = 0;
+
+            // The APB side reports the loss of the block it follows, unless an
+            // APB reset has already reached it
+            if (block_followed && (presetn !== 1'b1 || !apb_running)) begin
+                block_followed = 0;
+            end else if (block_followed && done_allowed && !load_open && !pds_open) begin
+                block_followed = 0;
+                done_race = 1;
+                if (reset_err_model == ERR_CLEAR)
+                    reset_err_model = ERR_MAYBE;
+            end else if (block_followed) begin
+                reset_err_due(pclk_cycle);
+            end
             if (judge_core && (load_open || pds_open)) begin
                 block_lost = 1;
                 note($sformatf("block lost to the core reset after %0d load beats and %0d P/dS beats", load_beat, pds_beat));
@@ -525,12 +576,16 @@
     bit err_irq_en_model = 0;
     bit start_err_model = 0;
 
+    // apb_prdata keeps the data of the last read, and 0 after an APB reset
+    logic [31:0] prdata_held = '0;
+
     always begin : apb_monitor
         int edge_number;
         int rise_number;
         bit normal;
         bit irq_expected;
         bit irq_possible;
+        bit reset_err_open;
         logic [9:0] word;
         string done_text;
 
@@ -557,6 +612,7 @@
         end
 
         normal = presetn ? rise_number > 4 : edge_number <= 4;
+        apb_running = normal;
 
         // Registers in reset
         if (!normal) begin
@@ -564,7 +620,22 @@
             err_irq_en_model = 0;
             start_err_model = 0;
             done_model = done_allowed ? DONE_DUE : DONE_CLEAR;
-        end
+            reset_err_model = ERR_CLEAR;
+            block_followed = 0;
+            done_race = 0;
+        end
+
+        // A due error is set by now
+        if (normal && reset_err_model == ERR_DUE && pclk_cycle >= reset_err_from + 6)
+            reset_err_model = ERR_SET;
+
+        // A block that runs is followed, also when an APB reset ended under it,
+        // until its done has certainly crossed
+        if (normal && rst_n && (load_open || pds_open))
+            block_followed = 1;
+        if (block_followed && done_allowed && !load_open && !pds_open
+            && $realtime > block_end_time + (block_aborted ? 258.0 : 2.0) * clk_period + 3.0 * pclk_period)
+            block_followed = 0;
 
         // A transfer answered now was sampled, and took effect, at the last edge
         if (normal && apb_psel === 1'b1 && apb_pready === 1'b1) begin
@@ -582,24 +653,66 @@
             if (!apb_pwrite && done_model == DONE_DUE
                 && ((word == IRQ[11:2] && apb_prdata[0] === 1'b1) || (word == STATUS[11:2] && apb_prdata[1] === 1'b1)))
                 done_model = DONE_SET;
+
+            // RESET_ERR is W1C, and a read settles a due or raced error
+            if (apb_pwrite && word == IRQ[11:2] && apb_pwdata[2])
+                reset_err_model = reset_err_model == ERR_SET ? ERR_CLEAR
+                                : reset_err_model == ERR_DUE ? ERR_MAYBE : reset_err_model;
+            if (!apb_pwrite && word == IRQ[11:2] && apb_prdata[2] === 1'b1) begin
+                reset_err_model = ERR_SET;
+                if (done_race) begin
+                    done_race = 0;
+                    done_allowed = 0;
+                    done_model = DONE_CLEAR;
+                end
+            end
+            if (!apb_pwrite && done_race
+                && ((word == IRQ[11:2] && apb_prdata[0] === 1'b1 && apb_prdata[2] === 1'b0)
+                    || (word == STATUS[11:2] && apb_prdata[1] === 1'b1))) begin
+                done_race = 0;
+                if (reset_err_model == ERR_MAYBE)
+                    reset_err_model = ERR_CLEAR;
+            end
         end
         if (normal && !done_allowed)
             done_model = DONE_CLEAR;
         else if (normal && done_model == DONE_CLEAR)
             done_model = DONE_DUE;
 
-        // irq_done is (DONE_PENDING and IRQ_EN) or (START_ERR and ERR_IRQ_EN)
-        irq_expected = (done_model == DONE_SET && irq_en_model) || (start_err_model && err_irq_en_model);
-        irq_possible = irq_expected || (done_model == DONE_DUE && irq_en_model);
-        if (normal && irq_done === 1'b1 && irq_en_model && done_model == DONE_DUE && !(start_err_model && err_irq_en_model))
-            done_model = DONE_SET;
+        // irq_done is (DONE_PENDING and IRQ_EN) or ((START_ERR or RESET_ERR) and ERR_IRQ_EN)
+        reset_err_open = reset_err_model == ERR_DUE || reset_err_model == ERR_MAYBE;
+        irq_expected = (done_model == DONE_SET && irq_en_model)
+                     || ((start_err_model || reset_err_model == ERR_SET) && err_irq_en_model);
+        irq_possible = irq_expected || (done_model == DONE_DUE && irq_en_model) || (reset_err_open && err_irq_en_model);
+
+        // A rise that only one open event explains settles that event
+        if (normal && irq_done === 1'b1 && !irq_expected) begin
+            if (irq_en_model && done_model == DONE_DUE && !(reset_err_open && err_irq_en_model))
+                done_model = DONE_SET;
+            else if (err_irq_en_model && reset_err_model == ERR_DUE && !(irq_en_model && done_model == DONE_DUE))
+                reset_err_model = ERR_SET;
+        end
+
+        // apb_prdata changes only when a read is answered
+        if (!normal)
+            prdata_held = '0;
+        else if (apb_psel === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0)
+            prdata_held = apb_prdata;
+        else if (judge_apb && apb_prdata !== prdata_held)
+            fail($sformatf("apb_prdata changed to %h outside a read, expected %h from the last read",
+                           apb_prdata, prdata_held));
+
+        // apb_pslverr answers a refused start with apb_pready and is 0 otherwise
+        if (judge_apb && apb_pslverr === 1'b1 && apb_pready !== 1'b1)
+            fail("apb_pslverr is 1 while apb_pready is 0");
         if (judge_apb && normal) begin
             done_text = done_model == DONE_SET ? "1" : done_model == DONE_DUE ? "due" : "0";
             if ($isunknown(irq_done))
                 fail("irq_done is unknown");
             else if (irq_done !== irq_expected && !(irq_done === 1'b1 && irq_possible))
-                fail($sformatf("irq_done is %b, expected %b from DONE_PENDING %s, IRQ_EN %b, START_ERR %b, ERR_IRQ_EN %b",
-                               irq_done, irq_expected, done_text, irq_en_model, start_err_model, err_irq_en_model));
+                fail($sformatf("irq_done is %b, expected %b from DONE_PENDING %s, IRQ_EN %b, START_ERR %b, RESET_ERR %s, ERR_IRQ_EN %b",
+                               irq_done, irq_expected, done_text, irq_en_model, start_err_model,
+                               reset_err_model.name(), err_irq_en_model));
         end
     end
 
@@ -673,10 +786,16 @@
         bit start;
         bit opened;
         bit either;
+        bit sampled_in_reset;
+        bit sampled_cut_pending;
+        longint sampled_edge;
         logic [11:0] address;
         logic [31:0] wdata;
 
         wait (apb_request);
+        sampled_in_reset = 0;
+        sampled_cut_pending = 0;
+        sampled_edge = 0;
         write = apb_request_write;
         address = apb_request_address;
         wdata = apb_request_data;
@@ -716,6 +835,11 @@
                 block_started(start_case);
                 opened = 1;
             end
+            sampled_in_reset = !rst_n;
+            sampled_cut_pending = core_cut_pending;
+            sampled_edge = pclk_cycle;
+            if (start && !either && !apb_request_error)
+                follow_start(sampled_in_reset, sampled_cut_pending, sampled_edge);
 
             // Shadows follow the registers, which change at this edge
             @(negedge pclk);
@@ -749,6 +873,7 @@
         if (opened && apb_response_error === 1'b1) begin
             load_open = 0;
             pds_open = 0;
+            block_followed = 0;
             if (load_beat != 0)
                 fail("a refused start took load beats");
         end
@@ -760,6 +885,8 @@
             irq_en_shadow = wdata[1];
             err_irq_en_shadow = wdata[2];
         end
+        if (either && start && apb_response_error === 1'b0)
+            follow_start(sampled_in_reset, sampled_in_reset && core_cut_pending, sampled_edge);
 
         @(negedge pclk);
         apb_psel = 1'b0;
@@ -813,6 +940,32 @@
             fail($sformatf("%s: irq_done is %b, expected %b", what, irq_done, expected));
     endtask
 
+    // The error bits of IRQ as the shadow and the reference give them
+    function automatic logic [31:0] irq_errors();
+        return (start_err_shadow ? START_ERR_PENDING : 0) | (reset_err_model == ERR_SET ? RESET_ERR_PENDING : 0);
+    endfunction
+
+    // Wait until a due RESET_ERR must be set, then read IRQ with the other bits given
+    task automatic expect_reset_err(input logic [31:0] others, input string what);
+        int waited;
+        waited = 0;
+        while (reset_err_model == ERR_DUE && waited < 12) begin
+            @(posedge pclk);
+            waited++;
+        end
+        @(negedge pclk);
+        if (reset_err_model != ERR_SET)
+            fail($sformatf("%s: RESET_ERR is not due (reference %s)", what, reset_err_model.name()));
+        expect_read(IRQ, others | RESET_ERR_PENDING, 32'hFFFFFFFF, {what, ": IRQ with RESET_ERR"});
+    endtask
+
+    // Clear RESET_ERR alone and see irq_done follow the other terms
+    task automatic clear_reset_err(input string what);
+        apb_write(IRQ, RESET_ERR_PENDING, 0);
+        expect_read(IRQ, irq_errors(), 32'hFFFFFFFF, {what, ": IRQ after clearing RESET_ERR"});
+        expect_irq(start_err_shadow && err_irq_en_shadow, {what, ": irq_done after clearing RESET_ERR"});
+    endtask
+
     task automatic pclk_edges(input int count);
         repeat (count) @(posedge pclk);
     endtask
@@ -979,7 +1132,7 @@
 
     task automatic start_block(input int case_index, input bit irq_enable);
         start_case = case_index;
-        apb_write(CTRL, START | (irq_enable ? IRQ_EN : 0), 0);
+        apb_write(CTRL, START | (irq_enable ? IRQ_EN : 0) | (err_irq_on ? ERR_IRQ_EN : 0), 0);
         note($sformatf("block %s started", case_names[case_index]));
     endtask
 
@@ -1018,7 +1171,7 @@
         apb_write(IRQ, DONE_PENDING, 0);
         if (irq_done !== 1'b0)
             fail($sformatf("%s: irq_done still high after the IRQ write", what));
-        expect_read(IRQ, start_err_shadow ? START_ERR_PENDING : 0, 32'hFFFFFFFF, {what, ": IRQ after clear"});
+        expect_read(IRQ, irq_errors(), 32'hFFFFFFFF, {what, ": IRQ after clear"});
         expect_status(0, 0, {what, ": STATUS after clear"});
     endtask
 
@@ -1038,7 +1191,7 @@
         load_err_shadow = block_aborted;
         expect_status(0, 1, {what, ": STATUS at done"});
         expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL at done"});
-        expect_read(IRQ, DONE_PENDING | (start_err_shadow ? START_ERR_PENDING : 0), 32'hFFFFFFFF, {what, ": IRQ at done"});
+        expect_read(IRQ, DONE_PENDING | irq_errors(), 32'hFFFFFFFF, {what, ": IRQ at done"});
         check_cycles(what);
         clear_done(what);
     endtask
@@ -1048,7 +1201,7 @@
         start_block(case_index, 1);
         wait (load_beat >= 400 || !load_open);
         expect_status(1, 0, {what, ": STATUS in load"});
-        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, {what, ": CTRL in load, START taken"});
+        expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL in load, START taken"});
         expect_read(CYCLES, cycles_shadow, 32'hFFFFFFFF, {what, ": CYCLES of the last block, in load"});
         wait_irq(30000, what);
         finish_block(what, 1);
@@ -1097,6 +1250,38 @@
         note("rst_n released");
     endtask
 
+    // Hold rst_n low for its minimum of four clk cycles, and give the time of
+    // the fourth clk edge, at which the core's control registers reset
+    task automatic shortest_core_reset(output realtime reset_edge);
+        realtime phase;
+        phase = $realtime - clk_rise_time;
+        rst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        reset_edge = $realtime;
+        #(phase);
+        rst_n = 1'b1;
+    endtask
+
+    // The first pclk edge after a time
+    function automatic realtime pclk_edge_after(input realtime when);
+        realtime edge_time;
+        edge_time = pclk_rise_time;
+        while (edge_time <= when)
+            edge_time += pclk_period;
+        while (edge_time - pclk_period > when)
+            edge_time -= pclk_period;
+        return edge_time;
+    endfunction
+
+    // Keep a reset's fall off the clk edges, where its order would be a race
+    task automatic wait_off_clk_edge();
+        realtime phase;
+        phase = $realtime - clk_rise_time;
+        phase = phase - clk_period * $floor(phase / clk_period);
+        if (phase < 0.05 || phase > clk_period - 0.05)
+            #0.1;
+    endtask
+
     // Release rst_n the given time before a rising pclk edge
     task automatic core_release_before_pclk(input real lead_ns);
         @(posedge pclk);
@@ -1141,6 +1326,7 @@
     task automatic test_workload();
         longint block_cycles [3];
         strict_rate = 1;
+        err_irq_on = 1;
         wb_percent = 50;
         pds_ready_percent = 100;
         drive_load(RANDOM0, -1, 0, 0);
@@ -1205,6 +1391,11 @@
         pclk_edges(4);
         expect_read(STATUS, load_err_shadow ? LOAD_ERR : 0, 32'hFFFFFFFF, "STATUS in core reset");
 
+        // The block lost in the load sets RESET_ERR, which raises nothing with ERR_IRQ_EN at 0
+        expect_reset_err(0, "block lost in the load");
+        expect_irq(0, "block lost in the load with ERR_IRQ_EN clear");
+        clear_reset_err("block lost in the load");
+
         // A start while the core is in reset is refused and changes nothing in CTRL
         apb_write(CTRL, START, 1);
         expect_read(STATUS, START_ERR, 32'hFFFFFFFF, "STATUS after a start in core reset");
@@ -1261,8 +1452,9 @@
         if (!block_lost)
             fail("the core reset did not find a block running");
         expect_status(0, 0, "STATUS after a block lost to core reset");
-        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after a block lost to core reset");
+        expect_reset_err(0, "block lost to core reset");
         expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES with no block ended");
+        clear_reset_err("block lost to core reset");
 
         // A start still pending when rst_n falls is dropped
         pds_ready_percent = 100;
@@ -1275,13 +1467,17 @@
         #(0.3 * clk_period);
         rst_n = 1'b0;
         note("rst_n asserted with the start pending");
+
+        // START still reads 1, since CORE_READY is seen at 0 only after this read is sampled
+        expect_read(CTRL, START | IRQ_EN, 32'hFFFFFFFF, "CTRL right after the start, with the core entering reset");
         wait_cycles(4);
         expect_start_dropped("start pending at the core reset");
         core_release_at_random_phase();
         pclk_edges(3);
         wait_core_ready("after the start was dropped");
         expect_status(0, 0, "STATUS after the start was dropped");
-        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after the start was dropped");
+        expect_reset_err(0, "start dropped while pending");
+        clear_reset_err("start dropped while pending");
         wait_cycles(2000);
         note("no block ran for the dropped start");
 
@@ -1297,16 +1493,18 @@
         int refused;
         int accepted;
         string what;
+        realtime reset_edge;
 
         apb_write(CTRL, IRQ_EN, 0);
         drive_load(RANDOM3, -1, 0, 1);
 
-        // Reset 0 to 12 clk cycles after an accepted start, before the APB side can see the acknowledge
+        // Reset 0 to 12 clk cycles after an accepted start, before the APB side can see the
+        // acknowledge. Each drop sets RESET_ERR, which raises irq_done on odd steps.
         for (int delay = 0; delay <= 12; delay++) begin
             what = $sformatf("rst_n %0d cycles after a start", delay);
             start_case = RANDOM3;
             fork
-                apb_write(CTRL, START | IRQ_EN, 0);
+                apb_write(CTRL, START | IRQ_EN | (delay % 2 ? ERR_IRQ_EN : 0), 0);
             join_none
             @(apb_completed);
             wait_cycles(delay);
@@ -1321,14 +1519,50 @@
             core_release_at_random_phase();
             pclk_edges(3);
             wait_core_ready(what);
-            expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, {what, ": CTRL after the release"});
+            expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL after the release"});
             expect_status(0, 0, {what, ": STATUS after the release"});
-            expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ after the release"});
+            expect_reset_err(0, what);
+            expect_irq(delay % 2, {what, ": irq_done with RESET_ERR"});
+            clear_reset_err(what);
             note({what, ": start dropped"});
         end
+        apb_write(CTRL, IRQ_EN, 0);
         wait_cycles(3000);
         note("no block ran after the dropped starts");
 
+        // Reset stepped across one pclk period from the edge that accepts a start,
+        // so that it meets the start before and after the core takes it. The
+        // shortest reset on even steps, held until CORE_READY reads 0 on odd ones.
+        for (int step = 0; step <= 10; step++) begin
+            what = $sformatf("rst_n %0.2f ns after the edge that accepts a start", 0.15 + 1.0 * step);
+            start_case = RANDOM3;
+            fork
+                apb_write(CTRL, START | IRQ_EN | (step % 2 ? 0 : ERR_IRQ_EN), 0);
+            join_none
+            @(apb_sampled);
+            #(0.15 + 1.0 * step);
+            wait_off_clk_edge();
+            if (step % 2 == 0) begin
+                shortest_core_reset(reset_edge);
+                note({what, ": shortest reset"});
+            end else begin
+                rst_n = 1'b0;
+                expect_start_dropped(what);
+                core_release_at_random_phase();
+            end
+            wait (!apb_request);
+            pclk_edges(3);
+            wait_core_ready(what);
+            expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL after the release"});
+            expect_status(0, 0, {what, ": STATUS after the release"});
+            expect_reset_err(0, what);
+            expect_irq(step % 2 == 0, {what, ": irq_done with RESET_ERR"});
+            clear_reset_err(what);
+            note({what, ": start or block lost, RESET_ERR set and cleared"});
+        end
+        apb_write(CTRL, IRQ_EN, 0);
+        wait_cycles(2000);
+
         // Starts written after rst_n falls, before CORE_READY reads 0
         starts_dropped = 1;
         refused = 0;
@@ -1364,9 +1598,15 @@
             wait_core_ready(what);
             expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, {what, ": CTRL after the release"});
             expect_status(0, 0, {what, ": STATUS after the release"});
-            expect_read(IRQ, start_err_shadow ? START_ERR_PENDING : 0, 32'hFFFFFFFF, {what, ": IRQ after the release"});
-            if (start_err_shadow)
+
+            // A refused start sets START_ERR and an accepted one RESET_ERR
+            if (start_err_shadow) begin
+                expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, {what, ": IRQ after the release"});
                 apb_write(IRQ, START_ERR_PENDING, 0);
+            end else begin
+                expect_reset_err(0, what);
+                clear_reset_err(what);
+            end
             wait_cycles(500);
         end
         starts_dropped = 0;
@@ -1421,6 +1661,8 @@
         // The next block takes the old beats and ends at their tlast
         pclk_edges(3);
         wait_core_ready("after the core reset in the load");
+        expect_reset_err(0, "block cut in the load");
+        clear_reset_err("block cut in the load");
         start_block(RANDOM0, 1);
         wait_irq(10000, "block on the rest of the cut block");
         if (!block_aborted)
@@ -1587,6 +1829,116 @@
         expect_status(1, 0, "STATUS in a block after APB reset");
         wait_irq(30000, "block with APB reset in the load");
         finish_block("block with APB reset in the load", 1);
+
+        // Both resets together, stepped across one pclk period, then presetn
+        // up to 13 ns behind rst_n. Neither sets RESET_ERR nor pulses irq_done.
+        for (int step = 0; step <= 10; step++)
+            resets_in_block(0.35 + 1.0 * step + $urandom_range(0, 200) * 0.001, 0.0, step % 4);
+        for (int step = 1; step <= 13; step++)
+            resets_in_block($urandom_range(100, 9900) * 0.001, 1.0 * step, step % 4);
+
+        // Both resets in the last cycles of a block, where BUSY has fallen before
+        // the reset, with presetn 0 to 13.3 ns behind rst_n in steps of 0.5 ns
+        measure_clk_step();
+        for (int step = 0; step <= 27; step++)
+            resets_in_drain(step < 27 ? 0.5 * step : 13.3, 10 - step % 9, step, step % 4);
+
+        // APB reset alone, stepped, after which the APB side takes the running block up again
+        for (int step = 0; step <= 10; step++)
+            apb_reset_in_block(0.35 + 1.0 * step + $urandom_range(0, 200) * 0.001, step, step == 10);
+    endtask
+
+    // Drop rst_n offset_ns after a pclk edge in the load of a block, and
+    // presetn lag_ns later. No error may be set and irq_done may not pulse.
+    task automatic resets_in_block(input real offset_ns, input real lag_ns, input int case_index);
+        string what;
+        realtime fall_time;
+
+        what = $sformatf("rst_n %0.3f ns after a pclk edge and presetn %0.1f ns after it", offset_ns, lag_ns);
+        err_irq_on = 1;
+        drive_load(case_index, -1, 0, 1);
+        start_block(case_index, 1);
+        wait (load_beat >= 20);
+        @(posedge pclk);
+        #(offset_ns);
+        wait_off_clk_edge();
+        fall_time = $realtime;
+        rst_n = 1'b0;
+        #(lag_ns);
+        presetn = 1'b0;
+        pclk_edges(5);
+        #($urandom_range(1, 999) * 0.001 * pclk_period);
+        presetn = 1'b1;
+        core_release_at_random_phase();
+        first_cycle_after_release();
+        wait_core_ready(what);
+        if (irq_rise_time > fall_time)
+            fail($sformatf("%s: irq_done rose %0.3f ns after rst_n fell", what, irq_rise_time - fall_time));
+        expect_read(CTRL, 0, 32'hFFFFFFFF, {what, ": CTRL after the resets"});
+        expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ after the resets"});
+
+        // No error is left pending behind ERR_IRQ_EN
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        expect_irq(0, {what, ": irq_done with both enables set again"});
+        expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ with both enables set again"});
+        apb_write(CTRL, 0, 0);
+        cancel_load();
+        note({what, ": no error and no pulse"});
+    endtask
+
+    // An APB reset alone in the load of a block sets nothing. The block runs on,
+    // the APB side takes it up again from BUSY, and a core reset that then cuts
+    // it off sets RESET_ERR. With let_finish the block ends with its done.
+    task automatic apb_reset_in_block(input real offset_ns, input int step, input bit let_finish);
+        string what;
+        realtime fall_time;
+        realtime reset_edge;
+
+        what = $sformatf("presetn alone %0.3f ns after a pclk edge in a block", offset_ns);
+        err_irq_on = 1;
+        drive_load(step % 4, -1, 0, 0);
+        start_block(step % 4, 1);
+        wait (load_beat >= 30 + step);
+        @(posedge pclk);
+        #(offset_ns);
+        fall_time = $realtime;
+        presetn = 1'b0;
+        pclk_edges(3 + step % 3);
+
+        // On odd steps a start set up in the reset is taken once the slave
+        // runs, and refused because BUSY reads 1
+        if (step % 2) begin
+            fork
+                apb_write(CTRL, START | IRQ_EN, 1);
+            join_none
+            @(posedge pclk);
+        end
+        #(1.0 + $urandom_range(0, 800) * 0.01);
+        presetn = 1'b1;
+        first_cycle_after_release();
+        expect_read(CTRL, 0, 32'hFFFFFFFF, {what, ": CTRL after the reset"});
+        expect_read(IRQ, irq_errors(), 32'hFFFFFFFF, {what, ": IRQ after the reset"});
+        if (irq_rise_time > fall_time)
+            fail($sformatf("%s: irq_done rose %0.3f ns after presetn fell", what, irq_rise_time - fall_time));
+        if (start_err_shadow)
+            apb_write(IRQ, START_ERR_PENDING, 0);
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        expect_status(1, 0, {what, ": STATUS after the reset"});
+        if (let_finish) begin
+            wait_irq(30000, what);
+            finish_block(what, 1);
+        end else begin
+            @(posedge pclk);
+            #($urandom_range(100, 9900) * 0.001);
+            wait_off_clk_edge();
+            shortest_core_reset(reset_edge);
+            expect_reset_err(0, {what, ", then rst_n"});
+            expect_irq(1, {what, ", then rst_n: irq_done with RESET_ERR"});
+            clear_reset_err({what, ", then rst_n"});
+            cancel_load();
+        end
+        apb_write(CTRL, 0, 0);
+        note({what, ": no error, and the block was followed again"});
     endtask
 
     // ------------------------------------------------------------------
@@ -1735,8 +2087,15 @@
         apb_write(CTRL, IRQ_EN, 0);
         drive_load(RANDOM0, 0, 0, 0);
         start_block(RANDOM0, 1);
+
+        // The block ends before BUSY can show it, and START falls two pclk edges
+        // after the write. A start sampled one edge later meets only the
+        // acknowledge on its way back, and it is refused.
+        pclk_edges(1);
+        apb_write(CTRL, START | IRQ_EN, 1);
         wait_irq(2000, "aborted block without reset");
         finish_block("aborted block without reset", 1);
+        apb_write(IRQ, START_ERR_PENDING, 0);
         abort_done_cycles = cycles_shadow;
         note($sformatf("an aborted block raises done %0d cycles after its only beat", abort_done_cycles));
 
@@ -1767,6 +2126,341 @@
         run_block(RANDOM1, "block after the sweep");
     endtask
 
+    // ------------------------------------------------------------------
+    // Blocks and starts lost to a core reset
+
+    realtime clk_step = 0.0;
+
+    // The shortest core reset in pass two, with START long since 0, so only
+    // BUSY shows the loss and CORE_READY may never read 0. RESET_ERR and
+    // irq_done are set at the fifth pclk edge after the core's registers reset.
+    task automatic reset_in_pass_two(input int step);
+        string what;
+        bit enabled;
+        real offset_ns;
+        realtime reset_edge;
+        realtime expected_rise;
+
+        enabled = step % 2 == 0;
+        offset_ns = 0.35 + 1.0 * step + $urandom_range(0, 200) * 0.001;
+        what = $sformatf("shortest core reset %0.3f ns after a pclk edge in pass two, ERR_IRQ_EN %0d", offset_ns, enabled);
+        err_irq_on = enabled;
+        drive_load(step % 4, -1, 0, 0);
+        start_block(step % 4, 1);
+        wait (pds_beat >= 40 + 4 * step);
+        expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL in pass two"});
+        @(posedge pclk);
+        #(offset_ns);
+        wait_off_clk_edge();
+        shortest_core_reset(reset_edge);
+        expected_rise = pclk_edge_after(reset_edge) + 4.0 * pclk_period;
+        if (!block_lost)
+            fail($sformatf("%s: the reset did not cut the block off", what));
+
+        // The error, its interrupt and the registers it leaves alone
+        expect_reset_err(0, what);
+        expect_irq(enabled, {what, ": irq_done with RESET_ERR"});
+        if (enabled && (irq_rise_time < expected_rise - 0.001 || irq_rise_time > expected_rise + 0.001))
+            fail($sformatf("%s: irq_done rose %0.3f ns after the core's registers reset, expected %0.3f ns",
+                           what, irq_rise_time - reset_edge, expected_rise - reset_edge));
+        wait_core_ready(what);
+        expect_status(0, 0, {what, ": STATUS after the reset"});
+        expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL after the reset"});
+        expect_read(CYCLES, cycles_shadow, 32'hFFFFFFFF, {what, ": CYCLES after the reset"});
+
+        // Clear it in one of three ways
+        case (step % 4)
+            0: begin
+                apb_write(IRQ, DONE_PENDING | START_ERR_PENDING, 0);
+                expect_read(IRQ, RESET_ERR_PENDING, 32'hFFFFFFFF, {what, ": IRQ after a write of its other bits"});
+                expect_irq(1, {what, ": irq_done after a write of the other IRQ bits"});
+                clear_reset_err(what);
+            end
+            2: begin
+                apb_write(CTRL, IRQ_EN, 0);
+                expect_irq(0, {what, ": irq_done with ERR_IRQ_EN cleared"});
+                expect_read(IRQ, RESET_ERR_PENDING, 32'hFFFFFFFF, {what, ": IRQ with ERR_IRQ_EN cleared"});
+                clear_reset_err(what);
+                apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+                expect_irq(0, {what, ": ERR_IRQ_EN set again after the clear"});
+            end
+            default: begin
+                apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+                expect_irq(1, {what, ": ERR_IRQ_EN set on a pending RESET_ERR"});
+                clear_reset_err(what);
+            end
+        endcase
+        apb_write(CTRL, IRQ_EN, 0);
+        cancel_load();
+        note({what, ": RESET_ERR set and cleared"});
+    endtask
+
+    // A shortest core reset whose fourth clk edge, at which the core's
+    // registers reset, is edge L + shift, where L takes the last P/dS beat.
+    // The core raises done at edge L + 2 and the reset clears it, so the APB
+    // side sees it when a pclk edge falls while it is high, and sets
+    // DONE_PENDING. Otherwise RESET_ERR is set, never both. The block's figures
+    // are taken two pclk edges after that, so a reset before then leaves CYCLES
+    // and LOAD_ERR at the reset core's 0.
+    task automatic reset_in_drain(input int shift, input int case_index);
+        string what;
+        realtime phase;
+        realtime reset_edge;
+        realtime done_rise;
+        realtime done_sample;
+        realtime busy_fall;
+        realtime expected_rise;
+        int lead;
+        bit beat_taken;
+        bit done_seen;
+        logic [31:0] old_cycles;
+        logic [31:0] new_cycles;
+
+        what = $sformatf("core reset at edge L%s%0d of the last P/dS beat", shift < 0 ? "" : "+", shift);
+        err_irq_on = 1;
+        pds_ready_percent = 100;
+        old_cycles = cycles_shadow;
+        drive_load(case_index, -1, 0, 0);
+        start_block(case_index, 1);
+        wait (pds_beat >= PDS_BEATS - 1);
+        pds_hold_low = 1;
+        wait (m_axis_pds_tvalid === 1'b1);
+        // Take the beat up to eight clk edges later, which moves L across a pclk period
+        phase = (0.1 + $urandom_range(0, 800) * 0.001) * clk_step;
+        lead = $urandom_range(0, 8);
+        @(posedge clk);
+        fork
+            begin
+                // tready rises at the next falling edge, so the beat is taken at edge lead + 7
+                repeat (6 + lead) @(posedge clk);
+                pds_hold_low = 0;
+            end
+            begin
+                repeat (3 + lead + shift) @(posedge clk);
+                #(phase);
+                shortest_core_reset(reset_edge);
+            end
+        join
+        pclk_edges(8);
+
+        // Work out which of the two the APB side must show, and when irq_done rises
+        beat_taken = pds_beat == PDS_BEATS;
+        done_rise = block_end_time + 2.0 * clk_step;
+        done_sample = pclk_edge_after(done_rise);
+        done_seen = beat_taken && done_sample < reset_edge;
+        busy_fall = beat_taken && block_end_time + clk_step < reset_edge ? block_end_time + clk_step : reset_edge;
+        expected_rise = done_seen ? done_sample + 2.0 * pclk_period : pclk_edge_after(busy_fall) + 4.0 * pclk_period;
+        wait_core_ready(what);
+        if (done_seen) begin
+            expect_read(IRQ, DONE_PENDING, 32'hFFFFFFFF, {what, ": IRQ with the done seen before the reset"});
+            load_err_shadow = 0;
+            expect_status(0, 1, {what, ": STATUS with the done"});
+            new_cycles = reset_edge < done_sample + 2.0 * pclk_period ? 0 : block_end_cycle - first_beat_cycle + 2;
+            expect_read(CYCLES, new_cycles, 32'hFFFFFFFF, {what, ": CYCLES with the done"});
+            cycles_shadow = new_cycles;
+            clear_done(what);
+        end else begin
+            expect_read(IRQ, RESET_ERR_PENDING, 32'hFFFFFFFF, {what, ": IRQ with the done lost"});
+            expect_status(0, 0, {what, ": STATUS with the done lost"});
+            expect_read(CYCLES, old_cycles, 32'hFFFFFFFF, {what, ": CYCLES with the done lost"});
+            clear_reset_err(what);
+        end
+        if (irq_rise_time < expected_rise - 0.001 || irq_rise_time > expected_rise + 0.001)
+            fail($sformatf("%s: irq_done rose %0.3f ns after the core's registers reset, expected %0.3f ns",
+                           what, irq_rise_time - reset_edge, expected_rise - reset_edge));
+        note($sformatf("%s: last beat %s, done %s, %s set", what, beat_taken ? "taken" : "cut off",
+                       beat_taken ? $sformatf("high for %0.3f ns", reset_edge - done_rise) : "not raised",
+                       done_seen ? "DONE_PENDING" : "RESET_ERR"));
+        apb_write(CTRL, IRQ_EN, 0);
+    endtask
+
+    // A start accepted in the pclk cycle after BUSY falls, one edge before the
+    // done of the block before, stays followed when that done arrives. A core
+    // reset that then drops it sets RESET_ERR beside that done. No enables, so
+    // that irq_done stays low.
+    task automatic start_before_done(input int case_index);
+        string what;
+        realtime gap;
+        realtime reset_edge;
+        int edges;
+        int polls;
+        logic [31:0] data;
+        logic [31:0] old_cycles;
+
+        what = "start one pclk edge before the done of the block before";
+        err_irq_on = 0;
+        apb_write(CTRL, 0, 0);
+        drive_load(case_index, -1, 0, 0);
+        start_block(case_index, 0);
+        wait (pds_beat >= PDS_BEATS - 1);
+        pds_hold_low = 1;
+        wait (m_axis_pds_tvalid === 1'b1);
+
+        // Choose a clk edge E whose next pclk edge falls between edges E + m and
+        // E + m + 1, away from both. BUSY then falls at E + m and done at E + m + 1.
+        forever begin
+            @(posedge clk);
+            gap = pclk_edge_after($realtime) - $realtime;
+            edges = int'($floor(gap / clk_step));
+            if (edges >= 2 && gap - edges * clk_step > 0.15 && gap - edges * clk_step < clk_step - 0.15)
+                break;
+        end
+        repeat (edges - 2) @(posedge clk);
+        pds_hold_low = 0;
+        @(posedge pclk);
+        if (pds_beat != PDS_BEATS)
+            fail({what, ": the last beat was not taken before the chosen pclk edge"});
+        old_cycles = block_end_cycle - first_beat_cycle + 2;
+
+        // The setup phase starts at once, so the start is sampled two pclk edges on
+        start_case = case_index;
+        apb_write(CTRL, START, 0);
+        @(posedge pclk);
+        #($urandom_range(100, 9900) * 0.001);
+        wait_off_clk_edge();
+        shortest_core_reset(reset_edge);
+        polls = 0;
+        do begin
+            apb_read(STATUS, data);
+            polls++;
+        end while (!data[2] && polls < 40);
+        if (!data[2])
+            fail({what, ": CORE_READY never rose"});
+        expect_read(CTRL, 0, 32'hFFFFFFFF, {what, ": CTRL after the reset"});
+        expect_reset_err(DONE_PENDING, what);
+        expect_read(CYCLES, old_cycles, 32'hFFFFFFFF, {what, ": CYCLES of the block before"});
+        load_err_shadow = 0;
+        expect_status(0, 1, {what, ": STATUS with the done of the block before"});
+        expect_irq(0, {what, ": irq_done with no enable"});
+        apb_write(IRQ, DONE_PENDING | RESET_ERR_PENDING, 0);
+        expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ after clearing both"});
+        cycles_shadow = old_cycles;
+        note({what, ": DONE_PENDING and RESET_ERR"});
+    endtask
+
+    // Both resets in the last cycles of a block, presetn lag_ns behind rst_n.
+    // The last P/dS beat is taken at edge L, chosen so that the first pclk edge
+    // after BUSY falls at L + 1 comes before the done rises at L + 2. The
+    // shortest core reset clears the done at edge L + shift, before the next
+    // pclk edge can sample it. The APB side then sees BUSY fall one pclk period
+    // earlier than in a reset that meets a running block, and no done. Neither
+    // RESET_ERR nor a pulse on irq_done may follow.
+    task automatic resets_in_drain(input real lag_ns, input int shift, input int step, input int case_index);
+        string what;
+        realtime busy_fall;
+        realtime busy_sample;
+        realtime fall_time;
+        realtime reset_edge;
+        realtime presetn_phase;
+        real gap;
+        real gap_target;
+        real lead_ns;
+        int edges;
+        int errors_before;
+
+        errors_before = errors;
+        err_irq_on = 1;
+        pds_ready_percent = 100;
+        drive_load(case_index, -1, 0, 0);
+        start_block(case_index, 1);
+        wait (pds_beat >= PDS_BEATS - 1);
+        pds_hold_low = 1;
+        wait (m_axis_pds_tvalid === 1'b1);
+
+        // Find a clk edge E whose L = E + 8 puts a pclk edge between L + 1 and
+        // L + 2, near a gap that steps down across that clk period. The clocks
+        // drift by about 8 ps a pclk period, so each step waits a few hundred ns.
+        gap_target = 0.1 + (clk_step - 0.2) * (6 - step % 7) / 6.0;
+        edges = 0;
+        forever begin
+            @(posedge clk);
+            edges++;
+            busy_fall = $realtime + 9.0 * clk_step;
+            gap = pclk_edge_after(busy_fall) - busy_fall;
+            if (gap > gap_target - 0.02 && gap < gap_target + 0.02)
+                break;
+            if (edges > 3000 && gap > 0.1 && gap < clk_step - 0.1)
+                break;
+        end
+
+        // Step the lead of rst_n over its clk edge, away from the pclk edges at presetn
+        lead_ns = (0.1 + 0.1 * ((step * 4) % 9)) * clk_step;
+        fall_time = busy_fall + (shift - 4.0) * clk_step - lead_ns;
+        presetn_phase = fall_time + lag_ns - (pclk_edge_after(fall_time + lag_ns) - pclk_period);
+        if (presetn_phase < 0.05 || presetn_phase > pclk_period - 0.05)
+            lead_ns += lead_ns > 0.5 * clk_step ? -0.1 : 0.1;
+        what = $sformatf("core reset at edge L+%0d with rst_n %0.3f ns before its edge 1, pclk edge %0.3f ns after BUSY falls, presetn %0.1f ns after rst_n",
+                         shift, lead_ns, gap, lag_ns);
+
+        // Release the beat for edge E + 8, and drop rst_n for the core's edge 4 at L + shift
+        fork
+            begin
+                repeat (7) @(posedge clk);
+                pds_hold_low = 0;
+            end
+            begin
+                repeat (4 + shift) @(posedge clk);
+                #(clk_step - lead_ns);
+                fall_time = $realtime;
+                fork
+                    shortest_core_reset(reset_edge);
+                    begin
+                        #(lag_ns);
+                        presetn = 1'b0;
+                    end
+                join
+            end
+        join
+
+        // Check that the case ran as planned
+        busy_sample = pclk_edge_after(block_end_time + clk_step);
+        if (pds_beat != PDS_BEATS || block_end_time < busy_fall - clk_step - 0.001
+            || block_end_time > busy_fall - clk_step + 0.001)
+            fail($sformatf("%s: the last beat was not taken at the chosen edge", what));
+        if (busy_sample > block_end_time + 2.0 * clk_step - 0.05 || busy_sample + pclk_period < reset_edge + 0.05)
+            fail($sformatf("%s: a pclk edge can sample the done before the reset clears it", what));
+
+        // Hold presetn until the registers have reset, and release it
+        pclk_edges(5);
+        #($urandom_range(1, 999) * 0.001 * pclk_period);
+        presetn = 1'b1;
+        first_cycle_after_release();
+        wait_core_ready(what);
+        if (irq_rise_time > fall_time)
+            fail($sformatf("%s: irq_done rose %0.3f ns after rst_n fell", what, irq_rise_time - fall_time));
+        expect_read(CTRL, 0, 32'hFFFFFFFF, {what, ": CTRL after the resets"});
+        expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ after the resets"});
+        expect_status(0, 0, {what, ": STATUS after the resets"});
+
+        // No error is left pending behind ERR_IRQ_EN
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        expect_irq(0, {what, ": irq_done with both enables set again"});
+        expect_read(IRQ, 0, 32'hFFFFFFFF, {what, ": IRQ with both enables set again"});
+        apb_write(CTRL, 0, 0);
+        if (errors == errors_before)
+            note({what, ": no error and no pulse"});
+    endtask
+
+    // The clk period as the simulator runs it, to a picosecond
+    task automatic measure_clk_step();
+        realtime first_edge;
+        @(posedge clk);
+        first_edge = $realtime;
+        repeat (10) @(posedge clk);
+        clk_step = ($realtime - first_edge) / 10.0;
+    endtask
+
+    task automatic test_reset_lost();
+        measure_clk_step();
+        apb_write(CTRL, IRQ_EN, 0);
+
+        for (int step = 0; step <= 10; step++)
+            reset_in_pass_two(step);
+        for (int shift = 0; shift <= 11; shift++)
+            reset_in_drain(shift, shift % 4);
+        start_before_done(RANDOM1);
+    endtask
+
     task automatic test_writeback();
         wb_percent = 97;
         drive_load(RANDOM3, -1, 0, 0);
@@ -2108,6 +2802,7 @@
             "start_reset":   return 9;
             "load_realign":  return 10;
             "apb_reset_done": return 11;
+            "reset_lost":    return 12;
             default:        return -1;
         endcase
     endfunction
@@ -2141,6 +2836,7 @@
     initial begin
         wait (test_running && test_number == 3);
         test_core_reset();
+        test_load_realign();
         test_running = 0;
     end
 
@@ -2192,21 +2888,28 @@
         test_running = 0;
     end
 
+    initial begin
+        wait (test_running && test_number == 12);
+        test_reset_lost();
+        test_running = 0;
+    end
+
     // Allow about twice the expected length of each test
     function automatic int watchdog_for(input string name);
         case (name)
             "workload":     return 45000;
             "backpressure": return 30000;
             "throttle":     return 30000;
-            "core_reset":   return 30000;
-            "apb_reset":    return 50000;
+            "core_reset":   return 50000;
+            "apb_reset":    return 520000;
             "writeback":    return 10000;
             "special":      return 64000;
             "framing":      return 30000;
             "registers":    return 20000;
-            "start_reset":  return 30000;
+            "start_reset":  return 40000;
             "load_realign": return 20000;
             "apb_reset_done": return 260000;
+            "reset_lost":   return 300000;
             default:        return 5000;
         endcase
     endfunction
