diff --git a/design.json b/design.json
index e8a7460..f66ff68 100644
--- a/design.json
+++ b/design.json
@@ -60,13 +60,13 @@
     "plusargs": [
       "+test=workload",
       "+test=natural",
-      "+test=stress +seed=1",
-      "+test=stress +case=wide +seed=7",
+      "+test=stress +seed=1 +framing=ref_inside",
+      "+test=stress +case=wide +seed=7 +framing=cur_last",
       "+test=wide",
       "+test=frames +case=edges+saturate+votes+stripes+slots",
-      "+test=small",
-      "+test=odd_rows",
-      "+test=core_reset +case=reset+phantom+large +partial=large",
+      "+test=small +framing=ref_last",
+      "+test=odd_rows +framing=cur_inside",
+      "+test=core_reset +case=reset+phantom+large +partial=large +framing=ref_inside+cur_last",
       "+test=fabric_reset",
       "+test=config",
       "+test=full_width"
diff --git a/tb/shiojiri_me_tb.sv b/tb/shiojiri_me_tb.sv
index fd188b9..4a822c3 100644
--- a/tb/shiojiri_me_tb.sv
+++ b/tb/shiojiri_me_tb.sv
@@ -19,7 +19,12 @@ module shiojiri_me_tb #(
     localparam logic [31:0] STATUS_PENDING = 32'h1;
     localparam logic [31:0] STATUS_CONFIGURED = 32'h2;
     localparam logic [31:0] STATUS_BUSY = 32'h4;
+    localparam logic [31:0] STATUS_REF_FRAMING = 32'h8;
+    localparam logic [31:0] STATUS_CUR_FRAMING = 32'h10;
+    localparam logic [31:0] STATUS_FRAMING = STATUS_REF_FRAMING | STATUS_CUR_FRAMING;
+    localparam logic [31:0] STATUS_UNLISTED = 32'h0000_FFE0;
     localparam logic [31:0] STATUS_FRAMES = 32'hFFFF_0000;
+    localparam int STATUS_LAG_CYCLES = 11;
 
     localparam int MAX_COST = 262143;
     localparam int STALL_CYCLES = 20000;
@@ -291,19 +296,26 @@ module shiojiri_me_tb #(
     string partial_folder = "";
     logic frame_partial [MAX_FRAMES];
 
-    function automatic void split_case_name();
+    typedef string name_list [$];
+
+    function automatic name_list split_names(input string text);
+        name_list names;
         string part;
         part = "";
-        case_folders.delete();
-        for (int i = 0; i < case_name.len(); i++) begin
-            if (case_name[i] == "+") begin
-                case_folders.push_back(part);
+        for (int i = 0; i < text.len(); i++) begin
+            if (text[i] == "+") begin
+                names.push_back(part);
                 part = "";
             end else begin
-                part = {part, case_name.substr(i, i)};
+                part = {part, text.substr(i, i)};
             end
         end
-        case_folders.push_back(part);
+        names.push_back(part);
+        return names;
+    endfunction
+
+    function automatic void split_case_name();
+        case_folders = split_names(case_name);
     endfunction
 
     function automatic logic case_has_folder(input string name);
@@ -495,6 +507,44 @@ module shiojiri_me_tb #(
         $display("case %s has one frame, which runs twice", case_name);
     endtask
 
+    // +framing=ref_inside+cur_last drives the wrong tlast on one item of frame 0 for each name
+    string framing_name = "";
+    int ref_fault = -1;
+    int cur_fault = -1;
+    logic ref_fault_taken = 1'b0;
+    logic cur_fault_taken = 1'b0;
+
+    // while held, the sources stop before the faulty items
+    logic fault_held = 1'b0;
+    int ref_limit_held = 0;
+    int cur_limit_held = 0;
+
+    task automatic place_faults();
+        name_list names;
+        int rows;
+        if (framing_name == "") return;
+        names = split_names(framing_name);
+        rows = rows_of_pair(0, frame_height[0]);
+        foreach (names[i]) begin
+            if (names[i].substr(0, 3) == "ref_" ? ref_fault >= 0 : cur_fault >= 0) fail({"more than one framing fault on a stream: ", framing_name});
+            case (names[i])
+                "ref_inside": ref_fault = frame_ref_first[0] + 2 * rows - 2;
+                "ref_last": ref_fault = frame_ref_first[0] + rows - 1;
+                "cur_inside": cur_fault = 16 * frame_block_first[0] + 30;
+                "cur_last": cur_fault = 16 * frame_block_first[0] + 47;
+                default: fail({"unknown framing fault ", names[i]});
+            endcase
+        end
+        if (ref_fault >= 0) begin
+            $display("framing fault: ref_tlast %0d on reference beat %0d, row %0d of %0d in group %0d", !ref_beats[ref_fault][256],
+                     ref_fault, (ref_fault - frame_ref_first[0]) % rows, rows, (ref_fault - frame_ref_first[0]) / rows);
+        end
+        if (cur_fault >= 0) begin
+            $display("framing fault: cur_tlast %0d on current row %0d, row %0d of block %0d", !cur_rows[cur_fault][128], cur_fault,
+                     cur_fault % 16, cur_fault / 16);
+        end
+    endtask
+
     // stream sources
     int ref_index;
     int cur_index;
@@ -548,22 +598,28 @@ module shiojiri_me_tb #(
         .index       (col_index)
     );
 
-    // The sources offer one item past the run's last frame, which the engine must never take.
+    // The sources offer one item past the run's last frame, which the engine must never take. Its tlast is high,
+    // which the engine must ignore, as it must ignore tlast while valid is low, where it is driven inverted.
+    logic ref_item_last;
+    logic cur_item_last;
+
     always_comb begin
         if (ref_index >= 0 && ref_index < ref_total) begin
             ref_tdata = ref_beats[ref_index][255:0];
-            ref_tlast = ref_beats[ref_index][256];
+            ref_item_last = ref_beats[ref_index][256];
         end else begin
             ref_tdata = 256'h0;
-            ref_tlast = 1'b0;
+            ref_item_last = 1'b1;
         end
+        ref_tlast = ref_tvalid === 1'b1 ? ref_item_last ^ (ref_index == ref_fault) : !ref_item_last;
         if (cur_index >= 0 && cur_index < cur_total) begin
             cur_tdata = cur_rows[cur_index][127:0];
-            cur_tlast = cur_rows[cur_index][128];
+            cur_item_last = cur_rows[cur_index][128];
         end else begin
             cur_tdata = 128'h0;
-            cur_tlast = 1'b0;
+            cur_item_last = 1'b1;
         end
+        cur_tlast = cur_tvalid === 1'b1 ? cur_item_last ^ (cur_index == cur_fault) : !cur_item_last;
         if (col_index >= 0 && col_index < block_total) begin
             col_data = col_words[col_index][63:0];
         end else begin
@@ -660,6 +716,57 @@ module shiojiri_me_tb #(
         res_ready <= ready_next;
     end
 
+    // The framing flags that the engine must hold, ref_framing first, with the times that bound what STATUS may
+    // show. STATUS follows the engine within STATUS_LAG_CYCLES, read as zero after a fabric reset until the next
+    // status transfer, and keeps a flag that a core reset cleared until the engine's first transfer after it.
+    logic [1:0] flag_expected = 2'b00;
+    logic [1:0] flag_stale = 2'b00;
+    realtime flag_set_time [2] = '{0.0, 0.0};
+    realtime core_exit_time = 0.0;
+    realtime fabric_release_time = 0.0;
+
+    function automatic realtime status_deadline(input realtime since);
+        return since + (STATUS_LAG_CYCLES + 1) * FABRIC_PERIOD_NS;
+    endfunction
+
+    always @(negedge rst_core_n) begin
+        flag_stale = flag_expected | (flag_stale & {2{$realtime <= status_deadline(core_exit_time)}});
+        flag_expected = 2'b00;
+    end
+
+    // the engine leaves reset at the third or fourth clk_core edge after the rise
+    always @(posedge rst_core_n) core_exit_time = $realtime + 4.0 * core_period_ns;
+
+    always @(posedge ahb_hresetn) fabric_release_time = $realtime;
+
+    function automatic void note_framing_error(input int flag);
+        if (!flag_expected[flag]) begin
+            flag_expected[flag] = 1'b1;
+            flag_set_time[flag] = $realtime;
+        end
+    endfunction
+
+    // every STATUS read, against the flags and the bits that must read zero
+    function automatic void check_status(input logic [31:0] status, input realtime sampled);
+        if ($isunknown(status[15:3]) || (status & STATUS_UNLISTED) != 32'h0) begin
+            fail($sformatf("STATUS reads %08h at %0t, with bits 15 to 5 not zero or a framing flag unknown", status, sampled));
+        end
+        for (int flag = 0; flag < 2; flag++) begin
+            string name;
+            name = flag == 0 ? "ref_framing" : "cur_framing";
+            if (status[3 + flag] !== flag_expected[flag]) begin
+                if (flag_expected[flag]) begin
+                    if (sampled > status_deadline(flag_set_time[flag]) && sampled > status_deadline(fabric_release_time)) begin
+                        fail($sformatf("STATUS.%s reads 0 at %0t, %0d clk_fabric cycles after the flag was raised at %0t", name, sampled,
+                                       int'((sampled - flag_set_time[flag]) / FABRIC_PERIOD_NS), flag_set_time[flag]));
+                    end
+                end else if (!flag_stale[flag] || (rst_core_n === 1'b1 && sampled > status_deadline(core_exit_time))) begin
+                    fail($sformatf("STATUS.%s reads 1 at %0t with no framing error since the engine's reset", name, sampled));
+                end
+            end
+        end
+    endfunction
+
     // port monitors
     int edges_low = 0;
     int edges_high = 1000;
@@ -707,6 +814,16 @@ module shiojiri_me_tb #(
                 if (cur_tvalid && cur_tready && cur_index >= cur_end) fail("the engine took a current row past the run's last frame");
                 if (col_valid && col_ready && col_index >= col_end) fail("the engine took a co-located pair past the run's last frame");
 
+                // framing errors, stored all the same
+                if (ref_tvalid && ref_tready && ref_tlast !== ref_item_last) begin
+                    note_framing_error(0);
+                    ref_fault_taken = 1'b1;
+                end
+                if (cur_tvalid && cur_tready && cur_tlast !== cur_item_last) begin
+                    note_framing_error(1);
+                    cur_fault_taken = 1'b1;
+                end
+
                 // res_valid and res_data hold until taken
                 if (previous_waiting && res_valid !== 1'b1) fail($sformatf("res_valid fell before the result was taken at %0t", $realtime));
                 if (previous_waiting && res_data !== previous_data) fail($sformatf("res_data changed while res_valid was high at %0t", $realtime));
@@ -760,6 +877,7 @@ module shiojiri_me_tb #(
     logic [31:0] transfer_data [MAX_TRANSFERS];
     logic [2:0] transfer_size [MAX_TRANSFERS];
     logic [31:0] transfer_read [MAX_TRANSFERS];
+    realtime transfer_time [MAX_TRANSFERS];
     int transfer_count = 0;
     logic release_fabric_reset = 1'b0;
     logic late_write_data = 1'b0;
@@ -825,7 +943,11 @@ module shiojiri_me_tb #(
             end
             if (i > 0) begin
                 if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response to the transfer at %03h", transfer_address[i - 1]));
-                if (!transfer_write[i - 1]) transfer_read[i - 1] = ahb_hrdata;
+                if (!transfer_write[i - 1]) begin
+                    transfer_read[i - 1] = ahb_hrdata;
+                    transfer_time[i - 1] = $realtime;
+                    if (transfer_address[i - 1] == ADDRESS_STATUS) check_status(ahb_hrdata, $realtime);
+                end
                 if (transfer_write[i - 1]) begin
                     int slot;
                     slot = int'(transfer_address[i - 1]) / 4;
@@ -871,6 +993,58 @@ module shiojiri_me_tb #(
         wait_status(STATUS_PENDING, 32'h0, 2000, "acknowledged (pending low)");
     endtask
 
+    // STATUS is read in every clk_fabric cycle, and must show the value within STATUS_LAG_CYCLES of the engine's
+    // change at since, then keep it
+    task automatic time_status(input logic [31:0] mask, input logic [31:0] value, input realtime since, input string what);
+        int first;
+        int cycles;
+        bus_clear();
+        for (int i = 0; i < 2 * STATUS_LAG_CYCLES; i++) bus_read(ADDRESS_STATUS);
+        bus_go();
+        first = transfer_count;
+        while (first > 0 && (transfer_read[first - 1] & mask) === value) first--;
+        if (first == transfer_count) fail($sformatf("STATUS reads %08h, still not %s", transfer_read[first - 1], what));
+
+        // a read returns what STATUS held in the cycle before its sampling edge
+        cycles = int'($ceil((transfer_time[first] - since) / FABRIC_PERIOD_NS)) - 1;
+        if (first == 0) begin
+            $display("STATUS shows %s by %0d clk_fabric cycles after %0t", what, cycles, since);
+        end else begin
+            $display("STATUS shows %s %0d clk_fabric cycles after %0t", what, cycles, since);
+        end
+        if (cycles > STATUS_LAG_CYCLES) fail($sformatf("STATUS took %0d clk_fabric cycles to show %s", cycles, what));
+    endtask
+
+    task automatic hold_faults();
+        fault_held = ref_fault >= 0 || cur_fault >= 0;
+        ref_limit_held = ref_limit;
+        cur_limit_held = cur_limit;
+        if (ref_fault >= 0) ref_limit = min_of(ref_limit, ref_fault);
+        if (cur_fault >= 0) cur_limit = min_of(cur_limit, cur_fault);
+    endtask
+
+    // The faulty items wait at their sources until frame 0's change is acknowledged and the bus is free, so that
+    // STATUS is read in every cycle while the flags rise.
+    task automatic release_faults();
+        logic [31:0] status;
+        logic [31:0] raised;
+        realtime taken;
+        while ((ref_fault >= 0 && ref_index < ref_fault) || (cur_fault >= 0 && cur_index < cur_fault)) @(posedge clk_core);
+
+        // STATUS has caught up with every item before the faulty ones
+        repeat (STATUS_LAG_CYCLES + 1) @(posedge clk_fabric);
+        bus_read_one(ADDRESS_STATUS, status);
+        if ((status & STATUS_FRAMING) !== 32'h0) fail($sformatf("STATUS reads %08h before the faulty item is taken", status));
+
+        fault_held = 1'b0;
+        ref_limit = ref_limit_held;
+        cur_limit = cur_limit_held;
+        raised = (ref_fault >= 0 ? STATUS_REF_FRAMING : 32'h0) | (cur_fault >= 0 ? STATUS_CUR_FRAMING : 32'h0);
+        while ({flag_expected, 3'b000} != raised[4:0]) @(posedge clk_core);
+        taken = flag_expected[0] && flag_set_time[0] > flag_set_time[1] ? flag_set_time[0] : flag_set_time[1];
+        time_status(STATUS_FRAMING, raised, taken, $sformatf("ref_framing %0d and cur_framing %0d", raised[3], raised[4]));
+    endtask
+
     // fabric reset, released by the next bus_go
     task automatic assert_fabric_reset(input int cycles);
         @(posedge clk_fabric);
@@ -949,10 +1123,12 @@ module shiojiri_me_tb #(
     endtask
 
     task automatic run_frames(input int first, input int last, input logic write_first);
+        if (write_first && first == 0) hold_faults();
         if (write_first) write_configuration(first, 1'b0);
         for (int frame = first; frame <= last; frame++) begin
             wait_frame_started(frame);
             prepare_next_frame(frame, last, 1'b0);
+            if (fault_held) release_faults();
             wait_results(frame_block_first[frame + 1]);
             $display("frame %0d: %0d results match at %0t", frame, frame_block_first[frame + 1] - frame_block_first[frame], $realtime);
         end
@@ -966,10 +1142,22 @@ module shiojiri_me_tb #(
         if (res_next != quiet_start) fail("a result arrived after the last frame");
         wait_status(STATUS_BUSY | STATUS_FRAMES | STATUS_PENDING, {16'(frames_since_reset), 16'h0}, 400,
                     $sformatf("idle with %0d frames", frames_since_reset));
+        expect_framing("at the end of the run");
+    endtask
+
+    task automatic expect_framing(input string when);
+        logic [31:0] status;
+        bus_read_one(ADDRESS_STATUS, status);
+        if ((status & STATUS_FRAMING) !== {flag_expected, 3'b000}) begin
+            fail($sformatf("STATUS reads %08h %s, expected ref_framing %0d and cur_framing %0d", status, when, flag_expected[0], flag_expected[1]));
+        end
+        $display("STATUS %s: ref_framing %0d, cur_framing %0d", when, status[3], status[4]);
     endtask
 
     task automatic finish_run(input int frames_since_reset);
         settle_run(frames_since_reset);
+        if (ref_fault >= 0 && !ref_fault_taken) fail("the reference beat with the wrong tlast was never taken");
+        if (cur_fault >= 0 && !cur_fault_taken) fail("the current row with the wrong tlast was never taken");
         $display("BENCH PASS");
         $finish;
     endtask
@@ -1218,6 +1406,8 @@ module shiojiri_me_tb #(
             quiet = handshake_any() ? 0 : quiet + 1;
         end
         require(res_next > frame_block_first[0] && res_valid === 1'b1, "frame 0 does not give two results from half its items");
+        wait_status(STATUS_FRAMING, {flag_expected, 3'b000}, 2 * STATUS_LAG_CYCLES, "showing the framing errors of frame 0");
+        $display("STATUS before the core reset: ref_framing %0d, cur_framing %0d", flag_expected[0], flag_expected[1]);
 
         // release the inputs, then reset between edges while their beats are in flight and a result waits
         set_run_end(frame_count);
@@ -1241,6 +1431,7 @@ module shiojiri_me_tb #(
         #(core_period_ns * 0.55);
         rst_core_n = 1'b1;
         read_back_registers("after the core reset");
+        time_status(STATUS_FRAMING, 32'h0, core_exit_time, "both framing flags clear");
 
         complete = frame_partial[frame_count - 1] ? frame_count - 1 : frame_count;
         run_frames(1, complete - 1, 1'b0);
@@ -1417,10 +1608,11 @@ module shiojiri_me_tb #(
         $display("fabric reset at %0t: %s", $realtime, progress());
         assert_fabric_reset(3);
         bus_clear();
-        for (int slot = 0; slot < 7; slot++) bus_read(12'(4 * slot));
+        bus_read(ADDRESS_STATUS);
+        for (int slot = 0; slot < 6; slot++) bus_read(12'(4 * slot));
         bus_go();
-        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot], reset_value(12'(4 * slot)), "after the fabric reset");
-        if (transfer_read[6][0] !== 1'b0) fail("STATUS.pending is set after the fabric reset");
+        if (transfer_read[0][0] !== 1'b0) fail("STATUS.pending is set after the fabric reset");
+        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot + 1], reset_value(12'(4 * slot)), "after the fabric reset");
 
         // frame 1 must start on the engine's own image, since the register file now holds enable clear
         wait_frame_started(1);
@@ -1465,10 +1657,11 @@ module shiojiri_me_tb #(
         // reset values, read from the first cycle after the fabric reset
         release_fabric_reset = 1'b1;
         bus_clear();
-        for (int slot = 0; slot < 7; slot++) bus_read(12'(4 * slot));
+        bus_read(ADDRESS_STATUS);
+        for (int slot = 0; slot < 6; slot++) bus_read(12'(4 * slot));
         bus_go();
-        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot], reset_value(12'(4 * slot)), "at reset");
-        if (transfer_read[6][0] !== 1'b0) fail("STATUS.pending is set at reset");
+        if (transfer_read[0][0] !== 1'b0) fail("STATUS.pending is set at reset");
+        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot + 1], reset_value(12'(4 * slot)), "at reset");
 
         // unmapped addresses
         bus_clear();
@@ -1553,9 +1746,11 @@ module shiojiri_me_tb #(
         void'($value$plusargs("case=%s", case_name));
         void'($value$plusargs("cases=%s", case_root));
         void'($value$plusargs("partial=%s", partial_folder));
+        void'($value$plusargs("framing=%s", framing_name));
         $display("run %s on case %s, seed %0d, clk_core %0.3f ns", test_name, case_name, seed, core_period_ns);
         load_case();
         if (test_name == "odd_rows" && frame_count == 1) repeat_first_frame();
+        place_faults();
         set_run_end(frame_count);
         cycle_budget = 3000 * block_total + 200000;
 
diff --git a/tests/bench.mk b/tests/bench.mk
index a73d44e..7a91237 100644
--- a/tests/bench.mk
+++ b/tests/bench.mk
@@ -10,10 +10,12 @@ BENCH_SOURCES = $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard models/*.sv)) tb/
 
 # one entry a run, in the order of design.json, with +test=NAME unless it has arguments of its own
 BENCH_RUNS := workload natural stress stress_wide wide frames small odd_rows core_reset fabric_reset config full_width
-BENCH_ARGS_stress := +test=stress +seed=1
-BENCH_ARGS_stress_wide := +test=stress +case=wide +seed=7
+BENCH_ARGS_stress := +test=stress +seed=1 +framing=ref_inside
+BENCH_ARGS_stress_wide := +test=stress +case=wide +seed=7 +framing=cur_last
 BENCH_ARGS_frames := +test=frames +case=edges+saturate+votes+stripes+slots
-BENCH_ARGS_core_reset := +test=core_reset +case=reset+phantom+large +partial=large
+BENCH_ARGS_small := +test=small +framing=ref_last
+BENCH_ARGS_odd_rows := +test=odd_rows +framing=cur_inside
+BENCH_ARGS_core_reset := +test=core_reset +case=reset+phantom+large +partial=large +framing=ref_inside+cur_last
 bench_args = $(or $(BENCH_ARGS_$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD)
 
 # verdict of a run from its log $(1), name $(2) and exit status $(3)
