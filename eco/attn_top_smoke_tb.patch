Release 1.1: the top's unit bench checks the error interrupt

--- a/tests/unit/top/attn_top_smoke_tb.sv
+++ b/tests/unit/top/attn_top_smoke_tb.sv
@@ -365,6 +365,9 @@
         expect_read(ADDRESS_ID, 32'hFFFFFFFF, 32'h41540004, "ID after a write");
         apb_write(ADDRESS_CTRL, 32'h2, error);
         expect_read(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h2, "CTRL with IRQ_EN");
+        apb_write(ADDRESS_CTRL, 32'h4, error);
+        expect_read(ADDRESS_CTRL, 32'hFFFFFFFF, 32'h4, "CTRL with ERR_IRQ_EN");
+        check(!irq_done, "interrupt with ERR_IRQ_EN and nothing pending");
         apb_write(ADDRESS_CTRL, 32'h0, error);
         $display("registers: writes checked");
 
@@ -376,6 +379,16 @@
         expect_read(ADDRESS_IRQ, 32'h3, 32'h2, "IRQ with START_ERR");
         apb_write(ADDRESS_IRQ, 32'h2, error);
         expect_read(ADDRESS_IRQ, 32'h3, 32'h0, "IRQ after clearing START_ERR");
+
+        // With ERR_IRQ_EN set a refused start raises the interrupt
+        apb_write(ADDRESS_CTRL, 32'h6, error);
+        apb_write(ADDRESS_CTRL, 32'h3, error);
+        check(error, "third start accepted");
+        check(irq_done, "no interrupt on a start refused with ERR_IRQ_EN");
+        expect_read(ADDRESS_CTRL, 32'h6, 32'h6, "CTRL after a start refused with ERR_IRQ_EN");
+        apb_write(ADDRESS_IRQ, 32'h2, error);
+        check(!irq_done, "interrupt still high after clearing START_ERR");
+        apb_write(ADDRESS_CTRL, 32'h2, error);
         finish_block(20000);
         expect_read(ADDRESS_IRQ, 32'h3, 32'h1, "IRQ with DONE_PENDING");
         clear_irq();
@@ -387,8 +400,13 @@
         rst_n = 1'b0;
         repeat (3) @(posedge pclk);
         expect_read(ADDRESS_STATUS, 32'h04, 32'h00, "CORE_READY in core reset");
+        apb_write(ADDRESS_CTRL, 32'h4, error);
         apb_write(ADDRESS_CTRL, 32'd1, error);
         check(error, "start accepted in core reset");
+        check(irq_done, "no interrupt on a start refused in core reset with ERR_IRQ_EN");
+        apb_write(ADDRESS_CTRL, 32'h0, error);
+        check(!irq_done, "interrupt still high after clearing ERR_IRQ_EN");
+        apb_write(ADDRESS_IRQ, 32'h2, error);
         #2.9;
         rst_n = 1'b1;
         repeat (2000) @(posedge clk);
