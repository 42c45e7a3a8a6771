--- a/tests/unit/back_register_port_tb.sv
+++ b/tests/unit/back_register_port_tb.sv
@@ -472,6 +472,13 @@
         check(got, 32'd0, "overflow count after reset");
         reg_read(12'h005, got);
         check(got, 32'd0, "format error count after reset");
+        reg_read(12'h006, got);
+        check(got, 32'd1, "revision after reset");
+        reg_write(12'h006, 32'hfffffffe);
+        reg_read(12'h006, got);
+        check(got, 32'd1, "revision after a write");
+        reg_read(12'h003, got);
+        check(got, 32'h00010002, "version beside the revision");
 
         // clear the tables used below
         for (step = 0; step < 256; step = step + 1) begin
@@ -621,6 +628,8 @@
             end
             reg_read(12'h003, got);
             check(got, 32'h00010002, "version after both resets");
+            reg_read(12'h006, got);
+            check(got, 32'd1, "revision after both resets");
         end
 
         // counters count exactly the events
