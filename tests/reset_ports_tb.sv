module reset_ports_tb;

    localparam real PERIOD_NS = 0.8;
    localparam real FABRIC_PHASE_NS = 0.611;
    localparam real BUS_DELAY_NS = 0.1;
    localparam real DRIVE_DELAY_NS = 0.02;
    localparam real SAMPLE_DELAY_NS = 0.03;
    localparam real FALL_SETTLE_NS = 0.02;

    // smallest frame, one row pair of two column groups
    localparam int FRAME_WIDTH = 4;
    localparam int FRAME_HEIGHT = 2;
    localparam int BLOCKS = FRAME_WIDTH * FRAME_HEIGHT;
    localparam int GROUP_ROWS = 16 * FRAME_HEIGHT;
    localparam int REF_BEATS = GROUP_ROWS * ((FRAME_WIDTH + 1) / 2);
    localparam int CUR_ROWS = 16 * BLOCKS;

    // the engine leaves reset at the third edge after the release, or the fourth
    localparam int LEAVE_EDGES = 3;
    localparam int TRIGGER_LIMIT = 2000;
    localparam int READY_LIMIT = 400;
    localparam int FRAME_LIMIT = 20000;
    localparam int MESSAGE_LIMIT = 12;

    localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
    localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h004;
    localparam logic [11:0] ADDRESS_CLUSTER_LIMIT = 12'h00C;

    localparam int REF = 0;
    localparam int COL = 1;
    localparam int CUR = 2;
    localparam int RES = 3;
    localparam string PORT_NAME [4] = '{"ref", "col", "cur", "res"};
    localparam string VALID_NAME [4] = '{"ref_tvalid", "col_valid", "cur_tvalid", "res_valid"};
    localparam string READY_NAME [4] = '{"ref_tready", "col_ready", "cur_tready", "res_ready"};
    localparam string OUTPUT_NAME [4] = '{"ref_tready", "col_ready", "cur_tready", "res_valid"};
    localparam int ITEMS [3] = '{REF_BEATS, BLOCKS, CUR_ROWS};

    // clocks
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    initial begin
        forever begin
            #(PERIOD_NS / 2) clk_core = 1'b1;
            #(PERIOD_NS / 2) clk_core = 1'b0;
        end
    end

    initial begin
        #(FABRIC_PHASE_NS);
        forever begin
            #1.25 clk_fabric = 1'b1;
            #1.25 clk_fabric = 1'b0;
        end
    end

    logic         rst_core_n = 1'b0;
    logic         ref_tvalid = 1'b0;
    logic         ref_tready;
    logic [255:0] ref_tdata;
    logic         ref_tlast;
    logic         col_valid = 1'b0;
    logic         col_ready;
    logic [63:0]  col_data;
    logic         cur_tvalid = 1'b0;
    logic         cur_tready;
    logic [127:0] cur_tdata;
    logic         cur_tlast;
    logic         res_valid;
    logic         res_ready = 1'b1;
    logic [63:0]  res_data;
    logic         ahb_hresetn = 1'b0;
    logic         ahb_hsel = 1'b0;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    assign ahb_hready = ahb_hreadyout;

    shiojiri_me dut (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_fabric    (clk_fabric),
        .ref_tvalid    (ref_tvalid),
        .ref_tready    (ref_tready),
        .ref_tdata     (ref_tdata),
        .ref_tlast     (ref_tlast),
        .col_valid     (col_valid),
        .col_ready     (col_ready),
        .col_data      (col_data),
        .cur_tvalid    (cur_tvalid),
        .cur_tready    (cur_tready),
        .cur_tdata     (cur_tdata),
        .cur_tlast     (cur_tlast),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .ahb_hresetn   (ahb_hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // results and messages
    int passed = 0;
    int failed = 0;
    int case_messages = 0;
    string case_name = "start-up";

    task automatic check(input logic condition, input string message);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            if (case_messages < MESSAGE_LIMIT) begin
                $display("reset_ports_tb: FAIL %s: %s at %0.3f ns", case_name, message, $realtime);
            end
            case_messages++;
        end
    endtask

    // processing order of the frame's blocks, upper block of a step before the lower
    int order_column [BLOCKS];
    int order_row [BLOCKS];

    initial begin
        int position;
        position = 0;
        for (int step = 0; step < FRAME_WIDTH + 2; step++) begin
            if (step < FRAME_WIDTH) begin
                order_column[position] = step;
                order_row[position] = 0;
                position++;
            end
            if (step >= 2) begin
                order_column[position] = step - 2;
                order_row[position] = 1;
                position++;
            end
        end
    end

    function automatic logic [7:0] pixel(input int x, input int y);
        return 8'(x * 7 + y * 13 + (x >> 3) * (y >> 2));
    endfunction

    // stream sources, one item of the frame each after an edge
    logic source_enabled [3] = '{1'b0, 1'b0, 1'b0};
    int item [3] = '{0, 0, 0};
    int taken [4] = '{0, 0, 0, 0};

    task automatic drive_sources();
        ref_tvalid = source_enabled[REF] && item[REF] < ITEMS[REF];
        col_valid = source_enabled[COL] && item[COL] < ITEMS[COL];
        cur_tvalid = source_enabled[CUR] && item[CUR] < ITEMS[CUR];

        if (ref_tvalid) begin
            for (int i = 0; i < 32; i++) begin
                ref_tdata[8 * i +: 8] = pixel(32 * (item[REF] / GROUP_ROWS) + i, item[REF] % GROUP_ROWS);
            end
            ref_tlast = item[REF] % GROUP_ROWS == GROUP_ROWS - 1;
        end else begin
            ref_tdata = 'x;
            ref_tlast = 1'bx;
        end

        col_data = col_valid ? {16'(-4 * item[COL]), 16'(8 * item[COL]), 16'(4), 16'(-8)} : 'x;

        if (cur_tvalid) begin
            for (int i = 0; i < 16; i++) begin
                cur_tdata[8 * i +: 8] = pixel(16 * order_column[item[CUR] / 16] + i + 3,
                                              16 * order_row[item[CUR] / 16] + item[CUR] % 16 + 1);
            end
            cur_tlast = item[CUR] % 16 == 15;
        end else begin
            cur_tdata = 'x;
            cur_tlast = 1'bx;
        end
    endtask

    // result sink, res_ready always high
    int results = 0;

    task automatic check_result(input logic [63:0] word);
        int index;
        index = results;
        results++;
        check(index < BLOCKS, $sformatf("result %0d past the frame's %0d blocks", index, BLOCKS));
        if (index < BLOCKS) begin
            check(int'(word[48:40]) == order_column[index] && int'(word[57:49]) == order_row[index],
                  $sformatf("result %0d is block (%0d, %0d), not (%0d, %0d)", index, word[48:40], word[57:49],
                            order_column[index], order_row[index]));
            check(word[58] == (index == BLOCKS - 1), $sformatf("result %0d has last %b", index, word[58]));
        end
        check(word[39] == 1'b0, $sformatf("result %0d carries framing 1", index));
        check(word[37:34] == 4'd1, $sformatf("result %0d reports %0d clusters with CLUSTER_LIMIT 1", index, word[37:34]));
        check(word[63:59] == 5'd0, $sformatf("result %0d has reserved bits %b", index, word[63:59]));
    endtask

    // Handshakes are read in the active region of each clk_core edge, before the engine's registers update, so
    // they hold the values that the edge samples.
    logic monitor_on = 1'b0;
    int edges_low = 0;
    int edges_high = 0;
    int edges_checked = 0;
    int first_taken [4] = '{0, 0, 0, 0};

    always @(negedge rst_core_n) begin
        if (monitor_on) begin
            #(FALL_SETTLE_NS);
            check(ref_tready === 1'b0 && col_ready === 1'b0 && cur_tready === 1'b0 && res_valid === 1'b0,
                  $sformatf("ref_tready %b, col_ready %b, cur_tready %b, res_valid %b %0.0f ps after rst_core_n fell",
                            ref_tready, col_ready, cur_tready, res_valid, 1000 * FALL_SETTLE_NS));
        end
    end

    always @(posedge clk_core) begin
        logic [3:0] valid;
        logic [3:0] ready;
        logic [3:0] engine_output;

        valid = {res_valid, cur_tvalid, col_valid, ref_tvalid};
        ready = {res_ready, cur_tready, col_ready, ref_tready};
        engine_output = {res_valid, cur_tready, col_ready, ref_tready};

        if (rst_core_n === 1'b0) begin
            edges_low++;
        end else begin
            edges_high++;
        end

        if (monitor_on && rst_core_n === 1'b0) begin
            edges_checked++;
            for (int port = 0; port < 4; port++) begin
                check(!(valid[port] === 1'b1 && ready[port] === 1'b1),
                      $sformatf("%s and %s both high at edge %0d after rst_core_n fell", VALID_NAME[port],
                                READY_NAME[port], edges_low));
                check(engine_output[port] === 1'b0,
                      $sformatf("%s is %b at edge %0d after rst_core_n fell", OUTPUT_NAME[port], engine_output[port],
                                edges_low));
            end
        end else if (monitor_on && edges_high <= LEAVE_EDGES) begin
            edges_checked++;
            for (int port = 0; port < 4; port++) begin
                check(engine_output[port] === 1'b0,
                      $sformatf("%s is %b at edge %0d after rst_core_n rose, before the engine left reset",
                                OUTPUT_NAME[port], engine_output[port], edges_high));
            end
        end else if (monitor_on) begin
            for (int port = 0; port < 4; port++) begin
                check(!$isunknown(valid[port]) && !$isunknown(ready[port]),
                      $sformatf("%s %b, %s %b", VALID_NAME[port], valid[port], READY_NAME[port], ready[port]));
                if (valid[port] === 1'b1 && ready[port] === 1'b1) begin
                    taken[port]++;
                    if (first_taken[port] == 0) first_taken[port] = edges_high;
                    if (port == RES) begin
                        check_result(res_data);
                    end else begin
                        item[port]++;
                    end
                end
            end
        end

        // Sources drop the partial frame while rst_core_n is low and offer the frame's first item again, so that
        // every edge of the reset meets a transfer on offer.
        #(DRIVE_DELAY_NS);
        if (rst_core_n === 1'b0 && monitor_on) begin
            foreach (item[stream]) begin
                item[stream] = 0;
                source_enabled[stream] = 1'b1;
            end
        end
        drive_sources();
    end

    // bus writes, driven a little after the fabric edge
    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge clk_fabric);
        #(BUS_DELAY_NS);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = address;
        ahb_hsize = 3'b010;
        @(posedge clk_fabric);
        #(BUS_DELAY_NS);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 'x;
        ahb_hsize = 'x;
        ahb_hwdata = data;
        @(posedge clk_fabric);
        #(BUS_DELAY_NS);
        ahb_hwdata = 'x;
    endtask

    // one reset in mid-transfer
    int case_count = 0;
    int edges_in_reset_total = 0;

    function automatic logic offered(input int port);
        case (port)
            REF: return ref_tvalid === 1'b1 && ref_tready === 1'b1;
            COL: return col_valid === 1'b1 && col_ready === 1'b1;
            CUR: return cur_tvalid === 1'b1 && cur_tready === 1'b1;
            default: return res_valid === 1'b1 && res_ready === 1'b1;
        endcase
    endfunction

    task automatic reset_case(input int port, input logic alone, input real phase, input int lead, input int hold);
        int cycles;
        int start;
        int low_edges;
        logic found;

        case_name = $sformatf("%s %s, phase %0.2f", PORT_NAME[port], alone ? "alone" : "with every stream", phase);
        case_count++;
        case_messages = 0;
        results = 0;

        // traffic up to a transfer on offer
        foreach (source_enabled[stream]) source_enabled[stream] = !alone || stream == port;
        start = taken[port];
        found = 1'b0;
        for (cycles = 0; cycles < TRIGGER_LIMIT && !found; cycles++) begin
            @(posedge clk_core);
            #(SAMPLE_DELAY_NS);
            found = taken[port] - start >= lead && offered(port);
        end
        check(found, $sformatf("%s never offered item %0d with the engine ready", PORT_NAME[port], lead));

        // assertion in mid-cycle
        #(phase * PERIOD_NS - SAMPLE_DELAY_NS);
        edges_low = 0;
        case_messages = 0;
        rst_core_n = 1'b0;
        repeat (hold) @(posedge clk_core);
        #(phase * PERIOD_NS);
        low_edges = edges_low;
        edges_high = 0;
        results = 0;
        foreach (first_taken[stream]) first_taken[stream] = 0;
        rst_core_n = 1'b1;

        // first transfer after the release, then the whole frame
        for (cycles = 0; cycles < READY_LIMIT && first_taken[port] == 0; cycles++) @(posedge clk_core);
        #(SAMPLE_DELAY_NS);
        check(first_taken[port] > LEAVE_EDGES,
              $sformatf("%s took no transfer within %0d edges of the release", PORT_NAME[port], READY_LIMIT));
        for (cycles = 0; cycles < FRAME_LIMIT && results < BLOCKS; cycles++) @(posedge clk_core);
        #(SAMPLE_DELAY_NS);
        check(results == BLOCKS && item[REF] == ITEMS[REF] && item[COL] == ITEMS[COL] && item[CUR] == ITEMS[CUR],
              $sformatf("frame after the reset ended with %0d results, %0d, %0d and %0d items taken", results,
                        item[REF], item[COL], item[CUR]));

        $display("reset_ports_tb: %s: %0d edges with rst_core_n low, %s taken at edge %0d after the release, %0d results",
                 case_name, low_edges, PORT_NAME[port], first_taken[port], results);
        edges_in_reset_total += low_edges;

        // the next frame starts from its first item, every source idle
        repeat (4) @(posedge clk_core);
        #(SAMPLE_DELAY_NS);
        foreach (source_enabled[stream]) begin
            source_enabled[stream] = 1'b0;
            item[stream] = 0;
        end
    endtask

    // sequence
    localparam real PHASES [4] = '{0.1, 0.37, 0.63, 0.95};

    initial begin
        repeat (4) @(posedge clk_fabric);
        #(BUS_DELAY_NS);
        ahb_hresetn = 1'b1;
        repeat (8) @(posedge clk_core);
        #(0.5 * PERIOD_NS);
        rst_core_n = 1'b1;
        repeat (20) @(posedge clk_core);
        monitor_on = 1'b1;

        // smallest frame, one cluster a block, then enable
        bus_write(ADDRESS_FRAME_SIZE, {7'd0, 9'(FRAME_HEIGHT), 7'd0, 9'(FRAME_WIDTH)});
        bus_write(ADDRESS_CLUSTER_LIMIT, 32'd1);
        bus_write(ADDRESS_CONTROL, 32'd1);

        // each input stream alone, then the results with every stream running
        foreach (PHASES[i]) begin
            reset_case(REF, 1'b1, PHASES[i], 5 + 7 * i, 2 + i);
            reset_case(COL, 1'b1, PHASES[i], 1 + i, 2 + i);
            reset_case(CUR, 1'b1, PHASES[i], 9 + 11 * i, 2 + i);
            reset_case(RES, 1'b0, PHASES[i], 1 + i, 2 + i);
        end

        // several handshakes in flight at once
        reset_case(REF, 1'b0, 0.37, 20, 3);
        reset_case(COL, 1'b0, 0.63, 4, 3);
        reset_case(CUR, 1'b0, 0.5, 40, 3);

        case_name = "end";
        $display("reset_ports_tb: %0d cases, %0d edges checked, %0d of them with rst_core_n low", case_count, edges_checked,
                 edges_in_reset_total);
        $display("reset_ports_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("reset_ports_tb: %0d checks failed", failed);
        end
        $finish;
    end

    // a bench that hangs must not pass
    initial begin
        #50us;
        $display("reset_ports_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "reset_ports_tb: time-out at %0.3f ns in %s", $realtime, case_name);
    end

endmodule
