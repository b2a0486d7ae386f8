Release 1.3: IRQ.RESET_ERR, set when a core reset drops an accepted start or cuts off its block

--- a/rtl/attn_apb_regs.v
+++ b/rtl/attn_apb_regs.v
@@ -43,6 +43,10 @@
     reg         done_seen;
     reg  [2:0]  done_hold;
     reg         start_error;
+    reg         reset_error;
+    reg         block_open;
+    reg         idle_seen;
+    reg         idle_seen_twice;
     reg         block_error;
     reg  [31:0] block_cycles;
     reg  [31:0] read_value;
@@ -85,12 +89,32 @@
     wire busy_view = busy_sync && core_ready_sync;
     wire start_blocked = !core_ready_sync || busy_view || start_request || start_ack_sync;
     wire start_refused = write_ctrl && apb_pwdata[0] && start_blocked;
+    wire start_accepted = write_ctrl && apb_pwdata[0] && !start_blocked;
     wire done_event = done_sync && !done_seen;
 
+    // Follow each block from its accepted start until its done arrives
+    // BUSY can fall one edge before the done, so a normal block looks idle at
+    // one edge at most. Count a loss only at the third idle edge running. A
+    // core reset in the last cycles of a block finds BUSY already low, and a
+    // presetn up to 13.3 ns behind rst_n must still reach the port reset first.
+    wire core_idle = !busy_view && !start_request && !done_sync;
+
+    // A done that arrives while a newer start still waits for the core ends the
+    // block before it, so that start stays open.
+    wire done_closes = done_event && (start_ack_sync || !start_request);
+
+    // Report nothing once presetn has reached the port reset, because the core
+    // side of both resets together shows here before the registers reset.
+    wire block_lost = block_open && idle_seen_twice && core_idle && port_reset_n;
+
+    // Take up a block that is still running after an APB reset
+    wire block_open_next = start_accepted || busy_view || (block_open && !done_closes && !block_lost);
+
     wire irq_enable_next = (write_ctrl && !start_refused) ? apb_pwdata[1] : irq_enable;
     wire err_irq_enable_next = (write_ctrl && !start_refused) ? apb_pwdata[2] : err_irq_enable;
     wire done_pending_next = done_event || (done_pending && !(write_irq && apb_pwdata[0]));
     wire start_error_next = start_refused || (start_error && !(write_irq && apb_pwdata[1]));
+    wire reset_error_next = block_lost || (reset_error && !(write_irq && apb_pwdata[2]));
 
     assign apb_pready = ready_q;
 
@@ -99,7 +123,7 @@
         case (word_address)
             ADDRESS_CTRL:   read_value = {29'd0, err_irq_enable, irq_enable, start_request};
             ADDRESS_STATUS: read_value = {27'd0, start_error, block_error, core_ready_sync, done_pending, busy_view};
-            ADDRESS_IRQ:    read_value = {30'd0, start_error, done_pending};
+            ADDRESS_IRQ:    read_value = {29'd0, reset_error, start_error, done_pending};
             ADDRESS_CYCLES: read_value = block_cycles;
             ADDRESS_ID:     read_value = ID_VALUE;
             default:        read_value = 32'd0;
@@ -134,6 +158,10 @@
             err_irq_enable <= 1'b0;
             done_pending <= 1'b0;
             start_error <= 1'b0;
+            reset_error <= 1'b0;
+            block_open <= 1'b0;
+            idle_seen <= 1'b0;
+            idle_seen_twice <= 1'b0;
             irq_done <= 1'b0;
             start_request <= 1'b0;
         end else begin
@@ -141,9 +169,13 @@
             err_irq_enable <= err_irq_enable_next;
             done_pending <= done_pending_next;
             start_error <= start_error_next;
-            irq_done <= (done_pending_next && irq_enable_next) || (start_error_next && err_irq_enable_next);
+            reset_error <= reset_error_next;
+            block_open <= block_open_next;
+            idle_seen <= core_idle;
+            idle_seen_twice <= idle_seen && core_idle;
+            irq_done <= (done_pending_next && irq_enable_next) || ((start_error_next || reset_error_next) && err_irq_enable_next);
             // Drop a pending start once the core is seen in reset
-            if (write_ctrl && apb_pwdata[0] && !start_blocked) begin
+            if (start_accepted) begin
                 start_request <= 1'b1;
             end else if (start_ack_sync || !core_ready_sync) begin
                 start_request <= 1'b0;
