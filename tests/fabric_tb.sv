module fabric_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam logic [11:0] CONTROL = 12'h000;
    localparam logic [11:0] FRAME_SIZE = 12'h004;
    localparam logic [11:0] LAMBDA = 12'h008;
    localparam logic [11:0] CLUSTER_LIMIT = 12'h00C;
    localparam logic [11:0] STOP_MIN = 12'h010;
    localparam logic [11:0] STOP_SCALE = 12'h014;
    localparam logic [11:0] STATUS = 12'h018;

    localparam logic [1:0] IDLE = 2'b00;
    localparam logic [1:0] BUSY = 2'b01;
    localparam logic [1:0] NONSEQ = 2'b10;

    // the crossings' bound on skew between held bits, one clk_core period
    localparam realtime CROSSING_BOUND = 0.893ns;

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
    } transfer_t;

    logic        clk_core = 1'b0;
    logic        clk_fabric = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        core_reset;
    logic        core_released;

    logic        ahb_hresetn = 1'b0;
    logic        ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'd0;
    logic [1:0]  ahb_htrans = IDLE;
    logic        ahb_hwrite = 1'b0;
    logic [31:0] ahb_hwdata = 32'd0;
    logic        ahb_hready = 1'b1;
    logic        ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic        ahb_hresp;

    logic [62:0] config_image;
    logic        config_written;
    logic        pending;
    logic [17:0] status_image;
    logic [62:0] image;
    logic        image_valid;
    logic        core_busy = 1'b0;
    logic [15:0] core_frames = 16'd0;

    int          passed = 0;
    int          failed = 0;

    // expected register contents
    logic [31:0] expected [0:5];

    reset_sync u_reset_sync (
        .clk        (clk_core),
        .reset_n    (rst_core_n),
        .scan_en    (scan_en),
        .released   (core_released),
        .core_reset (core_reset)
    );

    register_file u_regs (
        .clk            (clk_fabric),
        .scan_en        (scan_en),
        .ahb_hresetn    (ahb_hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hresp      (ahb_hresp),
        .config_image   (config_image),
        .config_written (config_written),
        .pending        (pending),
        .status_image   (status_image)
    );

    config_sync u_config_sync (
        .clk_fabric     (clk_fabric),
        .ahb_hresetn    (ahb_hresetn),
        .config_image   (config_image),
        .config_written (config_written),
        .pending        (pending),
        .status_image   (status_image),
        .clk_core       (clk_core),
        .core_reset     (core_reset),
        .released       (core_released),
        .scan_en        (scan_en),
        .image          (image),
        .image_valid    (image_valid),
        .core_busy      (core_busy),
        .core_frames    (core_frames)
    );

    // clocks, asynchronous to each other, and either can be stopped
    logic core_clock_on = 1'b1;
    logic fabric_clock_on = 1'b1;

    always begin
        #446ps clk_core = core_clock_on;
        #447ps clk_core = 1'b0;
    end

    initial begin
        #370ps;
        forever begin
            #1250ps clk_fabric = fabric_clock_on & ~clk_fabric;
        end
    end

    initial begin
        #50us;
        $error("watchdog: the test did not finish");
        $finish;
    end

    task automatic check(input bit ok, input string what);
        if (ok) begin
            passed++;
        end else begin
            failed++;
            $error("%s", what);
        end
    endtask

    // Stimulus is driven 200 ps after a clock edge, and outputs are read there too. In the two-state build a
    // nonblocking write made by a test on the edge itself is seen by the flip-flops of that edge.
    task automatic fabric_step(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk_fabric);
            #200ps;
        end
    endtask

    task automatic core_step(input int cycles = 1);
        repeat (cycles) begin
            @(posedge clk_core);
            #100ps;
        end
    endtask

    // model of the register file
    function automatic logic [31:0] clamp(input logic [11:0] address, input logic [31:0] data);
        logic [8:0] width;
        logic [8:0] height;
        logic [3:0] limit;
        case (address)
            CONTROL: return {30'd0, data[1:0]};
            FRAME_SIZE: begin
                width = data[8:0] < 4 ? 9'd4 : data[8:0];
                height = data[24:16] < 2 ? 9'd2 : data[24:16];
                return {7'd0, height, 7'd0, width};
            end
            LAMBDA: return {16'd0, data[15:0]};
            CLUSTER_LIMIT: begin
                limit = data[3:0] == 0 ? 4'd1 : (data[3:0] > 12 ? 4'd12 : data[3:0]);
                return {28'd0, limit};
            end
            STOP_MIN: return {14'd0, data[17:0]};
            STOP_SCALE: return {27'd0, data[4:0]};
            default: return 32'd0;
        endcase
    endfunction

    function automatic logic [62:0] expected_image();
        return {expected[5][4:0], expected[4][17:0], expected[3][3:0], expected[2][15:0],
                expected[1][24:16], expected[1][8:0], expected[0][1:0]};
    endfunction

    task automatic model_reset();
        expected[0] = 32'd0;
        expected[1] = {7'd0, 9'd270, 7'd0, 9'd480};
        expected[2] = 32'd16;
        expected[3] = 32'd12;
        expected[4] = 32'd0;
        expected[5] = 32'd16;
    endtask

    // back-to-back transfers, each address phase overlapping the previous data phase
    task automatic ahb_run(ref transfer_t transfers[$]);
        for (int i = 0; i <= transfers.size(); i++) begin
            if (i < transfers.size()) begin
                ahb_hsel = 1'b1;
                ahb_htrans = NONSEQ;
                ahb_hwrite = transfers[i].write;
                ahb_haddr = transfers[i].address;
            end else begin
                ahb_hsel = 1'b0;
                ahb_htrans = IDLE;
                ahb_hwrite = 1'b0;
                ahb_haddr = 12'hFFC;
            end
            ahb_hwdata = 32'hDEAD_BEEF;
            if (i > 0) begin
                if (transfers[i - 1].write) begin
                    ahb_hwdata = transfers[i - 1].data;
                    if (transfers[i - 1].address[11:2] < 6) begin
                        expected[transfers[i - 1].address[11:2]] = clamp(transfers[i - 1].address, transfers[i - 1].data);
                    end
                end else begin
                    transfers[i - 1].data = ahb_hrdata;
                end
            end
            fabric_step();
        end
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        transfer_t transfers[$];
        transfers.push_back('{write: 1'b1, address: address, data: data});
        ahb_run(transfers);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        transfer_t transfers[$];
        transfers.push_back('{write: 1'b0, address: address, data: 32'd0});
        ahb_run(transfers);
        data = transfers[0].data;
    endtask

    task automatic check_registers(input string when);
        logic [31:0] data;
        for (int i = 0; i < 6; i++) begin
            ahb_read(12'(4 * i), data);
            check(data == expected[i], $sformatf("%s: register 0x%03h reads %h, expected %h", when, 4 * i, data, expected[i]));
        end
    endtask

    task automatic wait_for_image(input string when);
        int cycles = 0;
        while (!(image_valid && image == expected_image() && !pending) && cycles < 200) begin
            core_step();
            cycles++;
        end
        check(image_valid && image == expected_image(), $sformatf("%s: engine image %h, expected %h", when, image, expected_image()));
        check(!pending, $sformatf("%s: STATUS.pending still high", when));
        fabric_step(12);
    endtask

    task automatic fabric_reset(input int cycles);
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hresetn = 1'b0;
        model_reset();
        fabric_step(cycles);
        ahb_hresetn = 1'b1;
    endtask

    // every image that the engine holds was once the whole register file
    bit presented_images [logic [62:0]];
    realtime presented_status [logic [17:0]];
    int monitor_failures = 0;
    bit running = 1'b0;

    always @(negedge clk_fabric) begin
        presented_images[config_image] = 1'b1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            monitor_failures++;
            $error("hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp);
        end
        if (ahb_hresetn && !presented_status.exists(status_image) && status_image != 18'd0) begin
            monitor_failures++;
            $error("STATUS image %h was never presented by the engine", status_image);
        end
    end

    // engine status as the held register would sample it at this edge
    always @(posedge clk_core) begin
        if (!$isunknown(image_valid)) begin
            presented_status[{core_frames, core_busy, image_valid}] = $realtime;
        end
    end

    always @(negedge clk_core) begin
        if (image_valid && !presented_images.exists(image)) begin
            monitor_failures++;
            $error("engine image %h was never in the register file", image);
        end
    end

    // Loads of the held registers and of their copies on the other side, taken from inside the crossing.
    // A held register is loaded only as its request rises, once the other side can no longer act on the
    // request before (the crossing bound plus two periods of the receiving clock after it fell), and never
    // within the crossing bound of a load of its copy.
    localparam realtime CORE_SETTLE = CROSSING_BOUND + 2 * 0.893ns;
    localparam realtime FABRIC_SETTLE = CROSSING_BOUND + 2 * 2.5ns;

    realtime request_fell = -100ns;
    realtime status_request_fell = -100ns;
    realtime holding_loaded = -100ns;
    realtime image_taken = -100ns;
    realtime status_loaded = -100ns;
    realtime status_taken = -100ns;
    bit      start_next = 1'b0;
    bit      take_next = 1'b0;
    bit      status_start_next = 1'b0;
    bit      status_take_next = 1'b0;

    always @(negedge u_config_sync.request) begin
        request_fell = $realtime;
    end

    always @(negedge u_config_sync.status_request) begin
        status_request_fell = $realtime;
    end

    // STATUS.pending falls only once the engine has taken the whole file
    always @(negedge pending) begin
        if (running && ahb_hresetn && image != config_image) begin
            monitor_failures++;
            $error("pending fell while the engine image %h differs from the file %h", image, config_image);
        end
    end

    // A request is only answered once the other side has taken it. The one exception is a request that rose
    // before the receiving side last left its reset, which that side answers without taking.
    realtime request_rose = 0;
    realtime status_request_rose = 0;
    realtime core_reset_ended = 0;
    realtime fabric_reset_ended = 0;

    always @(negedge core_reset) begin
        core_reset_ended = $realtime;
    end

    always @(posedge ahb_hresetn) begin
        fabric_reset_ended = $realtime;
    end

    always @(posedge u_config_sync.request) begin
        request_rose = $realtime;
    end

    always @(posedge u_config_sync.status_request) begin
        status_request_rose = $realtime;
    end

    always @(posedge clk_fabric) begin
        if (running && ahb_hresetn && u_config_sync.request && u_config_sync.acknowledge_synced
                && image_taken < request_rose && request_rose >= core_reset_ended) begin
            monitor_failures++;
            $error("request answered before the engine took it");
        end
    end

    // An acknowledge takes two clk_fabric edges to come through its synchronizer, so a request answered within
    // three cycles of rising was answered by an acknowledge captured before it rose.
    always @(posedge clk_fabric) begin
        if (running && ahb_hresetn && u_config_sync.request && u_config_sync.acknowledge_synced
                && $realtime - request_rose < 3 * 2.5ns) begin
            monitor_failures++;
            $error("request answered %0d ps after it rose, by an acknowledge captured before",
                   int'(($realtime - request_rose) * 1000));
        end
    end

    always @(posedge clk_core) begin
        if (running && !core_reset && u_config_sync.status_request && u_config_sync.status_acknowledge_synced
                && status_taken < status_request_rose && status_request_rose >= fabric_reset_ended) begin
            monitor_failures++;
            $error("status request answered before the fabric took it");
        end
    end

    always @(negedge clk_fabric) begin
        start_next = u_config_sync.start;
        status_take_next = u_config_sync.status_take & ahb_hresetn;
    end

    always @(negedge clk_core) begin
        take_next = u_config_sync.take;
        status_start_next = u_config_sync.status_start;
    end

    always @(u_config_sync.holding) begin
        if (running && !(start_next && $realtime == holding_loaded)) begin
            monitor_failures++;
            $error("holding register changed without a new request");
        end
    end

    always @(posedge clk_fabric) begin
        if (running && start_next) begin
            holding_loaded = $realtime;
            if ($realtime - request_fell < CORE_SETTLE || $realtime - image_taken < CROSSING_BOUND) begin
                monitor_failures++;
                $error("holding register loaded %0d ps after the request fell and %0d ps after the engine took it",
                       int'(($realtime - request_fell) * 1000), int'(($realtime - image_taken) * 1000));
            end
        end
        if (running && status_take_next) begin
            status_taken = $realtime;
            if ($realtime - status_loaded < CROSSING_BOUND) begin
                monitor_failures++;
                $error("fabric took the held status %0d ps after it was loaded", int'(($realtime - status_loaded) * 1000));
            end
        end
    end

    // A take at an edge where released is low is not counted, because that edge clears image_valid and acknowledge
    // and the image it loads is never used. Such a take follows rst_core_n falling while clk_core is stopped with a
    // request synchronized.
    always @(posedge clk_core) begin
        if (running && take_next && core_released) begin
            image_taken = $realtime;
            if ($realtime - holding_loaded < CROSSING_BOUND) begin
                monitor_failures++;
                $error("engine took the holding register %0d ps after it was loaded", int'(($realtime - holding_loaded) * 1000));
            end
        end
        if (running && status_start_next) begin
            status_loaded = $realtime;
            if ($realtime - status_request_fell < FABRIC_SETTLE || $realtime - status_taken < CROSSING_BOUND) begin
                monitor_failures++;
                $error("held status loaded %0d ps after the request fell and %0d ps after the fabric took it",
                       int'(($realtime - status_request_fell) * 1000), int'(($realtime - status_taken) * 1000));
            end
        end
    end

    // engine status that keeps changing
    bit frames_ticking = 1'b0;

    always @(posedge clk_core) begin
        if (frames_ticking) begin
            core_frames <= core_frames + 16'd1;
            core_busy <= core_frames[2];
        end
    end

    // STATUS.pending falls within 21 clk_fabric cycles of the last write, or of the engine leaving reset or its
    // clock starting again if that is later: the bound without a late-resolving synchronizer stage, which the
    // simulation never has, and one cycle for the edge at which this monitor samples. The interface allows 25.
    localparam realtime PENDING_BOUND = 21 * 2.5ns;

    realtime pending_from = 0;
    realtime pending_longest = 0;

    always @(posedge clk_fabric) begin
        if (config_written || !ahb_hresetn || !rst_core_n || core_reset || !core_clock_on) begin
            pending_from = $realtime;
        end else if (running && pending) begin
            if ($realtime - pending_from > pending_longest) begin
                pending_longest = $realtime - pending_from;
            end
            if ($realtime - pending_from > PENDING_BOUND) begin
                monitor_failures++;
                $error("STATUS.pending high %0d ps after the last write or engine reset", int'(($realtime - pending_from) * 1000));
                pending_from = $realtime;
            end
        end
    end

    // frames completing, one every frame_length cycles of clk_core
    int frame_length = 0;
    int frame_cycle = 0;

    always @(posedge clk_core) begin
        if (frame_length > 0) begin
            frame_cycle = (frame_cycle + 1) % frame_length;
            if (frame_cycle == 0) begin
                core_frames <= core_frames + 16'd1;
            end
            core_busy <= frame_cycle != 0;
        end
    end

    // In the power-up runs the engine completes a frame in every cycle while its image has enable set, so that a
    // random image shows in STATUS at once.
    bit engine_model = 1'b0;

    always @(posedge clk_core) begin
        if (engine_model) begin
            if (core_reset) begin
                core_busy <= 1'b0;
                core_frames <= 16'd0;
            end else begin
                core_busy <= image_valid & image[0];
                core_frames <= core_frames + 16'(core_busy);
            end
        end
    end

    // Every image that the engine holds while a required image is set, checked 1 ps after each change, so that
    // image and image_valid of one edge have both settled.
    bit          image_watch = 1'b0;
    logic [62:0] image_required;
    int          images_watched = 0;

    always @(image_valid or image) begin
        #1ps;
        if (image_watch && image_valid === 1'b1) begin
            images_watched++;
            if (image !== image_required) begin
                monitor_failures++;
                $error("engine holds image %h, expected %h", image, image_required);
            end
        end
    end

    // core reset and stream ready change only on a rising edge of clk_core
    realtime core_edge = 0;
    logic    stream_valid = 1'b0;
    logic    stream_ready;
    logic [7:0] stream_data = 8'd0;
    logic [7:0] stream_received;
    int      beats_sent = 0;
    int      beats_received = 0;

    assign stream_ready = ~core_reset;

    always @(posedge clk_core) begin
        core_edge = $realtime;
    end

    always @(core_reset or stream_ready) begin
        if ($realtime > 0 && $realtime != core_edge) begin
            monitor_failures++;
            $error("core_reset or ready changed %0d ps after a clk_core edge", int'(($realtime - core_edge) * 1000));
        end
    end

    // a stream receiver built as the units are, with its ready held low in reset
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            stream_received <= 8'd0;
        end else if (stream_valid & stream_ready) begin
            stream_received <= stream_data;
            beats_received <= beats_received + 1;
        end
    end

    // sender side of the same stream, deciding on the value of ready just before the edge
    logic sender_saw_ready;

    always @(negedge clk_core) begin
        sender_saw_ready = stream_ready;
    end

    always @(posedge clk_core) begin
        if (stream_valid && sender_saw_ready) begin
            beats_sent++;
            stream_data <= stream_data + 8'd1;
        end
    end

    // STATUS reads zero after ahb_hresetn until a status arrives, and from then on a status that the engine
    // presented no more than 13 clk_fabric cycles earlier, the bound without a late-resolving synchronizer stage.
    // The interface allows 17.
    localparam realtime STATUS_LAG = 13 * 2.5ns;

    bit status_arrived = 1'b0;

    task automatic check_status(input logic [31:0] data, input string when);
        logic [17:0] status;
        realtime     age;
        status = {data[31:16], data[2:1]};
        age = presented_status.exists(status) ? $realtime - presented_status[status] : -1ns;
        if (status != 18'd0) begin
            status_arrived = 1'b1;
        end
        check((status == 18'd0 && !status_arrived) || (age >= 0 && age <= STATUS_LAG),
              age < 0 ? $sformatf("%s: STATUS %h was never presented by the engine", when, data)
                      : $sformatf("%s: STATUS %h was last presented %0d ps earlier", when, data, int'(age * 1000)));
    endtask

    // STATUS read in every cycle, each read checked in its data phase
    task automatic poll_status(input int cycles, input bit idle, input string when, output logic [31:0] data);
        ahb_hsel = 1'b1;
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1'b0;
        ahb_haddr = STATUS;
        for (int i = 0; i < cycles; i++) begin
            fabric_step();
            data = ahb_hrdata;
            check_status(data, $sformatf("%s, read %0d", when, i));
            if (idle) begin
                check(data[31:16] == 16'd0 && data[2] == 1'b0,
                      $sformatf("%s, read %0d: STATUS %h shows frames or busy", when, i, data));
            end
        end
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
    endtask

    // Power-up state, from a generator of its own so that a seed gives both simulators the same state.
    bit [31:0] random_state = 32'd1;

    function automatic bit [31:0] random_word();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    // Every register that no reset reaches before the first clock edges starts at a random 0 or 1. The two stages
    // of the reset synchronizer start cleared, because rst_core_n is low from time 0 and clears them without an edge.
    task automatic power_up_state();
        u_reset_sync.u_synchronizer.first_stage = 1'b0;
        u_reset_sync.u_synchronizer.second_stage = 1'b0;
        u_reset_sync.core_reset = 1'(random_word());

        // register file
        u_regs.write_active = 1'(random_word());
        u_regs.register_index = 3'(random_word());
        u_regs.enable = 1'(random_word());
        u_regs.early_stop = 1'(random_word());
        u_regs.frame_width = 9'(random_word());
        u_regs.frame_height = 9'(random_word());
        u_regs.lambda = 16'(random_word());
        u_regs.cluster_limit = 4'(random_word());
        u_regs.stop_min = 18'(random_word());
        u_regs.stop_scale = 5'(random_word());

        // image crossing
        u_config_sync.request = 1'(random_word());
        u_config_sync.holdoff = 2'(random_word());
        u_config_sync.dirty = 1'(random_word());
        u_config_sync.carrying = 1'(random_word());
        u_config_sync.holding = 63'({random_word(), random_word()});
        u_config_sync.acknowledge = 1'(random_word());
        u_config_sync.image_valid = 1'(random_word());
        u_config_sync.armed = 1'(random_word());
        u_config_sync.image = 63'({random_word(), random_word()});
        u_config_sync.u_acknowledge_sync.first_stage = 1'(random_word());
        u_config_sync.u_acknowledge_sync.data_out = 1'(random_word());
        u_config_sync.u_configured_sync.first_stage = 1'(random_word());
        u_config_sync.u_configured_sync.data_out = 1'(random_word());
        u_config_sync.u_request_sync.first_stage = 1'(random_word());
        u_config_sync.u_request_sync.data_out = 1'(random_word());

        // status crossing
        u_config_sync.status_request = 1'(random_word());
        u_config_sync.status_holdoff = 4'(random_word());
        u_config_sync.status_held = 20'(random_word());
        u_config_sync.status_acknowledge = 1'(random_word());
        u_config_sync.status_armed = 1'(random_word());
        u_config_sync.status_image = 20'(random_word());
        u_config_sync.u_status_acknowledge_sync.first_stage = 1'(random_word());
        u_config_sync.u_status_acknowledge_sync.data_out = 1'(random_word());
        u_config_sync.u_status_request_sync.first_stage = 1'(random_word());
        u_config_sync.u_status_request_sync.data_out = 1'(random_word());

        // engine status
        core_busy = 1'(random_word());
        core_frames = 16'(random_word());
    endtask

    // A chosen engine side for the power-up state: core_reset low, the fabric side's request already through its
    // synchronizer, armed, and the status hold-off spent, so that without released each of acknowledge, image_valid
    // and the status request would rise at the first clk_core edge.
    task automatic engine_running_state();
        u_reset_sync.core_reset = 1'b0;
        u_config_sync.acknowledge = 1'b0;
        u_config_sync.image_valid = 1'b0;
        u_config_sync.armed = 1'b1;
        u_config_sync.u_request_sync.first_stage = 1'b1;
        u_config_sync.u_request_sync.data_out = 1'b1;
        u_config_sync.status_request = 1'b0;
        u_config_sync.status_holdoff = 4'd0;
        u_config_sync.u_status_acknowledge_sync.first_stage = 1'b0;
        u_config_sync.u_status_acknowledge_sync.data_out = 1'b0;
    endtask

    // nothing that the fabric side reads rises at the first clk_core edge, whatever core_reset powered up as
    task automatic first_core_edge(input string when);
        logic [2:0] previous;
        logic [2:0] current;
        previous = {u_config_sync.acknowledge, image_valid, u_config_sync.status_request};
        @(posedge clk_core);
        #100ps;
        current = {u_config_sync.acknowledge, image_valid, u_config_sync.status_request};
        check((current & ~previous) === 3'b000,
              $sformatf("%s: acknowledge, image_valid and status request %b before the first clk_core edge, %b after",
                        when, previous, current));
    endtask

    // power-up, one clock starting late, nothing written
    task automatic power_up_test(input string late_clock, input int seed, input string state);
        logic [31:0] data;
        logic [62:0] reset_image;
        realtime     delay;
        int          core_cycles;
        string       when;

        // Deposit after a zero delay, so that every process already waits on its event. The late synchronizer's
        // delay line then sees the change.
        #0;
        random_state = 32'h9E37_79B9 ^ 32'(seed);
        power_up_state();
        when = $sformatf("%s late, seed %0d", late_clock, seed);
        if (state == "engine_running") begin
            engine_running_state();
            when = $sformatf("%s late, %s", late_clock, state);
        end else if (state != "") begin
            check(1'b0, $sformatf("no power-up state %s", state));
        end
        model_reset();
        reset_image = expected_image();
        image_required = reset_image;
        engine_model = 1'b1;
        delay = 25ns + (random_word() % 376) * 1ns + (random_word() % 1000) * 1ps;
        core_cycles = 4 + random_word() % 8;

        if (late_clock == "fabric") begin
            fabric_clock_on = 1'b0;
            first_core_edge(when);
            core_step(core_cycles - 1);
            image_watch = 1'b1;
            rst_core_n = 1'b1;
            #(delay);
            fabric_clock_on = 1'b1;
            fabric_reset(4);
            running = 1'b1;
            poll_status(80, 1'b1, "clk_fabric late", data);
        end else if (late_clock == "core") begin
            core_clock_on = 1'b0;
            fabric_reset(4);
            fork
                poll_status(int'(delay / 2.5ns) + 100, 1'b1, "clk_core late", data);
                begin
                    #(delay);
                    core_clock_on = 1'b1;
                    first_core_edge(when);
                    core_step(1);
                    image_watch = 1'b1;
                    running = 1'b1;
                    core_step(core_cycles);
                    rst_core_n = 1'b1;
                end
            join
        end else begin
            check(1'b0, $sformatf("no power-up case for late_clock=%s", late_clock));
        end

        check(image_valid === 1'b1 && image === reset_image,
              $sformatf("%s: engine image %h, valid %b, not the reset values", when, image, image_valid));
        check(data[1] === 1'b1, $sformatf("%s: STATUS %h is not configured", when, data));
        check(images_watched > 0, $sformatf("%s: no image was watched", when));
    endtask

    // last clk_fabric edge, both clocks running on fixed grids of 2.5 ns and 893 ps
    realtime fabric_edge = 0;

    always @(posedge clk_fabric) begin
        fabric_edge = $realtime;
    end

    // time in ps from a coming clk_fabric edge to the next clk_core edge
    function automatic int core_lead(input realtime fabric_time);
        return 893 - int'(longint'((fabric_time - core_edge) * 1000) % 893);
    endfunction

    // steps clk_fabric until the edge that many cycles ahead leads a clk_core edge by lead to lead + 88 ps
    task automatic align_clocks(input int cycles, input int lead);
        int offset;
        offset = core_lead(fabric_edge + cycles * 2.5ns);
        while (offset < lead || offset > lead + 88) begin
            fabric_step();
            offset = core_lead(fabric_edge + cycles * 2.5ns);
        end
    endtask

    // Raises rst_core_n 400 ps after a clk_core edge, so that the engine's first edge out of reset, the fourth one
    // after, is the given one.
    task automatic release_engine(input realtime core_time);
        realtime release_time;
        release_time = core_time - 4 * 0.893ns + 400ps;
        check(release_time >= $realtime, $sformatf("release for the clk_core edge at %0t is already past", core_time));
        #(release_time - $realtime);
        rst_core_n = 1'b1;
    endtask

    // clk_core stops on the edge at which a request comes through its synchronizer, before the engine takes it.
    // While it is stopped, ahb_hresetn drops that request, and a write in the first cycle after the reset starts a
    // new transfer, which reloads the holding register. clk_core then restarts at the given edge of its grid counted
    // from the reload, 0 being the first edge after it, with the reload leading that edge by lead to lead + 88 ps.
    // With hold_engine set, rst_core_n falls before the restart and rises after the third edge.
    task automatic stopped_clock_transfer(input int trial, input int reset_cycles, input int lead,
                                          input int restart_edge, input bit hold_engine, input string when);
        realtime reload_time;
        realtime restart_time;

        // stop with the request synchronized
        ahb_write(LAMBDA, 32'h8000 + trial);
        @(posedge u_config_sync.request_synced);
        core_clock_on = 1'b0;
        #1ps;
        check(u_config_sync.take === 1'b1, $sformatf("%s: the engine is not about to take the request", when));
        fabric_step();

        // fabric reset and a write, the reload coming four cycles after the reset
        align_clocks(reset_cycles + 4, lead);
        fabric_reset(reset_cycles);
        check(!u_config_sync.request && !u_config_sync.acknowledge_synced,
              $sformatf("%s: request or acknowledge still high after ahb_hresetn", when));
        ahb_write(STOP_MIN, 32'h0000_0800 + trial);
        if (hold_engine) begin
            rst_core_n = 1'b0;
        end
        wait (u_config_sync.start === 1'b1);
        reload_time = fabric_edge + 2.5ns;
        check(core_lead(reload_time) >= lead && core_lead(reload_time) <= lead + 88,
              $sformatf("%s: the reload leads a clk_core edge by %0d ps", when, core_lead(reload_time)));

        // restart
        restart_time = reload_time + core_lead(reload_time) * 1ps + restart_edge * 0.893ns;
        check(restart_time - 400ps >= $realtime, $sformatf("%s: restart at %0t is already past", when, restart_time));
        #(restart_time - 400ps - $realtime);
        core_clock_on = 1'b1;
        @(posedge clk_core);
        #100ps;
        check(int'((core_edge - restart_time) * 1000) == 0,
              $sformatf("%s: clk_core restarted at %0t, not %0t", when, core_edge, restart_time));
        if (hold_engine) begin
            check(!image_valid && !u_config_sync.acknowledge,
                  $sformatf("%s: image_valid or acknowledge high after the first edge in reset", when));
            core_step(2);
            rst_core_n = 1'b1;
        end
        wait_for_image(when);
        check_registers(when);
    endtask

    task automatic unit_tests();
        logic [31:0] data;
        transfer_t   transfers[$];
        logic [62:0] old_image;
        logic [62:0] new_image;
        logic [62:0] reset_image;
        realtime     fall_time;
        int          edges;

        model_reset();
        reset_image = expected_image();

        // both resets at power-up
        fabric_step(4);
        core_step(8);
        rst_core_n = 1'b1;
        fabric_step(2);
        ahb_hresetn = 1'b1;
        running = 1'b1;

        // reset values, then the engine asks for the file
        check_registers("after reset");
        wait_for_image("first image after reset");
        check(image == reset_image, "first image holds the reset values");

        // register map and clamps
        ahb_write(CONTROL, 32'hFFFF_FFFF);
        ahb_write(FRAME_SIZE, 32'h0000_0000);
        ahb_write(LAMBDA, 32'hFFFF_FFFF);
        ahb_write(CLUSTER_LIMIT, 32'h0000_0000);
        ahb_write(STOP_MIN, 32'hFFFF_FFFF);
        ahb_write(STOP_SCALE, 32'hFFFF_FFFF);
        check_registers("all ones, frame size and cluster limit zero");
        check(expected[1] == {7'd0, 9'd2, 7'd0, 9'd4} && expected[3] == 32'd1, "model clamps the small values");

        ahb_write(FRAME_SIZE, {7'd0, 9'd1, 7'd0, 9'd3});
        ahb_write(CLUSTER_LIMIT, 32'd13);
        check_registers("frame size 3 x 1, cluster limit 13");
        check(expected[1] == {7'd0, 9'd2, 7'd0, 9'd4} && expected[3] == 32'd12, "model clamps 3 x 1 and 13");

        ahb_write(FRAME_SIZE, 32'hFFFF_FFFF);
        ahb_write(CLUSTER_LIMIT, 32'hFFFF_FFFF);
        check_registers("frame size and cluster limit all ones");

        ahb_write(FRAME_SIZE, {7'd0, 9'd2, 7'd0, 9'd4});
        ahb_write(CLUSTER_LIMIT, 32'd12);
        check_registers("smallest frame, cluster limit 12");

        ahb_write(CLUSTER_LIMIT, 32'd1);
        ahb_write(FRAME_SIZE, {7'd0, 9'd270, 7'd0, 9'd480});
        check_registers("cluster limit 1, 8K frame");

        // STATUS is read only and unmapped words read zero and take no write
        wait_for_image("after the clamp writes");
        ahb_write(STATUS, 32'hFFFF_FFFF);
        ahb_write(12'h01C, 32'hFFFF_FFFF);
        ahb_write(12'h024, 32'h0000_0001);
        ahb_write(12'h104, 32'h0000_0001);
        ahb_write(12'hFFC, 32'hFFFF_FFFF);
        check(!pending, "writes to STATUS and unmapped words leave the file unchanged");
        check_registers("after writes to STATUS and unmapped words");
        transfers.delete();
        transfers.push_back('{write: 1'b0, address: 12'h01C, data: 32'd1});
        transfers.push_back('{write: 1'b0, address: 12'h020, data: 32'd1});
        transfers.push_back('{write: 1'b0, address: 12'h804, data: 32'd1});
        transfers.push_back('{write: 1'b0, address: 12'hFFC, data: 32'd1});
        ahb_run(transfers);
        foreach (transfers[i]) begin
            check(transfers[i].data == 32'd0, $sformatf("unmapped 0x%03h reads %h", transfers[i].address, transfers[i].data));
        end

        // transfers that are not selected, idle or busy, or whose address phase is stalled, write nothing
        ahb_hsel = 1'b0;
        ahb_htrans = NONSEQ;
        ahb_hwrite = 1'b1;
        ahb_haddr = LAMBDA;
        ahb_hwdata = 32'h0000_7777;
        fabric_step();
        ahb_hsel = 1'b1;
        ahb_htrans = IDLE;
        fabric_step();
        ahb_htrans = BUSY;
        fabric_step();
        ahb_htrans = NONSEQ;
        ahb_hready = 1'b0;
        fabric_step();
        ahb_hready = 1'b1;
        check(config_image[35:20] != 16'h7777, "no write from unselected, idle or busy transfers");
        fabric_step();
        ahb_hsel = 1'b0;
        ahb_htrans = IDLE;
        ahb_hwdata = 32'h0000_1234;
        check(config_image[35:20] != 16'h7777, "a stalled address phase takes no data");
        fabric_step();
        expected[2] = 32'h0000_1234;
        check_registers("after ignored transfers and one stalled write");

        // back-to-back writes, each read back in the data phase right after it
        transfers.delete();
        transfers.push_back('{write: 1'b1, address: LAMBDA, data: 32'h0000_0101});
        transfers.push_back('{write: 1'b0, address: LAMBDA, data: 32'd0});
        transfers.push_back('{write: 1'b1, address: STOP_MIN, data: 32'h0001_0203});
        transfers.push_back('{write: 1'b1, address: STOP_MIN, data: 32'h0002_0304});
        transfers.push_back('{write: 1'b0, address: STOP_MIN, data: 32'd0});
        transfers.push_back('{write: 1'b0, address: STATUS, data: 32'd0});
        transfers.push_back('{write: 1'b1, address: CONTROL, data: 32'h0000_0002});
        transfers.push_back('{write: 1'b1, address: STOP_SCALE, data: 32'h0000_0009});
        ahb_run(transfers);
        check(transfers[1].data == 32'h0000_0101, $sformatf("read after write of LAMBDA gives %h", transfers[1].data));
        check(transfers[4].data == 32'h0002_0304, $sformatf("read after two writes of STOP_MIN gives %h", transfers[4].data));
        check(transfers[5].data[0] == 1'b1, "STATUS.pending is high in the data phase after a write");
        check_registers("after back-to-back writes");
        wait_for_image("after back-to-back writes");
        check(image[57:40] == 18'h2_0304, "the image carries the second of two writes");

        // the second of two back-to-back writes lands in the cycle that starts a transfer
        transfers.delete();
        transfers.push_back('{write: 1'b1, address: LAMBDA, data: 32'h0000_0111});
        transfers.push_back('{write: 1'b1, address: STOP_SCALE, data: 32'h0000_0007});
        ahb_run(transfers);
        wait_for_image("after a write in the cycle of a transfer start");

        // image transfer with a write during the handshake, which goes in the next image
        ahb_write(LAMBDA, 32'h0000_0202);
        fabric_step(2);
        ahb_write(LAMBDA, 32'h0000_0303);
        wait_for_image("after a write during a transfer");
        ahb_read(STATUS, data);
        check(data[0] == 1'b0 && data[1] == 1'b1, $sformatf("STATUS %h after the transfer", data));

        // engine status back over the crossing
        core_busy = 1'b1;
        core_frames = 16'hBEEF;
        fabric_step(20);
        ahb_read(STATUS, data);
        check(data == {16'hBEEF, 13'd0, 1'b1, 1'b1, 1'b0}, $sformatf("STATUS %h with busy and 0xBEEF frames", data));
        for (int i = 0; i < 300; i++) begin
            core_step();
            core_frames = core_frames + 16'd1;
            core_busy = core_frames[3];
        end
        core_busy = 1'b0;
        fabric_step(20);
        ahb_read(STATUS, data);
        check(data == {core_frames, 13'd0, 1'b0, 1'b1, 1'b0}, $sformatf("STATUS %h after frames changed every cycle", data));

        // fabric reset alone in mid-transfer, at every fabric cycle of the handshake
        frames_ticking = 1'b1;
        ahb_write(FRAME_SIZE, {7'd0, 9'd100, 7'd0, 9'd60});
        ahb_write(CONTROL, 32'd1);
        for (int offset = 0; offset < 32; offset++) begin
            ahb_write(LAMBDA, 32'h1000 + offset);
            wait_for_image($sformatf("fabric reset %0d, first image", offset));
            old_image = image;
            ahb_write(LAMBDA, 32'h2000 + offset);
            new_image = expected_image();
            fabric_step(offset % 16 / 2);
            if (offset % 2 == 1) begin
                #400ps;
            end
            fabric_reset(1 + offset % 3);
            if (offset >= 16) begin
                // the first transfer after the reset is taken, and sends the whole file
                ahb_write(STOP_MIN, 32'h0000_0500 + offset);
                check_registers($sformatf("fabric reset %0d, written in the first cycle", offset));
                wait_for_image($sformatf("fabric reset %0d, whole file", offset));
            end else begin
                check(!pending, $sformatf("fabric reset %0d, pending low", offset));
                for (int i = 0; i < 60; i++) begin
                    fabric_step();
                    if (image == reset_image || !image_valid || (image != old_image && image != new_image)) begin
                        break;
                    end
                end
                check(image_valid && (image == old_image || image == new_image),
                      $sformatf("fabric reset %0d: engine image %h, expected %h or %h", offset, image, old_image, new_image));
                check_registers($sformatf("fabric reset %0d, register file", offset));
                ahb_write(LAMBDA, 32'h3000 + offset);
                wait_for_image($sformatf("fabric reset %0d, next write", offset));
            end
            ahb_write(FRAME_SIZE, {7'd0, 9'd100, 7'd0, 9'd60});
            ahb_write(CONTROL, 32'd1);
        end

        frames_ticking = 1'b0;

        // core reset alone in mid-transfer, after which the engine fetches the unchanged file again
        for (int offset = 0; offset < 24; offset++) begin
            core_frames = 16'h5A00 + 16'(offset);
            core_busy = 1'b1;
            ahb_write(LAMBDA, 32'h4000 + offset);
            core_step(offset);
            rst_core_n = 1'b0;
            core_step(2 + offset % 3);
            check(core_reset && !image_valid, $sformatf("core reset %0d: engine out of reset or still holds an image", offset));
            core_frames = 16'd0;
            core_busy = 1'b0;
            rst_core_n = 1'b1;
            wait_for_image($sformatf("core reset %0d", offset));
            check_registers($sformatf("core reset %0d, register file", offset));
        end

        // core reset in the few nanoseconds after the engine takes an image
        for (int delay = 0; delay < 30; delay++) begin
            ahb_write(LAMBDA, 32'h5000 + delay);
            while (image != expected_image()) begin
                @(posedge clk_core);
                #1ps;
            end
            #(delay * 100ps);
            rst_core_n = 1'b0;
            core_step(3);
            rst_core_n = 1'b1;
            wait_for_image($sformatf("core reset %0d ps after an image", delay * 100));
        end
        fabric_step(30);
        ahb_read(STATUS, data);
        check(data[1] == 1'b1, "STATUS.configured after the core resets");

        // rst_core_n falls as the engine's acknowledge reaches the fabric side, and the engine leaves its reset as
        // the request falls, while the fallen request is still in the engine's synchronizer. The engine then
        // acknowledges it once more, and that acknowledge must not answer the next request. The transfer starts at
        // ten phases of clk_core against clk_fabric, and the engine's first edge out of reset is the last clk_core
        // edge before the fall or one of the two after.
        for (int trial = 0; trial < 30; trial++) begin
            align_clocks(3, 1 + trial / 3 * 89);
            ahb_write(LAMBDA, 32'h6000 + trial);
            @(posedge u_config_sync.u_acknowledge_sync.first_stage);

            // the request falls two clk_fabric edges later
            fall_time = $realtime + 5ns;
            fork
                begin
                    #200ps;
                    rst_core_n = 1'b0;
                end
                release_engine(fall_time + core_lead(fall_time) * 1ps + (trial % 3 - 1) * 0.893ns);
            join
            wait_for_image($sformatf("core reset as the request falls, trial %0d", trial));
        end

        // The same acknowledge after ahb_hresetn drops a request that waited on the engine in reset, with a write in
        // the first cycle after it. The reset edge lies at ten phases of clk_core, and the engine's first edge out of
        // reset is the last clk_core edge before it or one of the two after.
        for (int trial = 0; trial < 30; trial++) begin
            ahb_write(LAMBDA, 32'h7000 + trial);
            wait_for_image($sformatf("fabric reset as the engine leaves its reset, trial %0d, image before", trial));
            rst_core_n = 1'b0;
            fabric_step(8);
            check(u_config_sync.request === 1'b1,
                  $sformatf("fabric reset as the engine leaves its reset, trial %0d: no request waits", trial));
            align_clocks(3, 1 + trial / 3 * 89);
            fall_time = fabric_edge + 7.5ns;
            fork
                release_engine(fall_time + core_lead(fall_time) * 1ps + (trial % 3 - 1) * 0.893ns);
                begin
                    fabric_step(2);
                    fabric_reset(1);
                end
            join
            ahb_write(STOP_MIN, 32'h0000_0700 + trial);
            check_registers($sformatf("fabric reset as the engine leaves its reset, trial %0d", trial));
            wait_for_image($sformatf("fabric reset as the engine leaves its reset, trial %0d", trial));
        end

        // configuration written while the engine is in reset and no transfer is in flight
        for (int trial = 0; trial < 10; trial++) begin
            ahb_write(FRAME_SIZE, {7'd0, 9'd3, 7'd0, 9'd5});
            ahb_write(CONTROL, 32'd1);
            wait_for_image($sformatf("write in core reset %0d, image before", trial));
            #(trial * 230ps);
            rst_core_n = 1'b0;
            fall_time = $realtime;
            fabric_step(trial / 2);
            if (trial % 2 == 0) begin
                ahb_write(CONTROL, 32'h0000_0002);
            end else begin
                ahb_write(FRAME_SIZE, {7'd0, 9'd2, 7'd0, 9'd4});
            end
            image_required = expected_image();
            images_watched = 0;
            image_watch = 1'b1;
            ahb_read(STATUS, data);
            check(data[0] == 1'b1,
                  $sformatf("write in core reset %0d: STATUS.pending low before the engine has the write", trial));
            #(fall_time + 240ns - $realtime);
            rst_core_n = 1'b1;
            wait_for_image($sformatf("write in core reset %0d, first image after it", trial));
            check(images_watched > 0, $sformatf("write in core reset %0d: no image was watched", trial));
            image_watch = 1'b0;
        end

        // STATUS after a long fabric reset while frames complete, read in every cycle from the first one after it
        for (int trial = 0; trial < 2; trial++) begin
            core_frames = 16'd0;
            frame_length = trial == 0 ? 56 : 1;
            data = 32'd0;
            for (int i = 0; i < 200 && data[31:16] < 16'd2; i++) begin
                ahb_read(STATUS, data);
            end
            check(data[31:16] >= 16'd2,
                  $sformatf("STATUS.frames %0d before a fabric reset, a frame every %0d cycles", data[31:16], frame_length));
            fabric_reset(300);
            status_arrived = 1'b0;
            poll_status(40, 1'b0, $sformatf("STATUS after a fabric reset, a frame every %0d cycles", frame_length), data);
            check(status_arrived,
                  $sformatf("no status within 40 cycles of a fabric reset, a frame every %0d cycles", frame_length));
            frame_length = 0;
        end

        // clk_core stopped just after the engine takes an image, while the file is written again
        ahb_write(LAMBDA, 32'h0000_6000);
        while (image != expected_image()) begin
            @(posedge clk_core);
            #1ps;
        end
        core_clock_on = 1'b0;
        fabric_step(10);
        ahb_write(LAMBDA, 32'h0000_6001);
        fabric_step(20);
        check(pending, "STATUS.pending stays high while clk_core is stopped");
        core_clock_on = 1'b1;
        wait_for_image("after clk_core restarts");

        // The same stop on the edge at which a request comes through, before the engine takes it, with ahb_hresetn
        // and a write while it is stopped. rst_core_n falls before clk_core restarts, and the engine leaves its reset
        // asking for the file again. The restart is at five phases of the reload, on the last clk_core edge before
        // it, the first after it (within the crossing bound) or the second after.
        for (int trial = 0; trial < 15; trial++) begin
            stopped_clock_transfer(trial, 1 + trial % 2, 1 + trial % 5 * 178, trial / 5 - 1, 1'b1,
                                   $sformatf("clk_core stopped, engine reset, trial %0d", trial));
        end

        // rst_core_n falling 200 ps before an edge, with a stream in full flow
        stream_valid = 1'b1;
        core_step(5);
        @(posedge clk_core);
        #693ps;
        rst_core_n = 1'b0;
        fall_time = $realtime;
        @(posedge clk_core);
        #1ps;
        check(core_reset && !stream_ready, "core_reset rises and ready falls at the first edge after rst_core_n falls");
        check($realtime - fall_time < 202ps, "that edge is 200 ps after the fall");
        core_step(3);
        check(beats_sent == beats_received, $sformatf("%0d beats sent and %0d received", beats_sent, beats_received));
        check(stream_received == 8'd0, "the receiver is reset");

        // release counts three or four edges
        @(negedge clk_core);
        rst_core_n = 1'b1;
        edges = 0;
        while (core_reset) begin
            @(posedge clk_core);
            #1ps;
            edges++;
        end
        check(edges == 3 || edges == 4, $sformatf("core_reset falls at edge %0d after rst_core_n rises", edges));
        core_step(20);
        stream_valid = 1'b0;
        check(beats_sent == beats_received, $sformatf("%0d beats sent and %0d received after release", beats_sent, beats_received));
        wait_for_image("after the stream reset");
    endtask

    // The stop of clk_core from the unit tests without rst_core_n, clk_core restarting on its first edge after the
    // reload, within the crossing bound. The engine then takes the holding register as it changes, and its
    // acknowledge of the dropped request answers the new one.
    task automatic stopped_clock_test();
        model_reset();
        fabric_step(4);
        core_step(8);
        rst_core_n = 1'b1;
        fabric_step(2);
        ahb_hresetn = 1'b1;
        running = 1'b1;
        wait_for_image("first image after reset");

        for (int trial = 0; trial < 5; trial++) begin
            stopped_clock_transfer(trial, 1 + trial % 2, 1 + trial * 178, 0, 1'b0,
                                   $sformatf("clk_core stopped, trial %0d", trial));
        end
    endtask

    // A power-up run, selected by +late_clock=fabric or +late_clock=core, a run with clk_core stopped, selected by
    // +stopped_clock=1, or else the unit tests. A run with +power_up_state=engine_running takes the engine side's
    // state from engine_running_state.
    initial begin
        string late_clock;
        int    seed;
        string state;
        int    stopped_clock;

        if ($value$plusargs("late_clock=%s", late_clock)) begin
            if (!$value$plusargs("power_up_seed=%d", seed)) begin
                seed = 1;
            end
            if (!$value$plusargs("power_up_state=%s", state)) begin
                state = "";
            end
            power_up_test(late_clock, seed, state);
        end else if ($value$plusargs("stopped_clock=%d", stopped_clock) && stopped_clock != 0) begin
            stopped_clock_test();
        end else begin
            unit_tests();
        end

        check(monitor_failures == 0, $sformatf("%0d monitor failures", monitor_failures));
        $display("pending high for at most %0d ps", int'(pending_longest * 1000));
        $display("fabric_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
