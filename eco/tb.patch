--- a/tb/galeforce_pce_tb.sv
+++ b/tb/galeforce_pce_tb.sv
@@ -13,9 +13,11 @@
   localparam logic [11:0] ADDR_VERSION = 12'h003;
   localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h004;
   localparam logic [11:0] ADDR_FORMAT_ERROR_COUNT = 12'h005;
+  localparam logic [11:0] ADDR_REVISION = 12'h006;
   localparam logic [11:0] ADDR_DESCRIPTOR = 12'h200;
   localparam logic [11:0] ADDR_MASK = 12'h400;
   localparam logic [31:0] VERSION_VALUE = 32'h0001_0000 | LANES;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
   localparam logic [31:0] CHARACTERS_RESET = 32'h0000_222C;
   localparam int REGISTER_TIMEOUT = 400;
 
--- a/tb/tb_tests.svh
+++ b/tb/tb_tests.svh
@@ -204,7 +204,7 @@
   logic [31:0] low_word;
   logic [31:0] high_word;
   logic [31:0] mask_words [4];
-  logic [11:0] unmapped [7];
+  logic [11:0] unmapped [6];
   logic [11:0] descriptor_address;
   logic [11:0] mask_address;
 
@@ -213,17 +213,20 @@
   register_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS after reset");
   register_expect(ADDR_CHARACTERS, CHARACTERS_RESET, 32'hFFFF_FFFF, "CHARACTERS after reset");
   register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION");
+  register_expect(ADDR_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION");
   register_expect(ADDR_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT after reset");
   register_expect(ADDR_FORMAT_ERROR_COUNT, 32'h0, 32'hFFFF_FFFF, "FORMAT_ERROR_COUNT after reset");
 
   // unmapped and read-only words
-  unmapped = '{12'h006, 12'h0FF, 12'h100, 12'h1FF, 12'h800, 12'hABC, 12'hFFF};
+  unmapped = '{12'h0FF, 12'h100, 12'h1FF, 12'h800, 12'hABC, 12'hFFF};
   foreach (unmapped[i]) begin
     register_write(unmapped[i], 32'hFFFF_FFFF);
     register_expect(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped address");
   end
   register_write(ADDR_VERSION, 32'h0);
   register_expect(ADDR_VERSION, VERSION_VALUE, 32'hFFFF_FFFF, "VERSION after a write");
+  register_write(ADDR_REVISION, ~REVISION_VALUE);
+  register_expect(ADDR_REVISION, REVISION_VALUE, 32'hFFFF_FFFF, "REVISION after a write");
   register_write(ADDR_STATUS, 32'hFFFF_FFFF);
   register_expect(ADDR_STATUS, 32'h4, 32'hFFFF_FFFF, "STATUS after a write");
   register_write(ADDR_CONTROL, 32'hFFFF_FFFE);
--- a/tb/tb_vectors.svh
+++ b/tb/tb_vectors.svh
@@ -77,10 +77,10 @@
     setup_line[i] = '0;
     check_line[i] = '0;
   end
-  $readmemh({"tests/cases/", case_name, "/setup.hex"}, setup_line);
-  $readmemh({"tests/cases/", case_name, "/beats.hex"}, beat_line);
-  $readmemh({"tests/cases/", case_name, "/slots.hex"}, slot_line);
-  $readmemh({"tests/cases/", case_name, "/check.hex"}, check_line);
+  $readmemh({"build/eco/src/tests/cases/", case_name, "/setup.hex"}, setup_line);
+  $readmemh({"build/eco/src/tests/cases/", case_name, "/beats.hex"}, beat_line);
+  $readmemh({"build/eco/src/tests/cases/", case_name, "/slots.hex"}, slot_line);
+  $readmemh({"build/eco/src/tests/cases/", case_name, "/check.hex"}, check_line);
 
   for (int c = 0; c < 256; c++) column_type[c] = 2'd0;
   setup_total = 0;
