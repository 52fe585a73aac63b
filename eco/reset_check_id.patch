--- a/tests/reset_check/tse_reset_tb.sv
+++ b/tests/reset_check/tse_reset_tb.sv
@@ -184,6 +184,10 @@
     read_status(13'h00c, "DROPPED_BLOCKS", 32'hffff_ffff, value);
     read_status(13'h010, "WINDOWS", 32'hffff_ffff, value);
     read_status(13'h014, "DROPPED_SETS", 32'hffff_ffff, value);
+    read(13'h018, value, error);
+    $display("ID 0x%08h after reset", value);
+    if (error || value !== 32'h75e0_0101)
+      fail($sformatf("ID reads %08h with hresp %b, expected 75e00101", value, error));
 
     while (clk_watched < WATCH_CYCLES)
       @(negedge clk);
