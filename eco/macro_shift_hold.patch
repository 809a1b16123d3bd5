Hold the macros' functional requests off while scan_en is high

--- a/rtl/sram_1p_1024x32.sv
+++ b/rtl/sram_1p_1024x32.sv
@@ -26,9 +26,12 @@
   logic        read_pending;
   logic        read_clk;
 
+  // No functional access while scan_en is high: a shift would store the
+  // chains' passing bits, unknown until the first load ends, and a later
+  // capture would read them. Accesses come from the loaded pattern alone.
   RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (req),
+    .A_MEN       (req & ~scan_en),
     .A_WEN       (we),
     .A_REN       (~we),
     .A_ADDR      (addr),
--- a/rtl/sram_1p_1024x64.sv
+++ b/rtl/sram_1p_1024x64.sv
@@ -26,9 +26,12 @@
   logic        read_pending;
   logic        read_clk;
 
+  // No functional access while scan_en is high: a shift would store the
+  // chains' passing bits, unknown until the first load ends, and a later
+  // capture would read them. Accesses come from the loaded pattern alone.
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (req),
+    .A_MEN       (req & ~scan_en),
     .A_WEN       (we),
     .A_REN       (~we),
     .A_ADDR      (addr),
--- a/rtl/sram_1p_256x64.sv
+++ b/rtl/sram_1p_256x64.sv
@@ -26,9 +26,12 @@
   logic        read_pending;
   logic        read_clk;
 
+  // No functional access while scan_en is high: a shift would store the
+  // chains' passing bits, unknown until the first load ends, and a later
+  // capture would read them. Accesses come from the loaded pattern alone.
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (req),
+    .A_MEN       (req & ~scan_en),
     .A_WEN       (we),
     .A_REN       (~we),
     .A_ADDR      (addr),
--- a/rtl/sram_1p_64x64.sv
+++ b/rtl/sram_1p_64x64.sv
@@ -26,9 +26,12 @@
   logic        read_pending;
   logic        read_clk;
 
+  // No functional access while scan_en is high: a shift would store the
+  // chains' passing bits, unknown until the first load ends, and a later
+  // capture would read them. Accesses come from the loaded pattern alone.
   RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (req),
+    .A_MEN       (req & ~scan_en),
     .A_WEN       (we),
     .A_REN       (~we),
     .A_ADDR      (addr),
--- a/rtl/sram_2p_1024x32.sv
+++ b/rtl/sram_2p_1024x32.sv
@@ -34,9 +34,12 @@
   logic        a_read_clk;
   logic        b_read_clk;
 
+  // No functional access while scan_en is high: a shift would store the
+  // chains' passing bits, unknown until the first load ends, and a later
+  // capture would read them. Accesses come from the loaded pattern alone.
   RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (write_req),
+    .A_MEN       (write_req & ~scan_en),
     .A_WEN       (1'b1),
     .A_REN       (1'b0),
     .A_ADDR      (write_addr),
@@ -53,7 +56,7 @@
     .A_BIST_DIN  (bist_wdata),
     .A_BIST_BM   (bist_wmask),
     .B_CLK       (clk),
-    .B_MEN       (read_req),
+    .B_MEN       (read_req & ~scan_en),
     .B_WEN       (1'b0),
     .B_REN       (1'b1),
     .B_ADDR      (read_addr),
