Hold the macros' self-test enables off in test mode

--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -3,6 +3,7 @@
 module mbist (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic        bist_start,
   output logic        bist_busy,
@@ -97,6 +98,7 @@
   logic        busy;
   logic [1:0]  wait_count;
   logic        enable;
+  logic        port_enable;
   logic [2:0]  element;
   logic        second_op;
   logic [9:0]  address;
@@ -252,8 +254,14 @@
     end
   end
 
+  // Hold the self-test ports off in test mode
+  // The enable register lies in a scan chain, and a change of A_BIST_EN next
+  // to a macro access leaves the access undefined, so every pattern would
+  // load unknown words into the macros.
+  assign port_enable = enable & ~test_mode;
+
   // Drive the self-test ports
-  assign delay_bist_en        = enable;
+  assign delay_bist_en        = port_enable;
   assign delay_bist_req       = access & ~port_b;
   assign delay_bist_we        = write;
   assign delay_bist_addr      = address;
@@ -262,49 +270,49 @@
   assign delay_bist_read_req  = access & port_b;
   assign delay_bist_read_addr = address;
 
-  assign coef_a_bist_en    = enable;
+  assign coef_a_bist_en    = port_enable;
   assign coef_a_bist_req   = access;
   assign coef_a_bist_we    = write;
   assign coef_a_bist_addr  = address;
   assign coef_a_bist_wdata = {64{value}};
   assign coef_a_bist_wmask = {64{1'b1}};
 
-  assign coef_b_bist_en    = enable;
+  assign coef_b_bist_en    = port_enable;
   assign coef_b_bist_req   = access;
   assign coef_b_bist_we    = write;
   assign coef_b_bist_addr  = address;
   assign coef_b_bist_wdata = {32{value}};
   assign coef_b_bist_wmask = {32{1'b1}};
 
-  assign headroom_bist_en    = enable;
+  assign headroom_bist_en    = port_enable;
   assign headroom_bist_req   = access & in_range[3];
   assign headroom_bist_we    = write;
   assign headroom_bist_addr  = address[5:0];
   assign headroom_bist_wdata = {64{value}};
   assign headroom_bist_wmask = {64{1'b1}};
 
-  assign bins_bist_en    = enable;
+  assign bins_bist_en    = port_enable;
   assign bins_bist_req   = access;
   assign bins_bist_we    = write;
   assign bins_bist_addr  = address;
   assign bins_bist_wdata = {64{value}};
   assign bins_bist_wmask = {64{1'b1}};
 
-  assign sums_bist_en    = enable;
+  assign sums_bist_en    = port_enable;
   assign sums_bist_req   = access & in_range[5];
   assign sums_bist_we    = write;
   assign sums_bist_addr  = address[7:0];
   assign sums_bist_wdata = {64{value}};
   assign sums_bist_wmask = {64{1'b1}};
 
-  assign desc_bist_en    = enable;
+  assign desc_bist_en    = port_enable;
   assign desc_bist_req   = access & in_range[6];
   assign desc_bist_we    = write;
   assign desc_bist_addr  = address[5:0];
   assign desc_bist_wdata = {64{value}};
   assign desc_bist_wmask = {64{1'b1}};
 
-  assign pred_bist_en    = enable;
+  assign pred_bist_en    = port_enable;
   assign pred_bist_req   = access;
   assign pred_bist_we    = write;
   assign pred_bist_addr  = address;
--- a/rtl/sarmon_core.sv
+++ b/rtl/sarmon_core.sv
@@ -749,6 +749,7 @@
   mbist u_mbist (
     .clk                  (clk),
     .rst_n                (chip_rst_n),
+    .test_mode            (test_mode),
     .bist_start           (bist_start),
     .bist_busy            (bist_busy),
     .bist_done            (bist_finished),
