--- a/tb/tile_router_tb.sv
+++ b/tb/tile_router_tb.sv
@@ -860,6 +860,8 @@
           fail($sformatf("die %0d data changed between edges", d));
       if (scan_out !== '0)
         fail("scan_out is not 0 in functional mode");
+      if (cycle == reset_edge + 1 && setup_ready !== 1'b0)
+        fail("setup_ready is not 0 in the cycle after the reset edge");
       if (quiet && (setup_ready !== 1'b0 || die_valid !== '0))
         fail($sformatf("port ready or valid during reset (ready %b valid %b)", setup_ready, die_valid));
       if (cycle == release_edge + 2 && setup_ready !== 1'b1)
