Release 1.3 base: CYCLES and LOAD_ERR kept through a core reset, and busy dropped two clk edges after done

--- a/rtl/attn_sequencer.v
+++ b/rtl/attn_sequencer.v
@@ -69,6 +69,7 @@
     reg        abort_pending;
     reg  [6:0] gap_count;
     reg        counting;
+    reg        done_held;
 
     reg        issue;
     reg        issue_read;
@@ -161,7 +162,7 @@
             core_ready <= 1'b0;
             busy <= 1'b0;
             done_flag <= 1'b0;
-            load_error <= 1'b0;
+            done_held <= 1'b0;
             block_start <= 1'b0;
             key <= 7'd0;
             word <= 3'd0;
@@ -218,6 +219,15 @@
                 done_flag <= 1'b0;
             end
 
+            // Drop busy two edges after done rises. The APB side takes a start
+            // only two pclk edges after it sees busy low, and done reaches it
+            // at least a core period ahead of busy, so a start that it takes
+            // comes no earlier than the edge at which it takes the figures.
+            done_held <= done_flag;
+            if (done_flag && done_held) begin
+                busy <= 1'b0;
+            end
+
             case (phase)
                 PHASE_IDLE: begin
                     if (can_start) begin
@@ -238,7 +248,6 @@
                     // The load path clears its flags one edge after block_start, so skip that edge
                     if (frame_error) begin
                         phase <= PHASE_DONE;
-                        busy <= 1'b0;
                         load_error <= 1'b1;
                     end else if (rows_loaded && !block_start) begin
                         phase <= PHASE_KLOAD;
@@ -250,7 +259,6 @@
                     end
                     if (frame_error) begin
                         phase <= PHASE_DONE;
-                        busy <= 1'b0;
                         load_error <= 1'b1;
                     end else if (k_stored && begin_sent) begin
                         phase <= PHASE_PASS1;
@@ -264,7 +272,6 @@
                     end
                     if (abort_pending && slot_open && (word == 3'd0)) begin
                         phase <= PHASE_DONE;
-                        busy <= 1'b0;
                     end else if (issue && !issue_read) begin
                         phase <= PHASE_GAP;
                         gap_count <= 7'd1;
@@ -273,7 +280,6 @@
                 PHASE_GAP: begin
                     if (frame_error || abort_pending) begin
                         phase <= PHASE_DONE;
-                        busy <= 1'b0;
                         load_error <= 1'b1;
                     end else if (issue) begin
                         phase <= PHASE_PASS2;
@@ -287,7 +293,6 @@
                 PHASE_DRAIN: begin
                     if (block_sent) begin
                         phase <= PHASE_DONE;
-                        busy <= 1'b0;
                     end
                 end
                 default: begin
@@ -299,9 +304,11 @@
     end
 
     // Count core cycles from the first accepted beat to done
+    // The count and load_error, the block's figures, keep their values
+    // through a core reset and change only from the next start, so that they
+    // hold still from done until the APB side has taken them.
     always @(posedge clk) begin
         if (!reset_n) begin
-            cycle_count <= 32'd0;
             counting <= 1'b0;
         end else if (block_start) begin
             cycle_count <= 32'd0;
