Release 1.1: CTRL.ERR_IRQ_EN, which raises irq_done on IRQ.START_ERR

--- a/rtl/attn_apb_regs.v
+++ b/rtl/attn_apb_regs.v
@@ -38,6 +38,7 @@
 
     reg         ready_q;
     reg         irq_enable;
+    reg         err_irq_enable;
     reg         done_pending;
     reg         done_seen;
     reg  [2:0]  done_hold;
@@ -87,6 +88,7 @@
     wire done_event = done_sync && !done_seen;
 
     wire irq_enable_next = (write_ctrl && !start_refused) ? apb_pwdata[1] : irq_enable;
+    wire err_irq_enable_next = (write_ctrl && !start_refused) ? apb_pwdata[2] : err_irq_enable;
     wire done_pending_next = done_event || (done_pending && !(write_irq && apb_pwdata[0]));
     wire start_error_next = start_refused || (start_error && !(write_irq && apb_pwdata[1]));
 
@@ -95,7 +97,7 @@
     // Select the read data
     always @* begin
         case (word_address)
-            ADDRESS_CTRL:   read_value = {30'd0, irq_enable, start_request};
+            ADDRESS_CTRL:   read_value = {29'd0, err_irq_enable, irq_enable, start_request};
             ADDRESS_STATUS: read_value = {27'd0, start_error, block_error, core_ready_sync, done_pending, busy_view};
             ADDRESS_IRQ:    read_value = {30'd0, start_error, done_pending};
             ADDRESS_CYCLES: read_value = block_cycles;
@@ -129,15 +131,17 @@
     always @(posedge pclk) begin
         if (!reset_n) begin
             irq_enable <= 1'b0;
+            err_irq_enable <= 1'b0;
             done_pending <= 1'b0;
             start_error <= 1'b0;
             irq_done <= 1'b0;
             start_request <= 1'b0;
         end else begin
             irq_enable <= irq_enable_next;
+            err_irq_enable <= err_irq_enable_next;
             done_pending <= done_pending_next;
             start_error <= start_error_next;
-            irq_done <= done_pending_next && irq_enable_next;
+            irq_done <= (done_pending_next && irq_enable_next) || (start_error_next && err_irq_enable_next);
             // Drop a pending start once the core is seen in reset
             if (write_ctrl && apb_pwdata[0] && !start_blocked) begin
                 start_request <= 1'b1;
