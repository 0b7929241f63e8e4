diff -ru a/tb/cluny_ntx_tb.sv b/tb/cluny_ntx_tb.sv
--- a/tb/cluny_ntx_tb.sv
+++ b/tb/cluny_ntx_tb.sv
@@ -3,7 +3,7 @@
 module cluny_ntx_tb;
 
   // RING PROTOCOL
-  localparam logic [3:0] NODE = 4'd9;
+  localparam logic [3:0] NODE = 4'd10;
   localparam logic [3:0] CMD_READ = 4'd1;
   localparam logic [3:0] CMD_WRITE = 4'd2;
   localparam logic [3:0] ST_OK = 4'd1;
@@ -1374,7 +1374,7 @@
     reg_write(REG_CTRL, 32'hffff_fffe);
     reg_expect(REG_CTRL, 32'h0, "CTRL after writing ones to unused bits");
     reg_read(REG_INFO, value);
-    if (value[31:16] != 0 || value[15:8] != 8'h01 || value[7:4] != 0 || value[3:0] != mac_units)
+    if (value[31:16] != 0 || value[15:8] != 8'h02 || value[7:4] != 0 || value[3:0] != mac_units)
       fail($sformatf("INFO reads %h", value));
 
     // Refused configuration while enabled
@@ -1776,7 +1776,7 @@
     check_reset_values("reset in test mode");
     test_mode = 1'b0;
     ring_wait_edges(4);
-    reg_expect(REG_INFO, 32'h0100 | mac_units, "INFO after test mode");
+    reg_expect(REG_INFO, 32'h0200 | mac_units, "INFO after test mode");
   endtask
 
   // MAIN SEQUENCE
diff -ru a/model/ntx_model.py b/model/ntx_model.py
--- a/model/ntx_model.py
+++ b/model/ntx_model.py
@@ -289,7 +289,7 @@
         if address == NOTCH_COUNT:
             return self.notch_count_code
         if address == INFO:
-            return 0x0100 | self.mac_units
+            return 0x0200 | self.mac_units
         if GAIN_BASE <= address < GAIN_BASE + 8:
             return self.gains[address - GAIN_BASE]
         if NOTCH_BASE <= address < NOTCH_BASE + MAX_NOTCHES:
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -164,7 +164,7 @@
 check("refused while enabled", (registers.depth, registers.flags), (1, model.STATUS_REFUSED))
 registers.write(model.STATUS, model.STATUS_REFUSED)
 check("refused flag cleared", registers.flags, 0)
-check("INFO", registers.read(model.INFO), 0x0103)
+check("INFO", registers.read(model.INFO), 0x0203)
 check("frames outstanding saturate high", model.frames_outstanding(["carrier"] * 17), 15)
 check("frames outstanding saturate low", model.frames_outstanding(["afe", "carrier"]), 1)
 
