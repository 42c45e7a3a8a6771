--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -53,6 +53,10 @@
     localparam ADDR_VERSION = 9'h003;
     localparam ADDR_OVERFLOW_COUNT = 9'h004;
     localparam ADDR_FORMAT_ERROR_COUNT = 9'h005;
+    localparam ADDR_REVISION = 9'h006;
+
+    // metal revision of the layout, counted from 0 at each release of the base layers
+    localparam REVISION_VALUE = 32'd1;
 
     wire        request_seen;
     reg  [1:0]  request_settle;
@@ -175,6 +179,7 @@
                 ADDR_VERSION: local_rdata = 32'h00010000 | LANES;
                 ADDR_OVERFLOW_COUNT: local_rdata = overflow_count;
                 ADDR_FORMAT_ERROR_COUNT: local_rdata = format_error_count;
+                ADDR_REVISION: local_rdata = REVISION_VALUE;
                 default: local_rdata = 32'd0;
             endcase
         end
