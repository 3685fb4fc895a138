--- a/design.json
+++ b/design.json
@@ -1,20 +1,20 @@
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
+    "build/deep/src/rtl/tr_pkg.sv",
+    "build/deep/src/rtl/tr_clock_gate.sv",
+    "build/deep/src/rtl/tr_reset.sv",
+    "build/deep/src/rtl/tr_config.sv",
+    "build/deep/src/rtl/tr_input.sv",
+    "build/deep/src/rtl/tr_tile_range.sv",
+    "build/deep/src/rtl/tr_edge_setup.sv",
+    "build/deep/src/rtl/tr_walker.sv",
+    "build/deep/src/rtl/tr_tile_test.sv",
+    "build/deep/src/rtl/tr_die_split.sv",
+    "build/deep/src/rtl/tr_queue_writer.sv",
+    "build/deep/src/rtl/tr_sram_2p_128x64.sv",
+    "build/deep/src/rtl/tr_die_queue.sv",
+    "build/deep/src/rtl/tile_router.sv"
   ],
   "inc": [],
   "clocks": [
@@ -32,26 +32,27 @@
   "bench": {
     "top": "tile_router_tb",
     "files": [
-      "build/eco/src/tb/tile_router_tb.sv"
+      "build/deep/src/tb/tile_router_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco/src/tests/cases"
+      "build/deep/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
       "+test=latency",
-      "+test=row_hold",
+      "+test=row_hold_deep",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=config",
-      "+test=full_queue",
+      "+test=full_queue_deep",
       "+test=edges",
       "+test=reset",
       "+test=toggle",
-      "+test=fence"
+      "+test=fence",
+      "+test=stall"
     ]
   },
   "spec": "doc/interface.rst",
@@ -61,7 +62,7 @@
   ],
   "platform": "asap7",
   "flow": {
-    "config": "flow/config.mk",
+    "config": "flow/config_deep.mk",
     "sdc": [
       "constraints/func.sdc"
     ]
