--- a/design.json
+++ b/design.json
@@ -1,27 +1,27 @@
 {
   "top": "tile_router",
   "files": [
-    "build/eco/src/rtl/tr_pkg.sv",
-    "build/eco/src/rtl/tr_clock_gate.sv",
-    "build/eco/src/rtl/tr_reset.sv",
-    "build/eco/src/rtl/tr_config.sv",
-    "build/eco/src/rtl/tr_input.sv",
-    "build/eco/src/rtl/tr_tile_range.sv",
-    "build/eco/src/rtl/tr_edge_setup.sv",
-    "build/eco/src/rtl/tr_walker.sv",
-    "build/eco/src/rtl/tr_tile_test.sv",
-    "build/eco/src/rtl/tr_die_split.sv",
-    "build/eco/src/rtl/tr_queue_writer.sv",
-    "build/eco/src/rtl/tr_sram_2p_128x64.sv",
-    "build/eco/src/rtl/tr_die_queue.sv",
-    "build/eco/src/rtl/tile_router.sv"
+    "build/g1100/src/rtl/tr_pkg.sv",
+    "build/g1100/src/rtl/tr_clock_gate.sv",
+    "build/g1100/src/rtl/tr_reset.sv",
+    "build/g1100/src/rtl/tr_config.sv",
+    "build/g1100/src/rtl/tr_input.sv",
+    "build/g1100/src/rtl/tr_tile_range.sv",
+    "build/g1100/src/rtl/tr_edge_setup.sv",
+    "build/g1100/src/rtl/tr_walker.sv",
+    "build/g1100/src/rtl/tr_tile_test.sv",
+    "build/g1100/src/rtl/tr_die_split.sv",
+    "build/g1100/src/rtl/tr_queue_writer.sv",
+    "build/g1100/src/rtl/tr_sram_2p_128x64.sv",
+    "build/g1100/src/rtl/tr_die_queue.sv",
+    "build/g1100/src/rtl/tile_router.sv"
   ],
   "inc": [],
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.0,
-      "target_ns": 1.0
+      "period_ns": 0.909,
+      "target_ns": 0.909
     }
   ],
   "reset": {
@@ -60,9 +60,9 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/config_1100.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/func_1100.sdc"
     ]
   },
   "goal": {
