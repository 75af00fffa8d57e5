diff -ru a/rtl/result_port.sv b/rtl/result_port.sv
--- a/rtl/result_port.sv
+++ b/rtl/result_port.sv
@@ -10,13 +10,14 @@
     input  logic [1:0]        early,
     input  logic [1:0][8:0]   column,
     input  logic [1:0][8:0]   row,
+    input  logic              framing,
     output logic [1:0]        room,
     output logic              res_valid,
     input  logic              res_ready,
     output logic [63:0]       res_data
 );
 
-    // stored result fields
+    // stored result fields, and above them the framing state (bit WIDTH of head and tail)
     localparam int WIDTH = 55;
 
     logic [1:0][WIDTH-1:0] word;
@@ -36,8 +37,8 @@
     logic [1:0]       kept;
     logic [WIDTH-1:0] first_push;
     logic [WIDTH-1:0] second_push;
-    logic [WIDTH-1:0] head;
-    logic [WIDTH-1:0] tail;
+    logic [WIDTH:0]   head;
+    logic [WIDTH:0]   tail;
     logic             head_load;
     logic             tail_load;
     logic             head_clk;
@@ -66,7 +67,7 @@
 
     always_ff @(posedge head_clk) begin
         if (kept == 2'd0) begin
-            head <= first_push;
+            head <= {framing, first_push};
         end else begin
             head <= tail;
         end
@@ -74,9 +75,9 @@
 
     always_ff @(posedge tail_clk) begin
         if (kept == 2'd0) begin
-            tail <= second_push;
+            tail <= {framing, second_push};
         end else begin
-            tail <= first_push;
+            tail <= {framing, first_push};
         end
     end
 
@@ -90,7 +91,7 @@
 
     assign room = 2'd2 - count;
     assign res_valid = (count != 2'd0) & ~core_reset;
-    assign res_data = {5'd0, head[54:36], 1'b0, head[35:13], 8'(signed'(head[12:7])), 8'(signed'(head[6:0]))};
+    assign res_data = {5'd0, head[54:36], head[WIDTH], head[35:13], 8'(signed'(head[12:7])), 8'(signed'(head[6:0]))};
 
     buffer_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) 2'(push[0]) + 2'(push[1]) <= room);
 
diff -ru a/rtl/shiojiri_me.sv b/rtl/shiojiri_me.sv
--- a/rtl/shiojiri_me.sv
+++ b/rtl/shiojiri_me.sv
@@ -405,6 +405,7 @@
         .early      (result_early),
         .column     (block_column),
         .row        (block_row),
+        .framing    (ref_framing | cur_framing),
         .room       (result_room),
         .res_valid  (res_valid),
         .res_ready  (res_ready),
