diff -ruN a/rtl/config_sync.sv b/rtl/config_sync.sv
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -4,14 +4,16 @@
     input  logic [62:0] config_image,
     input  logic        config_written,
     output logic        pending,
-    output logic [17:0] status_image,
+    output logic [19:0] status_image,
     input  logic        clk_core,
     input  logic        core_reset,
     input  logic        scan_en,
     output logic [62:0] image,
     output logic        image_valid,
     input  logic        core_busy,
-    input  logic [15:0] core_frames
+    input  logic [15:0] core_frames,
+    input  logic        ref_framing,
+    input  logic        cur_framing
 );
 
     logic        request;
@@ -35,7 +37,7 @@
     logic [3:0]  status_holdoff;
     logic        status_start;
     logic        status_take;
-    logic [17:0] status_held;
+    logic [19:0] status_held;
     logic        status_held_clk;
     logic        status_clk;
 
@@ -153,7 +155,7 @@
     );
 
     always_ff @(posedge status_held_clk) begin
-        status_held <= {core_frames, core_busy, image_valid};
+        status_held <= {cur_framing, ref_framing, core_frames, core_busy, image_valid};
     end
 
     // status, fabric side
@@ -182,7 +184,7 @@
 
     always_ff @(posedge status_clk) begin
         if (!ahb_hresetn) begin
-            status_image <= 18'd0;
+            status_image <= 20'd0;
         end else begin
             status_image <= status_held;
         end
diff -ruN a/rtl/current_store.sv b/rtl/current_store.sv
--- a/rtl/current_store.sv
+++ b/rtl/current_store.sv
@@ -11,6 +11,8 @@
     input  logic         cur_tvalid,
     output logic         cur_tready,
     input  logic [127:0] cur_tdata,
+    input  logic         cur_tlast,
+    output logic         cur_framing,
 
     // block slots
     input  logic         block_release,
@@ -136,6 +138,15 @@
 
     assign cur_tready = ready && !reset;
 
+    // framing check, sticky until the core reset
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            cur_framing <= 1'b0;
+        end else if (accept && (cur_tlast != (row == 4'd15))) begin
+            cur_framing <= 1'b1;
+        end
+    end
+
     // rows 2k and 2k+1 are read three cycles after the command, k = 0 to 7
     always_ff @(posedge clk) begin
         if (reset) begin
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -14,7 +14,7 @@
     output logic [62:0] config_image,
     output logic        config_written,
     input  logic        pending,
-    input  logic [17:0] status_image
+    input  logic [19:0] status_image
 );
 
     localparam logic [2:0] CONTROL = 3'd0;
@@ -157,7 +157,7 @@
             CLUSTER_LIMIT: ahb_hrdata = {28'd0, cluster_limit};
             STOP_MIN: ahb_hrdata = {14'd0, stop_min};
             STOP_SCALE: ahb_hrdata = {27'd0, stop_scale};
-            STATUS: ahb_hrdata = {status_image[17:2], 13'd0, status_image[1:0], pending};
+            STATUS: ahb_hrdata = {status_image[17:2], 11'd0, status_image[19:18], status_image[1:0], pending};
             default: ahb_hrdata = 32'd0;
         endcase
     end
diff -ruN a/rtl/shiojiri_me.sv b/rtl/shiojiri_me.sv
--- a/rtl/shiojiri_me.sv
+++ b/rtl/shiojiri_me.sv
@@ -44,7 +44,9 @@
     logic [62:0] config_image;
     logic        config_written;
     logic        pending;
-    logic [17:0] status_image;
+    logic [19:0] status_image;
+    logic        ref_framing;
+    logic        cur_framing;
     logic [62:0] image;
     logic        image_valid;
     logic        core_busy;
@@ -89,7 +91,9 @@
         .image          (image),
         .image_valid    (image_valid),
         .core_busy      (core_busy),
-        .core_frames    (core_frames)
+        .core_frames    (core_frames),
+        .ref_framing    (ref_framing),
+        .cur_framing    (cur_framing)
     );
 
     // control
@@ -272,6 +276,8 @@
         .ref_tvalid       (ref_tvalid),
         .ref_tready       (ref_tready),
         .ref_tdata        (ref_tdata),
+        .ref_tlast        (ref_tlast),
+        .ref_framing      (ref_framing),
         .release_count    (release_count),
         .group_written    (group_written),
         .cmd_valid        (cmd_valid),
@@ -318,6 +324,8 @@
         .cur_tvalid       (cur_tvalid),
         .cur_tready       (cur_tready),
         .cur_tdata        (cur_tdata),
+        .cur_tlast        (cur_tlast),
+        .cur_framing      (cur_framing),
         .block_release    (block_release),
         .block_written    (block_written),
         .cmd_valid        (cmd_valid),
diff -ruN a/rtl/window.sv b/rtl/window.sv
--- a/rtl/window.sv
+++ b/rtl/window.sv
@@ -14,6 +14,8 @@
     input  logic         ref_tvalid,
     output logic         ref_tready,
     input  logic [255:0] ref_tdata,
+    input  logic         ref_tlast,
+    output logic         ref_framing,
 
     // slot release and refill progress
     input  logic [3:0]   release_count,
@@ -227,6 +229,15 @@
 
     assign ref_tready = ready && !reset;
 
+    // framing check, sticky until the core reset
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            ref_framing <= 1'b0;
+        end else if (accept && (ref_tlast != group_end)) begin
+            ref_framing <= 1'b1;
+        end
+    end
+
     // command
     always_ff @(posedge clk) begin
         if (reset) begin
