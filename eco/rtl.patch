diff -ru a/rtl/control_registers.v b/rtl/control_registers.v
--- a/rtl/control_registers.v
+++ b/rtl/control_registers.v
@@ -5,6 +5,7 @@
     input  wire        rst_n,
 
     input  wire        request_level,
+    input  wire        request_dropped,
     input  wire        request_we,
     input  wire [11:0] request_addr,
     input  wire [31:0] request_wdata,
@@ -145,12 +146,16 @@
     end
 
     // request capture from the held register-port fields
+    // The register port's mark that the host dropped its request since the
+    // core reset changes only while reg_req is low or the core reset is seen
+    // on reg_clk, so it is taken here with the held fields. A request is new
+    // only if this core's own test and the mark both find it new.
     always @(posedge clk) begin
         if (state == STATE_IDLE && request_seen && !ack_level) begin
             access_we <= request_we;
             access_addr <= request_addr;
             access_wdata <= request_wdata;
-            access_stale <= ~request_fresh;
+            access_stale <= ~(request_fresh & request_dropped);
         end
     end
 
diff -ru a/rtl/galeforce_pce.v b/rtl/galeforce_pce.v
--- a/rtl/galeforce_pce.v
+++ b/rtl/galeforce_pce.v
@@ -127,6 +127,7 @@
     wire         merger_idle;
 
     wire         request_level;
+    wire         request_dropped;
     wire         request_we;
     wire [11:0]  request_addr;
     wire [31:0]  request_wdata;
@@ -481,6 +482,7 @@
         .reg_ack        (reg_ack),
         .reg_rdata      (reg_rdata),
         .request_level  (request_level),
+        .request_dropped (request_dropped),
         .request_we     (request_we),
         .request_addr   (request_addr),
         .request_wdata  (request_wdata),
@@ -494,6 +496,7 @@
         .clk              (core_clk),
         .rst_n            (core_reset_n),
         .request_level    (request_level),
+        .request_dropped  (request_dropped),
         .request_we       (request_we),
         .request_addr     (request_addr),
         .request_wdata    (request_wdata),
diff -ru a/rtl/register_port.v b/rtl/register_port.v
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -11,6 +11,7 @@
     output reg  [31:0] reg_rdata,
 
     output reg         request_level,
+    output reg         request_dropped,
     output reg         request_we,
     output reg  [11:0] request_addr,
     output reg  [31:0] request_wdata,
@@ -23,6 +24,7 @@
     wire ack_seen;
     wire ack_rise;
     reg  request_q;
+    reg  [1:0] request_history;
 
     // core reset as seen on this clock
     reset_synchronizer u_core_reset_seen (
@@ -53,6 +55,27 @@
         end
     end
 
+    // request samples under no reset
+    // They run through a register-port reset, so that they record what the
+    // host drove while this port was held.
+    always @(posedge clk) begin
+        request_history <= {request_history[0], reg_req};
+    end
+
+    // request dropped since the core reset
+    // While the core reset is seen on this clock, the mark follows the last
+    // three samples of reg_req and is set if any of them was low; after the
+    // end of the reset is seen, any low sample sets it until the next core
+    // reset. A request held from well inside a core reset, or across it,
+    // therefore leaves the mark clear, whatever the register-port reset does.
+    always @(posedge clk) begin
+        if (!core_reset_n) begin
+            request_dropped <= ~(reg_req & request_history[0] & request_history[1]);
+        end else if (!reg_req) begin
+            request_dropped <= 1'b1;
+        end
+    end
+
     // held request fields, frozen while the request level is high
     always @(posedge clk) begin
         if (!request_level) begin
