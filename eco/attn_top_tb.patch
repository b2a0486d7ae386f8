Release 1.1: the top testbench checks the error interrupt and CTRL.ERR_IRQ_EN

--- a/tb/attn_top_tb.sv
+++ b/tb/attn_top_tb.sv
@@ -24,6 +24,7 @@
     // Register fields
     localparam logic [31:0] START = 32'h1;
     localparam logic [31:0] IRQ_EN = 32'h2;
+    localparam logic [31:0] ERR_IRQ_EN = 32'h4;
     localparam logic [31:0] BUSY = 32'h1;
     localparam logic [31:0] DONE = 32'h2;
     localparam logic [31:0] CORE_READY = 32'h4;
@@ -244,6 +245,7 @@
 
     // Register shadows
     bit irq_en_shadow = 0;
+    bit err_irq_en_shadow = 0;
     bit start_err_shadow = 0;
     bit load_err_shadow = 0;
 
@@ -514,12 +516,23 @@
     // ------------------------------------------------------------------
     // APB-domain checks
 
-    bit irq_prev = 0;
+    // Interrupt reference, kept from the register rules at every pclk edge.
+    // A done crosses from the core at a time of its own, so DONE_PENDING is
+    // taken as due from the end of a block until irq_done or a read shows it.
+    typedef enum {DONE_CLEAR, DONE_DUE, DONE_SET} done_state_t;
+    done_state_t done_model = DONE_CLEAR;
+    bit irq_en_model = 0;
+    bit err_irq_en_model = 0;
+    bit start_err_model = 0;
 
     always begin : apb_monitor
         int edge_number;
         int rise_number;
         bit normal;
+        bit irq_expected;
+        bit irq_possible;
+        logic [9:0] word;
+        string done_text;
 
         @(posedge pclk);
         edge_number = apb_fall_edges + 1;
@@ -537,23 +550,57 @@
                            irq_done, edge_number));
         if (edge_number == 5) begin
             irq_en_shadow = 0;
+            err_irq_en_shadow = 0;
             start_err_shadow = 0;
             load_err_shadow = 0;
             cycles_shadow = 0;
         end
 
         normal = presetn ? rise_number > 4 : edge_number <= 4;
+
+        // Registers in reset
+        if (!normal) begin
+            irq_en_model = 0;
+            err_irq_en_model = 0;
+            start_err_model = 0;
+            done_model = done_allowed ? DONE_DUE : DONE_CLEAR;
+        end
+
+        // A transfer answered now was sampled, and took effect, at the last edge
+        if (normal && apb_psel === 1'b1 && apb_pready === 1'b1) begin
+            word = apb_paddr[11:2];
+            if (apb_pwrite && word == CTRL[11:2] && apb_pslverr === 1'b1) begin
+                start_err_model = 1;
+            end else if (apb_pwrite && word == CTRL[11:2]) begin
+                irq_en_model = apb_pwdata[1];
+                err_irq_en_model = apb_pwdata[2];
+            end
+            if (apb_pwrite && word == IRQ[11:2] && apb_pwdata[1])
+                start_err_model = 0;
+            if (apb_pwrite && word == IRQ[11:2] && apb_pwdata[0])
+                done_model = DONE_CLEAR;
+            if (!apb_pwrite && done_model == DONE_DUE
+                && ((word == IRQ[11:2] && apb_prdata[0] === 1'b1) || (word == STATUS[11:2] && apb_prdata[1] === 1'b1)))
+                done_model = DONE_SET;
+        end
+        if (normal && !done_allowed)
+            done_model = DONE_CLEAR;
+        else if (normal && done_model == DONE_CLEAR)
+            done_model = DONE_DUE;
+
+        // irq_done is (DONE_PENDING and IRQ_EN) or (START_ERR and ERR_IRQ_EN)
+        irq_expected = (done_model == DONE_SET && irq_en_model) || (start_err_model && err_irq_en_model);
+        irq_possible = irq_expected || (done_model == DONE_DUE && irq_en_model);
+        if (normal && irq_done === 1'b1 && irq_en_model && done_model == DONE_DUE && !(start_err_model && err_irq_en_model))
+            done_model = DONE_SET;
         if (judge_apb && normal) begin
+            done_text = done_model == DONE_SET ? "1" : done_model == DONE_DUE ? "due" : "0";
             if ($isunknown(irq_done))
                 fail("irq_done is unknown");
-            if (irq_done === 1'b1 && !irq_en_shadow)
-                fail("irq_done is high while CTRL.IRQ_EN is 0");
-            if (irq_done === 1'b1 && !done_allowed)
-                fail("irq_done is high with no finished block pending");
-            if (irq_prev && irq_done === 1'b0 && irq_en_shadow && done_allowed)
-                fail("irq_done fell with no clear and IRQ_EN still set");
+            else if (irq_done !== irq_expected && !(irq_done === 1'b1 && irq_possible))
+                fail($sformatf("irq_done is %b, expected %b from DONE_PENDING %s, IRQ_EN %b, START_ERR %b, ERR_IRQ_EN %b",
+                               irq_done, irq_expected, done_text, irq_en_model, start_err_model, err_irq_en_model));
         end
-        irq_prev = irq_done === 1'b1;
     end
 
     always begin
@@ -672,8 +719,10 @@
 
             // Shadows follow the registers, which change at this edge
             @(negedge pclk);
-            if (write && address[11:2] == CTRL[11:2] && !either && !apb_request_error)
+            if (write && address[11:2] == CTRL[11:2] && !either && !apb_request_error) begin
                 irq_en_shadow = wdata[1];
+                err_irq_en_shadow = wdata[2];
+            end
             if (start && !either && apb_request_error)
                 start_err_shadow = 1;
             if (write && address[11:2] == IRQ[11:2] && wdata[0])
@@ -707,8 +756,10 @@
         // Either outcome updates the shadows as the slave answered
         if (either && start && apb_response_error === 1'b1)
             start_err_shadow = 1;
-        if (either && write && address[11:2] == CTRL[11:2] && apb_response_error === 1'b0)
+        if (either && write && address[11:2] == CTRL[11:2] && apb_response_error === 1'b0) begin
             irq_en_shadow = wdata[1];
+            err_irq_en_shadow = wdata[2];
+        end
 
         @(negedge pclk);
         apb_psel = 1'b0;
@@ -751,6 +802,17 @@
         expect_read(STATUS, expected, mask, what);
     endtask
 
+    // CTRL as the shadows give it, with START read 0
+    function automatic logic [31:0] ctrl_shadow();
+        return (irq_en_shadow ? IRQ_EN : 0) | (err_irq_en_shadow ? ERR_IRQ_EN : 0);
+    endfunction
+
+    // irq_done as the last transfer left it
+    task automatic expect_irq(input logic expected, input string what);
+        if (irq_done !== expected)
+            fail($sformatf("%s: irq_done is %b, expected %b", what, irq_done, expected));
+    endtask
+
     task automatic pclk_edges(input int count);
         repeat (count) @(posedge pclk);
     endtask
@@ -788,7 +850,7 @@
                 break;
             end
         end
-        expect_read(CTRL, irq_en_shadow ? IRQ_EN : 0, 32'hFFFFFFFF, {what, ": CTRL once CORE_READY reads 0"});
+        expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL once CORE_READY reads 0"});
     endtask
 
     // A write that may be refused or accepted
@@ -975,7 +1037,7 @@
                            what, irq_rise_time - done_time, limit));
         load_err_shadow = block_aborted;
         expect_status(0, 1, {what, ": STATUS at done"});
-        expect_read(CTRL, irq_en_shadow ? IRQ_EN : 0, 32'hFFFFFFFF, {what, ": CTRL at done"});
+        expect_read(CTRL, ctrl_shadow(), 32'hFFFFFFFF, {what, ": CTRL at done"});
         expect_read(IRQ, DONE_PENDING | (start_err_shadow ? START_ERR_PENDING : 0), 32'hFFFFFFFF, {what, ": IRQ at done"});
         check_cycles(what);
         clear_done(what);
@@ -1151,6 +1213,15 @@
         apb_write(IRQ, START_ERR_PENDING, 0);
         expect_read(STATUS, 0, 32'hFFFFFFFF, "STATUS after clearing START_ERR");
         expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after clearing START_ERR");
+
+        // With ERR_IRQ_EN set the refusal raises irq_done until START_ERR is cleared
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        apb_write(CTRL, START | IRQ_EN, 1);
+        expect_irq(1, "start refused in core reset with ERR_IRQ_EN set");
+        expect_read(CTRL, IRQ_EN | ERR_IRQ_EN, 32'hFFFFFFFF, "CTRL after a start refused with ERR_IRQ_EN set");
+        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a start refused with ERR_IRQ_EN set");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        expect_irq(0, "START_ERR cleared in core reset");
         wait_cycles($urandom_range(10, 30));
 
         // Release with the old beat still offered, less than four clk cycles before a
@@ -1160,10 +1231,13 @@
         first_cycle_after_release();
         apb_write(CTRL, START, 1);
         note("start in the first pclk cycle after the release refused");
-        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after a start in the first cycle after the release");
+        expect_irq(1, "start refused in the first cycle after the release with ERR_IRQ_EN set");
+        expect_read(CTRL, IRQ_EN | ERR_IRQ_EN, 32'hFFFFFFFF, "CTRL after a start in the first cycle after the release");
         wait_core_ready("after the first core reset");
         expect_status(0, 0, "STATUS after a start in the first cycle after the release");
         expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a start in the first cycle after the release");
+        apb_write(CTRL, IRQ_EN, 0);
+        expect_irq(0, "ERR_IRQ_EN cleared after the core reset");
         apb_write(IRQ, START_ERR_PENDING, 0);
         wait_cycles(400);
 
@@ -1410,6 +1484,11 @@
         stop_beat = $urandom_range(100, 300);
         wait (pds_beat >= stop_beat);
 
+        // Raise the error interrupt, which the reset must clear with ERR_IRQ_EN
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_irq(1, "start refused in a block with ERR_IRQ_EN set");
+
         // Assert presetn in the access phase of a read of ID, which completes before the port clears
         wait (!apb_request);
         fork
@@ -1446,12 +1525,21 @@
         start_block(RANDOM0, 1);
         stop_beat = $urandom_range(50, 400);
         wait (pds_beat >= stop_beat);
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_irq(1, "start refused in pass two with ERR_IRQ_EN set");
         apb_reset_pulse($urandom_range(2, 4), "in pass two");
         first_cycle_after_release();
         expect_read(CTRL, 0, 32'hFFFFFFFF, "first CTRL read after presetn release");
         expect_read(CYCLES, 0, 32'hFFFFFFFF, "CYCLES after APB reset");
         if (done_allowed)
             fail("the block ended before presetn was released");
+
+        // ERR_IRQ_EN stays 0 after the reset, so a new refusal raises no interrupt
+        apb_write(CTRL, START, 1);
+        expect_irq(0, "start refused after an APB reset that cleared ERR_IRQ_EN");
+        expect_read(IRQ, START_ERR_PENDING, START_ERR_PENDING, "IRQ after a start refused after an APB reset");
+        apb_write(IRQ, START_ERR_PENDING, 0);
         wait (done_allowed);
         wait_done_pending("block across a short APB reset");
         enable_held_done("block across a short APB reset");
@@ -1829,11 +1917,15 @@
         apb_write(IRQ, 32'hFFFFFFFF, 0);
         expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after writing ones");
 
-        // CTRL keeps IRQ_EN alone, and START only through a start
+        // CTRL keeps the two enables alone, and START only through a start
         apb_write(CTRL, 32'hFFFFFFFE, 0);
-        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after writing all ones but START");
+        expect_read(CTRL, IRQ_EN | ERR_IRQ_EN, 32'hFFFFFFFF, "CTRL after writing all ones but START");
         apb_write(CTRL, 32'hFFFFFFFC, 0);
-        expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL after clearing IRQ_EN");
+        expect_read(CTRL, ERR_IRQ_EN, 32'hFFFFFFFF, "CTRL after clearing IRQ_EN");
+        apb_write(CTRL, 32'hFFFFFFFA, 0);
+        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after clearing ERR_IRQ_EN");
+        apb_write(CTRL, 0, 0);
+        expect_read(CTRL, 0, 32'hFFFFFFFF, "CTRL after clearing both enables");
         apb_write(CTRL, IRQ_EN, 0);
         expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL with IRQ_EN");
 
@@ -1865,6 +1957,7 @@
             expect_read(address, address == CTRL ? IRQ_EN : address == ID ? ID_VALUE : 0, 32'hFFFFFFFF,
                         $sformatf("offset %h while busy", address));
         end
+        error_interrupt();
 
         // Done, then IRQ_EN and the W1C bits one at a time
         wait_irq(30000, "registers block");
@@ -1891,6 +1984,107 @@
 
         // CYCLES follows the last block
         run_aborted_block(RANDOM1, 20, 0, "short block for CYCLES");
+
+        // Both interrupt terms at once, each cleared first in turn
+        both_terms(RANDOM2, 1, "both enables, START_ERR cleared first");
+        both_terms(RANDOM3, 0, "both enables, DONE_PENDING cleared first");
+    endtask
+
+    // Refused starts with ERR_IRQ_EN, while a block keeps BUSY at 1
+    task automatic error_interrupt();
+        // Raised by a refusal, cleared by a write of 1 to START_ERR
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        expect_read(CTRL, IRQ_EN | ERR_IRQ_EN, 32'hFFFFFFFF, "CTRL with both enables while busy");
+        expect_irq(0, "ERR_IRQ_EN set with no refused start");
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_irq(1, "start refused with ERR_IRQ_EN set");
+        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a start refused with ERR_IRQ_EN set");
+        expect_status(1, 0, "STATUS after a start refused with ERR_IRQ_EN set");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        expect_irq(0, "START_ERR cleared");
+
+        // Cleared by ERR_IRQ_EN = 0, raised again by setting it on the pending bit
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_irq(1, "second start refused with ERR_IRQ_EN set");
+        apb_write(CTRL, IRQ_EN, 0);
+        expect_irq(0, "ERR_IRQ_EN cleared with START_ERR pending");
+        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ with ERR_IRQ_EN clear");
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        expect_irq(1, "ERR_IRQ_EN set on a pending START_ERR");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        expect_irq(0, "START_ERR cleared after ERR_IRQ_EN was set again");
+
+        // A refused write leaves ERR_IRQ_EN as it was, whatever it carries
+        apb_write(CTRL, IRQ_EN, 0);
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_read(CTRL, IRQ_EN, 32'hFFFFFFFF, "CTRL after a refused start written with ERR_IRQ_EN = 1");
+        expect_irq(0, "start refused with ERR_IRQ_EN = 1 written while it was 0");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        apb_write(CTRL, IRQ_EN | ERR_IRQ_EN, 0);
+        apb_write(CTRL, START, 1);
+        expect_read(CTRL, IRQ_EN | ERR_IRQ_EN, 32'hFFFFFFFF, "CTRL after a refused start written with both enables 0");
+        expect_irq(1, "start refused with ERR_IRQ_EN = 0 written while it was 1");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+
+        // A clear right behind a refusal, then a refusal right behind a clear
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        expect_irq(0, "clear right behind a refusal");
+        expect_read(IRQ, 0, 32'hFFFFFFFF, "IRQ after a clear right behind a refusal");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_irq(1, "refusal right behind a clear");
+        expect_read(IRQ, START_ERR_PENDING, 32'hFFFFFFFF, "IRQ after a refusal right behind a clear");
+        apb_write(IRQ, START_ERR_PENDING, 0);
+        apb_write(CTRL, IRQ_EN, 0);
+        expect_irq(0, "end of the refused starts");
+        note("error interrupt raised and cleared by START_ERR and by ERR_IRQ_EN");
+    endtask
+
+    // A short aborted block with both enables and a start refused behind it.
+    // Once both are pending, one term is cleared and irq_done must hold on the other.
+    task automatic both_terms(input int case_index, input bit error_first, input string what);
+        logic [31:0] data;
+        int polls;
+
+        drive_load(case_index, 20, 0, 1);
+        start_case = case_index;
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 0);
+        apb_write(CTRL, START | IRQ_EN | ERR_IRQ_EN, 1);
+        expect_irq(1, {what, ": start refused behind the block"});
+
+        // The aborted block's done comes within 256 cycles of its last beat
+        wait (done_allowed);
+        polls = 0;
+        data = 0;
+        while (!data[0] && polls < 40) begin
+            apb_read(IRQ, data);
+            polls++;
+        end
+        if (!data[0])
+            fail($sformatf("%s: DONE_PENDING not set after the aborted block", what));
+        expect_read(IRQ, DONE_PENDING | START_ERR_PENDING, 32'hFFFFFFFF, {what, ": IRQ with both pending"});
+        expect_irq(1, {what, ": both pending"});
+        if (!block_aborted)
+            fail($sformatf("%s: the block was not aborted", what));
+        load_err_shadow = 1;
+        if (error_first) begin
+            apb_write(IRQ, START_ERR_PENDING, 0);
+            expect_irq(1, {what, ": held by the done"});
+            apb_write(CTRL, ERR_IRQ_EN, 0);
+            expect_irq(0, {what, ": IRQ_EN cleared"});
+            finish_block(what, 0);
+        end else begin
+            apb_write(IRQ, DONE_PENDING, 0);
+            expect_irq(1, {what, ": held by START_ERR"});
+            expect_status(0, 0, {what, ": STATUS with START_ERR alone"});
+            apb_write(CTRL, IRQ_EN, 0);
+            expect_irq(0, {what, ": ERR_IRQ_EN cleared"});
+            apb_write(IRQ, START_ERR_PENDING, 0);
+        end
+        note({what, ": irq_done held by the other term"});
+        wait_cycles(100);
+        cancel_load();
     endtask
 
     // ------------------------------------------------------------------
