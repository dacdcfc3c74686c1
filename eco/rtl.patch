--- a/rtl/sve_status_core.sv
+++ b/rtl/sve_status_core.sv
@@ -119,9 +119,10 @@
       records_count <= '0;
       framing_count <= '0;
     end else if (clear_fire) begin
-      chips_count   <= '0;
-      records_count <= '0;
-      framing_count <= '0;
+      // Release 1.2: an event at the clearing edge is the first of the new count
+      chips_count   <= 16'(chip_committed);
+      records_count <= 16'(record_taken);
+      framing_count <= 16'(framing_error);
     end else begin
       chips_count   <= chips_count + 16'(chip_committed);
       records_count <= records_count + 16'(record_taken);
