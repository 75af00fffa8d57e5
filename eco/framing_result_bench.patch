diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,12 +60,12 @@
     "plusargs": [
       "+test=workload",
       "+test=natural",
-      "+test=stress +seed=1 +framing=ref_inside",
+      "+test=stress +seed=1 +framing=ref_inside +framing_frame=1",
       "+test=stress +case=wide +seed=7 +framing=cur_last",
       "+test=wide",
       "+test=frames +case=edges+saturate+votes+stripes+slots",
       "+test=small +framing=ref_last",
-      "+test=odd_rows +framing=cur_inside",
+      "+test=odd_rows +framing=cur_inside +framing_frame=1",
       "+test=core_reset +case=reset+phantom+large +partial=large +framing=ref_inside+cur_last",
       "+test=fabric_reset",
       "+test=config",
diff -ru a/tb/shiojiri_me_tb.sv b/tb/shiojiri_me_tb.sv
--- a/tb/shiojiri_me_tb.sv
+++ b/tb/shiojiri_me_tb.sv
@@ -257,8 +257,8 @@
     endfunction
 
     function automatic string describe_result(input logic [63:0] word);
-        return $sformatf("mv (%0d, %0d) cost %0d clusters %0d early %0d block (%0d, %0d) last %0d, word %016h",
-                         $signed(word[7:0]), $signed(word[15:8]), word[33:16], word[37:34], word[38],
+        return $sformatf("mv (%0d, %0d) cost %0d clusters %0d early %0d framing %0d block (%0d, %0d) last %0d, word %016h",
+                         $signed(word[7:0]), $signed(word[15:8]), word[33:16], word[37:34], word[38], word[39],
                          word[48:40], word[57:49], word[58], word);
     endfunction
 
@@ -274,7 +274,7 @@
         y0 = 16 * block_row[index];
         vector_x = $signed(word[7:0]);
         vector_y = $signed(word[15:8]);
-        if (word[39] !== 1'b0 || word[63:59] !== 5'd0) return "reserved bits are set";
+        if (word[63:59] !== 5'd0) return "reserved bits are set";
         if (int'(word[48:40]) != block_column[index] || int'(word[57:49]) != block_row[index]) begin
             return $sformatf("block order gives block (%0d, %0d) here", block_column[index], block_row[index]);
         end
@@ -519,25 +519,31 @@
     int ref_limit_held = 0;
     int cur_limit_held = 0;
 
+    // With +framing_frame=1 the faulty items belong to frame 1, and the sink holds the last two results of frame 0
+    // until they are taken, so that both results wait in the buffer across the wrong tlast.
+    int fault_frame = 0;
+
     task automatic place_faults();
         name_list names;
         int rows;
         if (framing_name == "") return;
         names = split_names(framing_name);
-        rows = rows_of_pair(0, frame_height[0]);
+        if (fault_frame < 0 || fault_frame >= frame_count) fail($sformatf("the case has no frame %0d for the framing faults", fault_frame));
+        rows = rows_of_pair(0, frame_height[fault_frame]);
         foreach (names[i]) begin
             if (names[i].substr(0, 3) == "ref_" ? ref_fault >= 0 : cur_fault >= 0) fail({"more than one framing fault on a stream: ", framing_name});
             case (names[i])
-                "ref_inside": ref_fault = frame_ref_first[0] + 2 * rows - 2;
-                "ref_last": ref_fault = frame_ref_first[0] + rows - 1;
-                "cur_inside": cur_fault = 16 * frame_block_first[0] + 30;
-                "cur_last": cur_fault = 16 * frame_block_first[0] + 47;
+                "ref_inside": ref_fault = frame_ref_first[fault_frame] + 2 * rows - 2;
+                "ref_last": ref_fault = frame_ref_first[fault_frame] + rows - 1;
+                "cur_inside": cur_fault = 16 * frame_block_first[fault_frame] + 30;
+                "cur_last": cur_fault = 16 * frame_block_first[fault_frame] + 47;
                 default: fail({"unknown framing fault ", names[i]});
             endcase
         end
         if (ref_fault >= 0) begin
-            $display("framing fault: ref_tlast %0d on reference beat %0d, row %0d of %0d in group %0d", !ref_beats[ref_fault][256],
-                     ref_fault, (ref_fault - frame_ref_first[0]) % rows, rows, (ref_fault - frame_ref_first[0]) / rows);
+            $display("framing fault: ref_tlast %0d on reference beat %0d, row %0d of %0d in group %0d of frame %0d", !ref_beats[ref_fault][256],
+                     ref_fault, (ref_fault - frame_ref_first[fault_frame]) % rows, rows, (ref_fault - frame_ref_first[fault_frame]) / rows,
+                     fault_frame);
         end
         if (cur_fault >= 0) begin
             $display("framing fault: cur_tlast %0d on current row %0d, row %0d of block %0d", !cur_rows[cur_fault][128], cur_fault,
@@ -651,6 +657,60 @@
 
     initial foreach (frame_swept[i]) frame_swept[i] = 1'b0;
 
+    // Result bit 39 is 0 on every result taken up to the clk_core edge that took the first wrong tlast since the core
+    // reset. At most two results taken after that edge may still carry 0, and from the first result with 1 on, every
+    // result carries 1. Edges are compared by core_cycle, which changes by a nonblocking assignment, so that every
+    // block reads the same count at an edge.
+    int framing_cycle = -1;
+    realtime framing_time = 0.0;
+    int framing_taken = 0;
+    logic framing_offered = 1'b0;
+    logic framing_valid = 1'b0;
+    logic framing_pushed = 1'b0;
+    int framing_after = 0;
+    int framing_first_set = -1;
+
+    function automatic void note_framing_edge();
+        if (framing_cycle < 0) begin
+            framing_cycle = core_cycle;
+            framing_time = $realtime;
+            framing_taken = res_next;
+            framing_offered = res_valid === 1'b1 && res_ready !== 1'b1;
+            framing_valid = res_valid === 1'b1;
+        end
+    endfunction
+
+    function automatic void check_framing_bit(input int index, input logic framing);
+        if (framing_cycle < 0 || core_cycle <= framing_cycle) begin
+            if (framing !== 1'b0) fail($sformatf("framing 1 on result %0d, with no wrong tlast taken before it since the core reset", index));
+            return;
+        end
+
+        // A result that entered the empty buffer on that edge was stored while both flags were still clear. res_valid
+        // rising after the edge shows that entry, and the sink may take the result on the next edge.
+        if (!framing_valid && index == framing_taken && (framing_pushed || core_cycle == framing_cycle + 1) && framing !== 1'b0) begin
+            fail($sformatf("framing 1 on result %0d, which entered the empty buffer on the edge that took the wrong tlast at %0t", index, framing_time));
+        end
+        framing_after++;
+        if (framing === 1'b1) begin
+            if (framing_first_set < 0) begin
+                framing_first_set = index;
+                $display("framing: bit 39 is 0 on %0d results taken after the wrong tlast at %0t, and 1 from result %0d on", framing_after - 1,
+                         framing_time, index);
+            end
+        end else if (framing_first_set >= 0) begin
+            fail($sformatf("framing 0 on result %0d, after result %0d carried 1", index, framing_first_set));
+        end else if (framing_after > 2) begin
+            fail($sformatf("framing 0 on result %0d, which is number %0d after the wrong tlast at %0t", index, framing_after, framing_time));
+        end
+    endfunction
+
+    always @(negedge rst_core_n) begin
+        framing_cycle = -1;
+        framing_after = 0;
+        framing_first_set = -1;
+    end
+
     always @(posedge clk_core) begin
         logic [31:0] draw;
         logic ready_next;
@@ -675,7 +735,7 @@
             if (col_index <= res_next || cur_index < 16 * (res_next + 1)) begin
                 fail($sformatf("result %0d came before its co-located pair or its last current row (%s)", res_next, progress()));
             end
-            if (res_data !== res_words[res_next][63:0]) begin
+            if ({res_data[63:40], res_data[38:0]} !== {res_words[res_next][63:40], res_words[res_next][38:0]}) begin
                 string broken;
                 broken = result_rule_broken(res_next, res_data);
                 $display("result %0d of frame %0d (block %0d, %0d) does not match at %0t", res_next - frame_block_first[block_frame[res_next]],
@@ -685,6 +745,7 @@
                 if (broken != "") $display("  the received word breaks a rule: %s", broken);
                 fail($sformatf("result mismatch at result %0d", res_next));
             end
+            check_framing_bit(res_next, res_data[39]);
             handshake_cycle[res_next] <= core_cycle;
             res_next <= res_next + 1;
             taken = res_next + 1;
@@ -771,6 +832,14 @@
     int edges_low = 0;
     int edges_high = 1000;
 
+    // a result push into the empty buffer on an edge that also took a stream item, ref_tlast's stream as 0
+    logic push_search = 1'b0;
+    int push_stream = -1;
+    int push_item = -1;
+    logic push_valid_before = 1'b0;
+    int push_ref_before = -1;
+    int push_cur_before = -1;
+
     always @(posedge clk_core) begin
         logic handshake;
         logic in_reset_window;
@@ -816,20 +885,37 @@
 
                 // framing errors, stored all the same
                 if (ref_tvalid && ref_tready && ref_tlast !== ref_item_last) begin
+                    note_framing_edge();
                     note_framing_error(0);
                     ref_fault_taken = 1'b1;
                 end
                 if (cur_tvalid && cur_tready && cur_tlast !== cur_item_last) begin
+                    note_framing_edge();
                     note_framing_error(1);
                     cur_fault_taken = 1'b1;
                 end
 
+                // res_valid rises after an edge that pushed into the empty buffer
+                if (core_cycle == framing_cycle + 1) framing_pushed = !framing_valid && res_valid === 1'b1;
+                if (push_search && push_item < 0 && !push_valid_before && res_valid === 1'b1) begin
+                    if (push_cur_before >= 0) begin
+                        push_stream = 1;
+                        push_item = push_cur_before;
+                    end else if (push_ref_before >= 0) begin
+                        push_stream = 0;
+                        push_item = push_ref_before;
+                    end
+                end
+
                 // res_valid and res_data hold until taken
                 if (previous_waiting && res_valid !== 1'b1) fail($sformatf("res_valid fell before the result was taken at %0t", $realtime));
                 if (previous_waiting && res_data !== previous_data) fail($sformatf("res_data changed while res_valid was high at %0t", $realtime));
             end
             previous_waiting <= rst_now === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1;
             previous_data <= res_data;
+            push_valid_before = rst_now === 1'b1 && res_valid === 1'b1;
+            push_ref_before = ref_tvalid === 1'b1 && ref_tready === 1'b1 ? ref_index : -1;
+            push_cur_before = cur_tvalid === 1'b1 && cur_tready === 1'b1 ? cur_index : -1;
         end
 
         // watchdog
@@ -1029,6 +1115,8 @@
         logic [31:0] status;
         logic [31:0] raised;
         realtime taken;
+        int quiet;
+        if (fault_frame > 0) res_limit = frame_block_first[fault_frame] - 2;
         while ((ref_fault >= 0 && ref_index < ref_fault) || (cur_fault >= 0 && cur_index < cur_fault)) @(posedge clk_core);
 
         // STATUS has caught up with every item before the faulty ones
@@ -1043,6 +1131,27 @@
         while ({flag_expected, 3'b000} != raised[4:0]) @(posedge clk_core);
         taken = flag_expected[0] && flag_set_time[0] > flag_set_time[1] ? flag_set_time[0] : flag_set_time[1];
         time_status(STATUS_FRAMING, raised, taken, $sformatf("ref_framing %0d and cur_framing %0d", raised[3], raised[4]));
+
+        // the frame's first items are taken only once the last two results of the frame before are in the buffer
+        if (fault_frame > 0) begin
+            if (framing_taken != frame_block_first[fault_frame] - 2 || !framing_offered) begin
+                fail($sformatf("the wrong tlast was taken with %0d results taken and res_valid %b, not with the last two of frame %0d waiting",
+                               framing_taken, framing_offered, fault_frame - 1));
+            end
+            $display("framing: the last two results of frame %0d waited in the buffer across the wrong tlast at %0t, taken from %0t on",
+                     fault_frame - 1, framing_time, $realtime);
+
+            // The sink then holds the frame's first result until every port is quiet, so that the second, a single
+            // result too, enters the buffer while the first waits.
+            res_limit = frame_block_first[fault_frame];
+            quiet = 0;
+            while (quiet < 600) begin
+                @(posedge clk_core);
+                quiet = handshake_any() ? 0 : quiet + 1;
+            end
+            if (res_next != frame_block_first[fault_frame] || res_valid !== 1'b1) fail($sformatf("frame %0d gives no first result to hold", fault_frame));
+            release_frame_end();
+        end
     endtask
 
     // fabric reset, released by the next bus_go
@@ -1391,21 +1500,22 @@
         require(frame_count >= 2, "the reset case needs two frames");
         blocks = frame_block_first[1] - frame_block_first[0];
 
-        // Every input stops at half of frame 0 and the sink at its first result, so each port is inside the frame at the reset.
+        // Every input stops at half of frame 0 and the sink after four results, so each port is inside the frame at the
+        // reset, and results that carry the framing state wait in the buffer.
         ref_limit = frame_ref_first[0] + (frame_ref_first[1] - frame_ref_first[0]) / 2;
         cur_limit = 16 * (frame_block_first[0] + blocks / 2);
         col_limit = frame_block_first[0] + blocks / 2;
         write_configuration(0, 1'b0);
         wait_frame_started(0);
         prepare_next_frame(0, frame_count - 1, 1'b0);
-        res_limit = frame_block_first[0] + 1;
+        res_limit = frame_block_first[0] + 4;
 
         quiet = 0;
         while (quiet < 600) begin
             @(posedge clk_core);
             quiet = handshake_any() ? 0 : quiet + 1;
         end
-        require(res_next > frame_block_first[0] && res_valid === 1'b1, "frame 0 does not give two results from half its items");
+        require(res_next == frame_block_first[0] + 4 && res_valid === 1'b1, "frame 0 does not give five results from half its items");
         wait_status(STATUS_FRAMING, {flag_expected, 3'b000}, 2 * STATUS_LAG_CYCLES, "showing the framing errors of frame 0");
         $display("STATUS before the core reset: ref_framing %0d, cur_framing %0d", flag_expected[0], flag_expected[1]);
 
@@ -1437,6 +1547,8 @@
         run_frames(1, complete - 1, 1'b0);
         settle_run(complete - 1);
         core_reset_sweep(complete - 1);
+        settle_run(1);
+        fault_on_push(complete - 1);
         if (complete < frame_count) begin
             settle_run(1);
             abandon_partial_frame(complete);
@@ -1446,6 +1558,44 @@
         end
     endtask
 
+    // The frame runs twice from a core reset with the same inputs, and so with the same timing. The first run finds a
+    // result push into the empty buffer on an edge that also takes a stream item, and the second drives the wrong tlast
+    // on that item, so that the push and the wrong tlast fall on one edge.
+    task automatic fault_on_push(input int frame);
+        for (int pass = 0; pass < 2; pass++) begin
+            ref_restart = frame_ref_first[frame];
+            cur_restart = 16 * frame_block_first[frame];
+            col_restart = frame_block_first[frame];
+            res_restart = frame_block_first[frame];
+            set_run_end(frame + 1);
+            @(posedge clk_core);
+            #(core_period_ns * 0.37);
+            rst_core_n = 1'b0;
+            write_configuration(frame, 1'b0);
+            repeat (8) @(posedge clk_core);
+            #(core_period_ns * 0.55);
+            rst_core_n = 1'b1;
+            if (pass == 0) begin
+                push_search = 1'b1;
+            end else if (push_stream == 0) begin
+                ref_fault = push_item;
+            end else begin
+                cur_fault = push_item;
+            end
+            wait_frame_started(frame);
+            prepare_next_frame(frame, frame, 1'b0);
+            wait_results(frame_block_first[frame + 1]);
+            push_search = 1'b0;
+            if (push_item < 0) fail($sformatf("no result of frame %0d was pushed into the empty buffer on an edge that took a stream item", frame));
+        end
+        if (framing_cycle < 0 || !framing_pushed) begin
+            fail($sformatf("the wrong tlast on %s %0d was not taken on the edge of a result push", push_stream == 0 ? "reference beat" : "current row",
+                           push_item));
+        end
+        $display("framing: the wrong tlast on %s %0d was taken on the edge of a result push at %0t", push_stream == 0 ? "reference beat" : "current row",
+                 push_item, framing_time);
+    endtask
+
     // The current store counts the frame's blocks down from W * H. A frame of more than 16,383 blocks starts, its
     // listed results must arrive, and a core reset abandons it. A step's results leave only when the next step has its
     // co-located pairs, so the last listed step gives none. Enable is cleared before the reset, so that the image that
@@ -1747,6 +1897,7 @@
         void'($value$plusargs("cases=%s", case_root));
         void'($value$plusargs("partial=%s", partial_folder));
         void'($value$plusargs("framing=%s", framing_name));
+        void'($value$plusargs("framing_frame=%d", fault_frame));
         $display("run %s on case %s, seed %0d, clk_core %0.3f ns", test_name, case_name, seed, core_period_ns);
         load_case();
         if (test_name == "odd_rows" && frame_count == 1) repeat_first_frame();
diff -ru a/tests/bench.mk b/tests/bench.mk
--- a/tests/bench.mk
+++ b/tests/bench.mk
@@ -10,11 +10,11 @@
 
 # one entry a run, in the order of design.json, with +test=NAME unless it has arguments of its own
 BENCH_RUNS := workload natural stress stress_wide wide frames small odd_rows core_reset fabric_reset config full_width
-BENCH_ARGS_stress := +test=stress +seed=1 +framing=ref_inside
+BENCH_ARGS_stress := +test=stress +seed=1 +framing=ref_inside +framing_frame=1
 BENCH_ARGS_stress_wide := +test=stress +case=wide +seed=7 +framing=cur_last
 BENCH_ARGS_frames := +test=frames +case=edges+saturate+votes+stripes+slots
 BENCH_ARGS_small := +test=small +framing=ref_last
-BENCH_ARGS_odd_rows := +test=odd_rows +framing=cur_inside
+BENCH_ARGS_odd_rows := +test=odd_rows +framing=cur_inside +framing_frame=1
 BENCH_ARGS_core_reset := +test=core_reset +case=reset+phantom+large +partial=large +framing=ref_inside+cur_last
 bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD)
 
