Release 1.3 base: the bench's core_reset run adds core resets that meet a block's done before the APB side takes its figures

--- a/tb/attn_top_tb.sv
+++ b/tb/attn_top_tb.sv
@@ -1191,6 +1191,151 @@
         run_block(RANDOM1, "throttle");
     endtask
 
+    // ------------------------------------------------------------------
+    // The block's figures when a core reset meets its done
+
+    realtime figures_clk_step = 0.0;
+
+    // The clk period as the simulator runs it, to a picosecond
+    task automatic measure_figures_clk_step();
+        realtime first_edge;
+        @(posedge clk);
+        first_edge = $realtime;
+        repeat (10) @(posedge clk);
+        figures_clk_step = ($realtime - first_edge) / 10.0;
+    endtask
+
+    // The first pclk edge after a time
+    function automatic realtime figures_pclk_edge_after(input realtime when);
+        realtime edge_time;
+        edge_time = pclk_rise_time;
+        while (edge_time <= when)
+            edge_time += pclk_period;
+        while (edge_time - pclk_period > when)
+            edge_time -= pclk_period;
+        return edge_time;
+    endfunction
+
+    // Hold back the last P/dS beat, and let it go so that it is taken at the
+    // next clk edge L. The search stops at an edge E at which taking the beat
+    // at L = E + 1 puts the first pclk edge after L + 1 at gap_ns after L + 1,
+    // within 20 ps; the clocks drift by about 8 ps a pclk period. After 3,000
+    // edges any gap at least 0.1 ns off both clk edges is taken. Gives L.
+    task automatic release_last_beat(input real gap_ns, output realtime last_edge);
+        realtime after_busy;
+        real gap;
+        int edges;
+        wait (pds_beat >= PDS_BEATS - 1);
+        pds_hold_low = 1;
+        wait (m_axis_pds_tvalid === 1'b1);
+        edges = 0;
+        forever begin
+            @(posedge clk);
+            edges++;
+            after_busy = $realtime + 2.0 * figures_clk_step;
+            gap = figures_pclk_edge_after(after_busy) - after_busy;
+            if (gap > gap_ns - 0.02 && gap < gap_ns + 0.02)
+                break;
+            if (edges > 3000 && gap > 0.1 && gap < figures_clk_step - 0.1)
+                break;
+        end
+        last_edge = $realtime + figures_clk_step;
+        pds_hold_low = 0;
+        // Look after the stream checks of edge L have run
+        @(posedge clk);
+        #0.1;
+        if (pds_beat != PDS_BEATS || block_end_time < last_edge - 0.001 || block_end_time > last_edge + 0.001)
+            fail("the last P/dS beat was not taken at the chosen clk edge");
+    endtask
+
+    // Drop rst_n for its minimum of four clk cycles so that the core's
+    // registers reset at the clk edge at reset_edge
+    task automatic core_reset_at_edge(input realtime reset_edge);
+        #(reset_edge - 3.5 * figures_clk_step - $realtime);
+        rst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        if ($realtime < reset_edge - 0.001 || $realtime > reset_edge + 0.001)
+            fail($sformatf("the core reset came at %0.3f ns, planned for %0.3f ns", $realtime, reset_edge));
+        #(0.5 * figures_clk_step);
+        rst_n = 1'b1;
+    endtask
+
+    // The core raises done at L + 2, the first pclk edge after that samples
+    // it, and two pclk edges later, at edge T, the APB side sets DONE_PENDING
+    // and takes CYCLES and LOAD_ERR. The shortest core reset resets the core's
+    // registers at the last clk edge before T, less shift edges, which clears
+    // the done the APB side has already sampled. DONE_PENDING must be set with
+    // the block's own figures.
+    task automatic reset_before_figures(input int shift, input real gap_ns, input int case_index);
+        string what;
+        realtime last_edge;
+        realtime take_edge;
+        realtime reset_edge;
+
+        pds_ready_percent = 100;
+        drive_load(case_index, -1, 0, 0);
+        start_block(case_index, 1);
+        release_last_beat(gap_ns, last_edge);
+        take_edge = figures_pclk_edge_after(last_edge + 2.0 * figures_clk_step) + 2.0 * pclk_period;
+        reset_edge = last_edge + figures_clk_step * ($floor((take_edge - last_edge) / figures_clk_step) - shift);
+        what = $sformatf("core reset %0.3f ns %s the pclk edge that takes the figures",
+                         reset_edge < take_edge ? take_edge - reset_edge : reset_edge - take_edge,
+                         reset_edge < take_edge ? "before" : "after");
+        core_reset_at_edge(reset_edge);
+        pclk_edges(8);
+        finish_block(what, 1);
+        note($sformatf("%s: DONE_PENDING with CYCLES %0d", what, cycles_shadow));
+    endtask
+
+    // BUSY falls after the done, so a start written to be sampled two pclk
+    // edges after the first that could see BUSY low is refused, with the done
+    // sampled and a core reset between. Had the core taken it, the new block
+    // would change the figures before the APB side takes them.
+    task automatic start_before_figures(input real gap_ns, input int case_index);
+        string what;
+        realtime last_edge;
+        realtime busy_edge;
+        realtime reset_edge;
+
+        pds_ready_percent = 100;
+        drive_load(case_index, -1, 0, 0);
+        start_block(case_index, 1);
+        release_last_beat(gap_ns, last_edge);
+
+        // A pclk edge P0 falls between L + 1 and L + 2, and P1 samples the done
+        busy_edge = figures_pclk_edge_after(last_edge + figures_clk_step);
+        what = $sformatf("start sampled at the second pclk edge after done, %0.3f ns after L + 1, with a core reset after the first",
+                         busy_edge - last_edge - figures_clk_step);
+        reset_edge = last_edge + figures_clk_step * $ceil((busy_edge + pclk_period + 0.3 - last_edge) / figures_clk_step);
+        #(busy_edge + 0.1 - $realtime);
+        drive_load(case_index, -1, 0, 0);
+        fork
+            apb_write(CTRL, START | IRQ_EN, 1);
+            core_reset_at_edge(reset_edge);
+        join
+        pclk_edges(8);
+        finish_block(what, 1);
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        expect_status(0, 0, {what, ": STATUS after clearing START_ERR"});
+        note($sformatf("%s: start refused, DONE_PENDING with CYCLES %0d", what, cycles_shadow));
+
+        // The next start runs a block as usual
+        cancel_load();
+        drive_load(case_index, -1, 0, 0);
+        run_block(case_index, {what, ": next block"});
+    endtask
+
+    task automatic test_figures_at_reset();
+        measure_figures_clk_step();
+        apb_write(CTRL, IRQ_EN, 0);
+        reset_before_figures(0, 0.1 * figures_clk_step, RANDOM0);
+        reset_before_figures(0, 0.27 * figures_clk_step, RANDOM1);
+        reset_before_figures(0, 0.7 * figures_clk_step, RANDOM2);
+        reset_before_figures(1, 0.3 * figures_clk_step, RANDOM3);
+        reset_before_figures(-1, 0.6 * figures_clk_step, RANDOM0);
+        start_before_figures(0.5 * figures_clk_step, RANDOM1);
+    endtask
+
     task automatic test_core_reset();
         int stop_beat;
 
@@ -1290,6 +1435,9 @@
         drive_load(RANDOM2, -1, 0, 0);
         run_block(RANDOM2, "block after the dropped start");
         wait_cycles(2000);
+
+        // A core reset that meets a done
+        test_figures_at_reset();
     endtask
 
     // Starts that meet a core reset
@@ -2198,7 +2346,7 @@
             "workload":     return 45000;
             "backpressure": return 30000;
             "throttle":     return 30000;
-            "core_reset":   return 30000;
+            "core_reset":   return 110000;
             "apb_reset":    return 50000;
             "writeback":    return 10000;
             "special":      return 64000;
