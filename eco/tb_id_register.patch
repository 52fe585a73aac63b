--- a/tb/tse_tb_ahb.sv
+++ b/tb/tse_tb_ahb.sv
@@ -31,6 +31,8 @@
   localparam logic [12:0] DROPPED_BLOCKS = 13'h00c;
   localparam logic [12:0] WINDOWS = 13'h010;
   localparam logic [12:0] DROPPED_SETS = 13'h014;
+  localparam logic [12:0] ID = 13'h018;
+  localparam logic [31:0] ID_WORD = 32'h75e0_0101;   // block code 0x75e0, release 1.1
   localparam logic [31:0] ANY = 32'hffff_ffff;
 
   int errors = 0;
@@ -321,6 +323,28 @@
       fail($sformatf("read of 0x%03h took %0d wait cycles", addr, last_waits));
   endtask
 
+  // ID REGISTER
+  task automatic check_id(input string moment);
+    logic [31:0] got;
+    int resp;
+    read(ID, got, resp);
+    $display("ID 0x%08h %s", got, moment);
+    if (resp != OKAY)
+      fail($sformatf("ID read %s got %s", moment, name(resp)));
+    else if (got !== ID_WORD)
+      fail($sformatf("ID reads %08h %s, expected %08h", got, moment, ID_WORD));
+    else if (last_waits != 0)
+      fail($sformatf("ID read %s took %0d wait cycles", moment, last_waits));
+  endtask
+
+  // Unmapped words beside ID and one address bit away from it
+  task automatic check_near_id();
+    logic [12:0] addresses [14] = '{13'h01c, 13'h020, 13'h024, 13'h028, 13'h038, 13'h03c, 13'h058, 13'h098, 13'h118,
+                                    13'h218, 13'h418, 13'h818, 13'h7fc, 13'hffc};
+    foreach (addresses[i])
+      expect_reg(addresses[i], 0);
+  endtask
+
   task automatic read_counter(input logic [12:0] addr, output int value);
     logic [31:0] word;
     read_reg(addr, word);
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -7,6 +7,7 @@
   localparam logic [12:0] BLOCKS = 13'h008;
   localparam logic [12:0] DROPPED_BLOCKS = 13'h00c;
   localparam logic [12:0] DROPPED_SETS = 13'h014;
+  localparam logic [12:0] ID = 13'h018;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -325,6 +326,7 @@
                        BLOCK_PERIOD));
     end else
       fail("no block captured");
+    ahb.check_id("after traffic");
   endtask
 
   // Reads STATUS once the given cycle has passed and checks its capture
@@ -418,11 +420,10 @@
     int resp;
 
     // Reset values and unmapped addresses
+    ahb.check_id("after reset");
     ahb.expect_reg(CTRL, 32'h0000_0400);
     ahb.check_counts();
-    ahb.expect_reg(13'h018, 0);
-    ahb.expect_reg(13'h7fc, 0);
-    ahb.expect_reg(13'hffc, 0);
+    ahb.check_near_id();
 
     // Unmapped addresses with one address bit set neither read nor write
     // a register
@@ -456,7 +457,10 @@
     ahb.expect_reg(CTRL, 32'h0000_0400);
     ahb.write_reg(STATUS, 32'hffff_ffff, OKAY);
     ahb.write_reg(BLOCKS, 32'h0000_1234, OKAY);
-    ahb.write_reg(13'h018, 32'hffff_ffff, OKAY);
+    ahb.write_reg(ID, 32'hffff_ffff, OKAY);
+    ahb.check_id("after a write to it");
+    ahb.write_reg(ID, 32'h0000_0000, OKAY);
+    ahb.check_id("after a write of zero");
     ahb.write_reg(13'h1000, 32'h0000_0001, ERROR);
     ahb.write_reg(ahb.table_addr(1, 1, 31, 7), 32'h0000_0001, ERROR);
     ahb.unselected_write(CTRL, 32'h0000_0503);
@@ -554,6 +558,8 @@
     end
     ahb.check_tables(0);
     ahb.check_counts();
+    ahb.check_id("after traffic");
+    ahb.check_near_id();
   endtask
 
   // Sets 0 and 1 arrive, set 1 is held after two beats. Seven blocks into
