diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-21 16:41:31.000000000 +0000
+++ b/rtl/register_file.sv	2026-12-21 22:30:38.354790154 +0000
@@ -180,6 +180,23 @@
   assign tap_write_index = index;
   assign tap_write_data = core_write_data[19:0];
 
+  // error flag
+  // Set by every transfer that the register file answers with ERROR, cleared by a CONTROL write with
+  // CLEAR_ERROR. The clear is taken in the write's done cycle, from registered signals, because the
+  // write strobe itself comes through the access rules at the end of the core clock's worst path. A
+  // CONTROL write is never refused, and the bridge holds its address and data until it is done.
+  logic error_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_seen <= 1'b0;
+    end else if (core_error) begin
+      error_seen <= 1'b1;
+    end else if (register_done && core_write && register_space && (word == WORD_CONTROL) && core_write_data[4]) begin
+      error_seen <= 1'b0;
+    end
+  end
+
   // control
   logic control_clk;
 
@@ -387,7 +404,7 @@
     case (word)
       WORD_ID:              register_read_data = IDENTIFICATION;
       WORD_CONTROL:         register_read_data = {28'd0, table_select, cal_enable, pm_mode, run};
-      WORD_STATUS:          register_read_data = {28'd0, update_pending, capture_busy, delay_filled, source_busy};
+      WORD_STATUS:          register_read_data = {27'd0, error_seen, update_pending, capture_busy, delay_filled, source_busy};
       WORD_FREQUENCY:       register_read_data = frequency;
       WORD_PHASE:           register_read_data = phase;
       WORD_DEVIATION:       register_read_data = 32'($signed(deviation_gain));
