--- a/rtl/tile_router.sv
+++ b/rtl/tile_router.sv
@@ -115,6 +115,7 @@
     .WIN_ROWS (WIN_ROWS)
   ) input_stage (
     .clk                  (clk),
+    .rst_n                (rst_n),
     .reset_first          (reset_first),
     .reset                (reset),
     .scan_en              (scan_en),
--- a/rtl/tr_input.sv
+++ b/rtl/tr_input.sv
@@ -7,6 +7,7 @@
   localparam int WINDOW_COUNT_BITS = window_count_bits(WIN_ROWS)
 ) (
   input  logic                         clk,
+  input  logic                         rst_n,
   input  logic                         reset_first,
   input  logic                         reset,
   input  logic                         scan_en,
@@ -120,8 +121,11 @@
 
   assign admit = (after_tr <= WORK_LIMIT) & ~in_valid & ~accept & ~(tr_valid & tr_is_config) & ((admit_flags | ~die_enable) == 4'b1111);
 
+  // rst_n clears setup_ready at edge r, the first at which it is sampled 0,
+  // so that the port takes nothing at edge r + 1, and the first reset stage
+  // keeps it clear to edge h.
   always_ff @(posedge clk) begin
-    if (reset_first)
+    if (~rst_n | reset_first)
       setup_ready <= 1'b0;
     else
       setup_ready <= reset | admit;
