--- a/rtl/tse_ahb.sv
+++ b/rtl/tse_ahb.sv
@@ -34,7 +34,8 @@
     output logic        active
 );
 
-    localparam logic [4:0] W_RESET = 5'd4;
+    localparam logic [4:0]  W_RESET = 5'd4;
+    localparam logic [31:0] ID_WORD = 32'h75E0_0101;  // block code, release 1.1
 
     logic        ctrl_write_q;
     logic        read_wait_q;
@@ -49,6 +50,7 @@
     logic is_table;
     logic is_ctrl;
     logic is_counter;
+    logic is_id;
     logic bad;
 
     assign accept     = hsel & hready & htrans[1];
@@ -56,6 +58,7 @@
     assign is_table   = haddr[12];
     assign is_ctrl    = ~haddr[12] & (haddr[11:2] == 10'd0);
     assign is_counter = ~haddr[12] & (haddr[11:2] >= 10'd1) & (haddr[11:2] <= 10'd5);
+    assign is_id      = ~haddr[12] & (haddr[11:2] == 10'd6);
     assign bad        = ~legal | (is_table & hwrite);
 
     // W CHECK
@@ -130,6 +133,8 @@
             hrdata_q <= 32'd0;
         else if (read_wait_q & read_done & ~read_error)
             hrdata_q <= read_data;
+        else if (accept & is_id & ~hwrite)
+            hrdata_q <= ID_WORD;
         else if (accept)
             hrdata_q <= (is_ctrl & ~hwrite) ? ctrl_next_word : 32'd0;
     end
