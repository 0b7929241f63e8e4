diff -ru a/rtl/ntx_registers.sv b/rtl/ntx_registers.sv
--- a/rtl/ntx_registers.sv
+++ b/rtl/ntx_registers.sv
@@ -55,7 +55,7 @@
   localparam logic [3:0] STATUS_REFUSED = 4'd4;
   localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd6;
 
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
   localparam logic [31:0] COEF_BITS = 32'h00ff_ffff;  // imaginary and real parts
 
   localparam int NOTCHES = 32;
diff -ru a/rtl/ntx_ring_node.sv b/rtl/ntx_ring_node.sv
--- a/rtl/ntx_ring_node.sv
+++ b/rtl/ntx_ring_node.sv
@@ -24,7 +24,7 @@
   localparam int LATENCY = 16;
   localparam int LAST = LATENCY - 1;  // last stage before the output register
   localparam int HEADER = 4;          // stage of the header while the packet is decoded
-  localparam logic [3:0] NODE_NUMBER = 4'd9;
+  localparam logic [3:0] NODE_NUMBER = 4'd10;
 
   localparam logic [3:0] COMMAND_READ = 4'd1;
   localparam logic [3:0] COMMAND_WRITE = 4'd2;
