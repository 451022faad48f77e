--- a/rtl/acc_macro_clock_gate.sv
+++ b/rtl/acc_macro_clock_gate.sv
@@ -0,0 +1,18 @@
+// Clock gate for one SRAM clock pin
+module acc_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  // The x8 cell drives the 25 fF macro pin with about 40 ps of slew at SS,
+  // where the x1 gate of the register banks gives about 300 ps.
+  ICGx8DC_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/acc_slice.sv
+++ b/rtl/acc_slice.sv
@@ -213,6 +213,7 @@
   // Buffer macros
   acc_sram u_sram_b0_m0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[0]),
     .read_address  (read_address[0]),
     .read_data     (read_data[0][0]),
@@ -223,6 +224,7 @@
 
   acc_sram u_sram_b0_m1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[0]),
     .read_address  (read_address[0]),
     .read_data     (read_data[0][1]),
@@ -233,6 +235,7 @@
 
   acc_sram u_sram_b0_m2 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[0]),
     .read_address  (read_address[0]),
     .read_data     (read_data[0][2]),
@@ -243,6 +246,7 @@
 
   acc_sram u_sram_b0_m3 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[0]),
     .read_address  (read_address[0]),
     .read_data     (read_data[0][3]),
@@ -253,6 +257,7 @@
 
   acc_sram u_sram_b1_m0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[1]),
     .read_address  (read_address[1]),
     .read_data     (read_data[1][0]),
@@ -263,6 +268,7 @@
 
   acc_sram u_sram_b1_m1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[1]),
     .read_address  (read_address[1]),
     .read_data     (read_data[1][1]),
@@ -273,6 +279,7 @@
 
   acc_sram u_sram_b1_m2 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[1]),
     .read_address  (read_address[1]),
     .read_data     (read_data[1][2]),
@@ -283,6 +290,7 @@
 
   acc_sram u_sram_b1_m3 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[1]),
     .read_address  (read_address[1]),
     .read_data     (read_data[1][3]),
--- a/rtl/acc_sram.sv
+++ b/rtl/acc_sram.sv
@@ -1,6 +1,7 @@
-// Accumulator buffer macro with its read and write ports on one clock
+// Accumulator buffer macro with a clock gate on each port
 module acc_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -9,16 +10,35 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  // Each port is clocked only in a cycle that uses it. The macro's Liberty
+  // charges every clock edge, enabled or not, so this is most of its power.
+  acc_macro_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  acc_macro_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   // Whole words are always written, so the bit mask is tied high.
   fakeregfile_128x64 u_macro (
     .rdata_out (read_data),
     .raddr_in  (read_address),
     .ren_in    (read_enable),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .wdata_in  (write_data),
     .waddr_in  (write_address),
     .wen_in    (write_enable),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wmask_in  ({64{1'b1}})
   );
 
