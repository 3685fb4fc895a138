--- a/rtl/tile_router.sv
+++ b/rtl/tile_router.sv
@@ -146,7 +146,11 @@
   logic [3:0] send_descriptor;
   logic       pipeline_empty;
 
+  logic       router_drained;
+  logic [3:0] die_busy;
+
   assign pipeline_empty = ~es1_valid & ~es2_valid & (walker_phase == PHASE_IDLE) & ~w1_valid & ~w2_valid & (send_mask == 4'b0);
+  assign router_drained = ~tr_valid & pipeline_empty & (die_busy == 4'b0);
 
   tr_tile_range #(
     .WIN_ROWS (WIN_ROWS)
@@ -163,6 +167,7 @@
     .tiles_y_m1           (tiles_y_m1),
     .es1_free             (es1_free),
     .pipeline_empty       (pipeline_empty),
+    .router_drained       (router_drained),
     .tr_to_es1            (tr_to_es1),
     .tr_valid             (tr_valid),
     .tr_is_config         (tr_is_config),
@@ -313,6 +318,7 @@
     logic                   write_enable;
     logic [STORED_BITS-1:0] write_record;
     logic                   read_issue;
+    logic                   read_in_flight;
 
     tr_queue_writer #(
       .WIN_ROWS (WIN_ROWS),
@@ -336,17 +342,23 @@
     );
 
     tr_die_queue die_queue (
-      .clk          (clk),
-      .reset_first  (reset_first),
-      .reset        (reset),
-      .scan_en      (scan_en),
-      .write_enable (write_enable),
-      .write_record (write_record),
-      .read_issue   (read_issue),
-      .die_valid    (die_valid[die]),
-      .die_ready    (die_ready[die]),
-      .die_data     (die_data[die])
+      .clk            (clk),
+      .reset_first    (reset_first),
+      .reset          (reset),
+      .scan_en        (scan_en),
+      .write_enable   (write_enable),
+      .write_record   (write_record),
+      .read_issue     (read_issue),
+      .read_in_flight (read_in_flight),
+      .die_valid      (die_valid[die]),
+      .die_ready      (die_ready[die]),
+      .die_data       (die_data[die])
     );
+
+    // The buffer fills from the head, and a read is issued whenever the
+    // macro holds a record and the buffer has room, so these four terms
+    // cover every record of the die.
+    assign die_busy[die] = write_enable | read_issue | read_in_flight | die_valid[die];
   end
 
   assign {die3_valid, die2_valid, die1_valid, die0_valid} = die_valid;
--- a/rtl/tr_die_queue.sv
+++ b/rtl/tr_die_queue.sv
@@ -10,6 +10,7 @@
   input  logic                   write_enable,
   input  logic [STORED_BITS-1:0] write_record,
   output logic                   read_issue,
+  output logic                   read_in_flight,
 
   output logic                   die_valid,
   input  logic                   die_ready,
@@ -84,6 +85,8 @@
     end
   end
 
+  assign read_in_flight = read_pending;
+
   // BUFFER CONTROL
   assign pop = head_valid & die_ready;
   assign push = read_pending;
--- a/rtl/tr_pkg.sv
+++ b/rtl/tr_pkg.sv
@@ -13,6 +13,7 @@
   // PACKET KINDS
   localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
   localparam logic [1:0] KIND_CONFIG = 2'd1;
+  localparam logic [1:0] KIND_FENCE = 2'd2;
 
   // RECORD FORMAT
   // Only bits 127:126 and 112:0 of a record are ever non-zero, so queues and
--- a/rtl/tr_tile_range.sv
+++ b/rtl/tr_tile_range.sv
@@ -21,6 +21,7 @@
 
   input  logic                      es1_free,
   input  logic                      pipeline_empty,
+  input  logic                      router_drained,
   output logic                      tr_to_es1,
 
   output logic                      tr_valid,
@@ -88,12 +89,16 @@
 
   // HANDSHAKE
   logic is_config;
+  logic fence_waits;
   logic tr_load;
 
   assign is_config = in_kind == KIND_CONFIG;
   assign tr_to_es1 = tr_valid & ~tr_is_config & es1_free;
   assign config_load = tr_valid & tr_is_config & pipeline_empty;
-  assign in_take = in_valid & (~tr_valid | tr_to_es1);
+  // A fence stays in the input buffer until nothing of an earlier packet is
+  // left in the router, and admission keeps setup_ready low meanwhile.
+  assign fence_waits = (in_kind == KIND_FENCE) & ~router_drained;
+  assign in_take = in_valid & (~tr_valid | tr_to_es1) & ~fence_waits;
   assign tr_load = in_take & (is_config | ((in_kind == KIND_PRIMITIVE) & ~empty));
 
   always_ff @(posedge clk) begin
