diff -ru a/rtl/slothbear_ldb.sv b/rtl/slothbear_ldb.sv
--- a/rtl/slothbear_ldb.sv
+++ b/rtl/slothbear_ldb.sv
@@ -117,6 +117,7 @@
   logic [1:0]                     readout_busy;
 
   // returns
+  logic [1:0][511:0]              return_line;
   logic [1:0]                     line_write;
   logic [1:0][5:0]                line_slot;
   logic [1:0][63:0]               return_clear;
@@ -331,6 +332,13 @@
   // --------------------------------------------------------------------------
   // Returns
   // --------------------------------------------------------------------------
+  // Return data is forced low at the pins while its valid is low, so that an
+  // idle channel's bus toggles none of the nets to the sixteen staging macros
+  // and the two bypass registers. The tags are not gated, because their
+  // paths from the pins have the least setup slack of the return paths.
+  assign return_line[0] = mem_ret0_data & {512{mem_ret0_valid}};
+  assign return_line[1] = mem_ret1_data & {512{mem_ret1_valid}};
+
   ldb_ret u_ret (
     .clk             (core_clk),
     .clk_ret         (clk_ret),
@@ -338,7 +346,7 @@
     .scan_en         (scan_en),
     .return_valid    ({mem_ret1_valid, mem_ret0_valid}),
     .return_tag      ({mem_ret1_tag, mem_ret0_tag}),
-    .return_data     ({mem_ret1_data, mem_ret0_data}),
+    .return_data     (return_line),
     .return_ready    ({mem_ret1_ready, mem_ret0_ready}),
     .slot_returnable (slot_returnable),
     .slot_generation (slot_generation),
@@ -362,7 +370,7 @@
     .read_tag    (read_tag[0]),
     .line_write  (line_write[0]),
     .line_slot   (line_slot[0]),
-    .line_data   (mem_ret0_data),
+    .line_data   (return_line[0]),
     .tag_write   (tag_write[0]),
     .tag_slot    (tag_slot[0]),
     .tag_data    (tag_data[0])
@@ -376,7 +384,7 @@
     .read_tag    (read_tag[1]),
     .line_write  (line_write[1]),
     .line_slot   (line_slot[1]),
-    .line_data   (mem_ret1_data),
+    .line_data   (return_line[1]),
     .tag_write   (tag_write[1]),
     .tag_slot    (tag_slot[1]),
     .tag_data    (tag_data[1])
