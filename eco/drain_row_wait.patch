--- a/rtl/acc_control.sv
+++ b/rtl/acc_control.sv
@@ -1,8 +1,8 @@
 // Tile and buffer control. A taken tile waits in the pending slot until the open tile
 // closes, and the open tile counts its admitted rows until the last row of its last
-// pass. A closed tile drains once its rows have left the pipeline and the previous
-// drain has issued its last read, and the drain then reads one row of the buffer
-// every two cycles while the drain port grants credit.
+// pass. A closed tile starts to drain once the previous drain has issued its last
+// read, and the drain then reads one row of the buffer every two cycles while the
+// drain port grants credit and no write of that row is still in flight.
 module acc_control (
   input  logic       clk,
   input  logic       rst,
@@ -25,6 +25,7 @@ module acc_control (
 
   // Admitted rows
   input  logic       s1_valid,
+  input  logic [6:0] s1_row,
   output logic       s2_buffer,
 
   // Drain
@@ -118,10 +119,10 @@ module acc_control (
     end
   end
 
-  // Rows in flight, S2 to W
+  // Rows in flight, S2 to W, with the rows of S2 to X3
   logic [4:0] stage_valid;
   logic [4:0] stage_buffer;
-  logic [1:0] writes_pending;
+  logic [6:0] stage_row [4];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -133,27 +134,31 @@ module acc_control (
 
   always_ff @(posedge clk) begin
     stage_buffer <= {stage_buffer[3:0], open_buffer};
+    stage_row[0] <= s1_row;
+    stage_row[1] <= stage_row[0];
+    stage_row[2] <= stage_row[1];
+    stage_row[3] <= stage_row[2];
   end
 
   assign s2_buffer = stage_buffer[0];
 
-  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_pending
-    assign writes_pending[buffer] = |(stage_valid & (stage_buffer ^~ {5{1'(buffer)}}));
-  end
-
   // Drain engine
-  // The first read goes out in the start cycle when credit and the two-cycle spacing
-  // allow it, which saves a cycle at every tile boundary.
+  // A drain starts in the cycle after its tile closes at the soonest, while the last
+  // rows of the tile may still be on their way to W. Each read waits until no write
+  // of its row is in flight, so it reads the row's final sum, and a short tile's
+  // first rows are read while its last rows are still being added. The first read
+  // goes out in the start cycle when credit, the two-cycle spacing and the row allow.
   logic       drain_active;
   logic       drain_buffer;
   logic       read_last_cycle;
+  logic       row_in_flight;
   logic       engine_valid;
   logic [6:0] engine_last_row;
   logic [6:0] next_last_row;
   logic [6:0] engine_row;
   logic       last_read;
 
-  assign drain_start = !drain_active && buffer_closed[next_drain_buffer] && !writes_pending[next_drain_buffer];
+  assign drain_start = !drain_active && buffer_closed[next_drain_buffer];
   assign drain_start_buffer = next_drain_buffer;
 
   assign engine_valid = drain_active || drain_start;
@@ -162,7 +167,7 @@ module acc_control (
   assign engine_last_row = drain_active ? drain_last_row : next_last_row;
   assign engine_row = drain_active ? drain_pointer : '0;
 
-  assign drain_read = engine_valid && row_credit && !read_last_cycle;
+  assign drain_read = engine_valid && row_credit && !read_last_cycle && !row_in_flight;
   assign drain_read_buffer = drain_active ? drain_buffer : next_drain_buffer;
   assign drain_read_row = engine_row;
   assign last_read = drain_read && (engine_row == engine_last_row);
@@ -195,6 +200,36 @@ module acc_control (
     end
   end
 
+  // Write in flight on the engine's row
+  // Registered from the next cycle's engine row and buffer against the rows that will
+  // sit in S2 to W then (S1 to X3 now), so the read enable and the read address select
+  // get only one more gate input.
+  logic       following_active;
+  logic       following_buffer;
+  logic [6:0] following_pointer;
+  logic [6:0] following_row;
+  logic [4:0] following_match;
+
+  assign following_active = engine_valid && !last_read;
+  assign following_buffer = following_active ? (drain_start ? next_drain_buffer : drain_buffer)
+                                             : (next_drain_buffer ^ drain_start);
+  assign following_pointer = drain_read ? engine_row + 1'b1 : (drain_start ? '0 : drain_pointer);
+  assign following_row = following_active ? following_pointer : '0;
+
+  assign following_match[0] = s1_valid && (open_buffer == following_buffer) && (s1_row == following_row);
+  for (genvar stage = 0; stage < 4; stage++) begin : g_in_flight
+    assign following_match[stage + 1] = stage_valid[stage] && (stage_buffer[stage] == following_buffer)
+                                         && (stage_row[stage] == following_row);
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      row_in_flight <= 1'b0;
+    end else begin
+      row_in_flight <= |following_match;
+    end
+  end
+
   // Per-buffer tile state
   for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
     logic taken_here;
--- a/rtl/acc_slice.sv
+++ b/rtl/acc_slice.sv
@@ -149,6 +149,7 @@ module acc_slice #(
     .drain_pointer      (drain_pointer),
     .drain_last_row     (drain_last_row),
     .s1_valid           (s1_valid),
+    .s1_row             (s1_row),
     .s2_buffer          (s2_buffer),
     .row_credit         (row_credit),
     .drain_start        (drain_start),
