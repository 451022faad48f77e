# Released 1.0 testbench with SET_MODE bit 2 (INT8 range) written 0, for the 1.1 RTL; patch -p1 from the repository root
--- a/tb/acc_stimulus.sv
+++ b/tb/acc_stimulus.sv
@@ -166,7 +166,7 @@
       logic [63:0] packet;
       packet = noise64();
       packet[63:60] = OP_SET_MODE;
-      packet[1:0]   = {relu, fp32};
+      packet[2:0]   = {1'b0, relu, fp32};
       return packet;
     endfunction
 
