module shiojiri_me_tb #(
    parameter int MAX_REF_BEATS = 32768,
    parameter int MAX_CUR_ROWS = 32768,
    parameter int MAX_BLOCKS = 4096
);

    localparam int MAX_FRAMES = 16;
    localparam int MAX_CONFIG_WORDS = 2 + 8 * MAX_FRAMES + 1;
    localparam int MAX_TRANSFERS = 64;

    localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
    localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h004;
    localparam logic [11:0] ADDRESS_LAMBDA = 12'h008;
    localparam logic [11:0] ADDRESS_CLUSTER_LIMIT = 12'h00C;
    localparam logic [11:0] ADDRESS_STOP_MIN = 12'h010;
    localparam logic [11:0] ADDRESS_STOP_SCALE = 12'h014;
    localparam logic [11:0] ADDRESS_STATUS = 12'h018;

    localparam logic [31:0] STATUS_PENDING = 32'h1;
    localparam logic [31:0] STATUS_CONFIGURED = 32'h2;
    localparam logic [31:0] STATUS_BUSY = 32'h4;
    localparam logic [31:0] STATUS_REF_FRAMING = 32'h8;
    localparam logic [31:0] STATUS_CUR_FRAMING = 32'h10;
    localparam logic [31:0] STATUS_FRAMING = STATUS_REF_FRAMING | STATUS_CUR_FRAMING;
    localparam logic [31:0] STATUS_UNLISTED = 32'h0000_FFE0;
    localparam logic [31:0] STATUS_FRAMES = 32'hFFFF_0000;
    localparam int STATUS_LAG_CYCLES = 11;

    localparam int MAX_COST = 262143;
    localparam int STALL_CYCLES = 20000;
    localparam real FABRIC_PERIOD_NS = 2.5;
    localparam real FABRIC_PHASE_NS = 0.611;
    localparam real DRIVE_DELAY_NS = 0.1;

    // clocks
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    real core_period_ns = 0.893;
    real core_high_ns = 0.446;
    real core_low_ns = 0.447;

    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
            core_period_ns = 0.893;
        end
        period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
        core_high_ns = (period_ps / 2) / 1000.0;
        core_low_ns = (period_ps - period_ps / 2) / 1000.0;
        forever begin
            #(core_low_ns) clk_core = 1'b1;
            #(core_high_ns) clk_core = 1'b0;
        end
    end

    realtime core_edge_time = 0.0;

    always @(posedge clk_core) core_edge_time = $realtime;

    initial begin
        #(FABRIC_PHASE_NS);
        forever begin
            #(FABRIC_PERIOD_NS / 2.0) clk_fabric = 1'b1;
            #(FABRIC_PERIOD_NS / 2.0) clk_fabric = 1'b0;
        end
    end

    // design ports
    logic rst_core_n = 1'b0;
    logic ref_tvalid;
    logic ref_tready;
    logic [255:0] ref_tdata;
    logic ref_tlast;
    logic col_valid;
    logic col_ready;
    logic [63:0] col_data;
    logic cur_tvalid;
    logic cur_tready;
    logic [127:0] cur_tdata;
    logic cur_tlast;
    logic res_valid;
    logic res_ready = 1'b0;
    logic [63:0] res_data;
    logic ahb_hresetn = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = 12'h0;
    logic [1:0] ahb_htrans = 2'b00;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'b010;
    logic [31:0] ahb_hwdata = 32'h0;
    logic ahb_hready;
    logic ahb_hreadyout;
    logic [31:0] ahb_hrdata;
    logic ahb_hresp;
    logic scan_en = 1'b0;
    logic [7:0] scan_in = 8'h0;
    logic [7:0] scan_out;

    // single slave, so the bus ready is the slave's own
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

    // run selection
    string test_name = "workload";
    string case_name = "workload";
    logic [31:0] seed = 32'd1;

    // failure
    function automatic void fail(input string reason);
        $display("BENCH FAIL %s", reason);
        $fatal(1, "%s", reason);
    endfunction

    // case data
    // Every stored word has a spare top digit, which stays at F where a file holds too few lines.
    logic [35:0] config_words [MAX_CONFIG_WORDS];
    logic [259:0] ref_beats [MAX_REF_BEATS];
    logic [131:0] cur_rows [MAX_CUR_ROWS];
    logic [67:0] col_words [MAX_BLOCKS];
    logic [67:0] res_words [MAX_BLOCKS];

    int frame_count = 0;
    int case_positions = 0;
    int frame_width [MAX_FRAMES];
    int frame_height [MAX_FRAMES];
    logic [31:0] frame_register [MAX_FRAMES][6];
    int frame_ref_first [MAX_FRAMES + 1];
    int frame_block_first [MAX_FRAMES + 1];
    int ref_total = 0;
    int block_total = 0;
    int cur_total = 0;
    int block_column [MAX_BLOCKS];
    int block_row [MAX_BLOCKS];
    int block_frame [MAX_BLOCKS];

    // the order in which config.hex lists a frame's registers
    function automatic logic [11:0] config_address(input int position);
        case (position)
            0: return ADDRESS_FRAME_SIZE;
            1: return ADDRESS_LAMBDA;
            2: return ADDRESS_CLUSTER_LIMIT;
            3: return ADDRESS_STOP_MIN;
            4: return ADDRESS_STOP_SCALE;
            default: return ADDRESS_CONTROL;
        endcase
    endfunction

    function automatic logic [31:0] field_mask(input logic [11:0] address);
        case (address)
            ADDRESS_CONTROL: return 32'h0000_0003;
            ADDRESS_FRAME_SIZE: return 32'h01FF_01FF;
            ADDRESS_LAMBDA: return 32'h0000_FFFF;
            ADDRESS_CLUSTER_LIMIT: return 32'h0000_000F;
            ADDRESS_STOP_MIN: return 32'h0003_FFFF;
            ADDRESS_STOP_SCALE: return 32'h0000_001F;
            default: return 32'h0;
        endcase
    endfunction

    function automatic logic [31:0] reset_value(input logic [11:0] address);
        case (address)
            ADDRESS_FRAME_SIZE: return {7'd0, 9'd270, 7'd0, 9'd480};
            ADDRESS_LAMBDA: return 32'd16;
            ADDRESS_CLUSTER_LIMIT: return 32'd12;
            ADDRESS_STOP_SCALE: return 32'd16;
            default: return 32'd0;
        endcase
    endfunction

    // the value that a register holds after a write
    function automatic logic [31:0] clamped(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] result;
        result = value & field_mask(address);
        if (address == ADDRESS_FRAME_SIZE) begin
            if (result[8:0] < 9'd4) result[8:0] = 9'd4;
            if (result[24:16] < 9'd2) result[24:16] = 9'd2;
        end
        if (address == ADDRESS_CLUSTER_LIMIT) begin
            if (result[3:0] == 4'd0) result[3:0] = 4'd1;
            if (result[3:0] > 4'd12) result[3:0] = 4'd12;
        end
        return result;
    endfunction

    function automatic int max_of(input int a, input int b);
        return a > b ? a : b;
    endfunction

    function automatic int min_of(input int a, input int b);
        return a < b ? a : b;
    endfunction

    function automatic int row_pairs(input int height);
        return (height + 1) / 2;
    endfunction

    function automatic int groups_of(input int width);
        return (width + 1) / 2;
    endfunction

    function automatic int first_row_of_pair(input int pair);
        return max_of(0, 32 * pair - 32);
    endfunction

    function automatic int rows_of_pair(input int pair, input int height);
        return min_of(16 * height - 1, 32 * pair + 63) - first_row_of_pair(pair) + 1;
    endfunction

    function automatic int frame_reference_beats(input int width, input int height);
        int beats;
        beats = 0;
        for (int pair = 0; pair < row_pairs(height); pair++) begin
            beats += groups_of(width) * rows_of_pair(pair, height);
        end
        return beats;
    endfunction

    function automatic logic [31:0] frame_control(input int frame);
        return frame_register[frame][5];
    endfunction

    function automatic int frame_cluster_limit(input int frame);
        return int'(clamped(ADDRESS_CLUSTER_LIMIT, frame_register[frame][2]));
    endfunction

    function automatic string describe_result(input logic [63:0] word);
        return $sformatf("mv (%0d, %0d) cost %0d clusters %0d early %0d framing %0d block (%0d, %0d) last %0d, word %016h",
                         $signed(word[7:0]), $signed(word[15:8]), word[33:16], word[37:34], word[38], word[39],
                         word[48:40], word[57:49], word[58], word);
    endfunction

    // what a result word must satisfy whatever the search found
    function automatic string result_rule_broken(input int index, input logic [63:0] word);
        int frame;
        int x0;
        int y0;
        int vector_x;
        int vector_y;
        frame = block_frame[index];
        x0 = 16 * block_column[index];
        y0 = 16 * block_row[index];
        vector_x = $signed(word[7:0]);
        vector_y = $signed(word[15:8]);
        if (word[63:59] !== 5'd0) return "reserved bits are set";
        if (int'(word[48:40]) != block_column[index] || int'(word[57:49]) != block_row[index]) begin
            return $sformatf("block order gives block (%0d, %0d) here", block_column[index], block_row[index]);
        end
        if (word[58] !== (index == frame_block_first[frame + 1] - 1 && !frame_partial[frame])) return "last bit does not mark the frame's last result";
        if (word[37:34] == 4'd0 || int'(word[37:34]) > frame_cluster_limit(frame)) return "cluster count outside 1 to CLUSTER_LIMIT";
        if (word[38] && !frame_register[frame][5][1]) return "early stop reported with early_stop clear";
        if (vector_x < max_of(-64, -x0) || vector_x > min_of(63, 16 * frame_width[frame] - 16 - x0)) return "mv_x outside the search range";
        if (vector_y < max_of(-32, -y0) || vector_y > min_of(31, 16 * frame_height[frame] - 16 - y0)) return "mv_y outside the search range";
        return "";
    endfunction

    // case loading
    // A case name of the form a+b runs the frames of folder a, then those of folder b.
    string case_root = "tests/cases";
    string case_folders [$];
    int frame_folder [MAX_FRAMES];

    // The frames of the folder named by +partial= list only their first items, and a core reset abandons them.
    string partial_folder = "";
    logic frame_partial [MAX_FRAMES];

    typedef string name_list [$];

    function automatic name_list split_names(input string text);
        name_list names;
        string part;
        part = "";
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] == "+") begin
                names.push_back(part);
                part = "";
            end else begin
                part = {part, text.substr(i, i)};
            end
        end
        names.push_back(part);
        return names;
    endfunction

    function automatic void split_case_name();
        case_folders = split_names(case_name);
    endfunction

    function automatic logic case_has_folder(input string name);
        foreach (case_folders[i]) if (case_folders[i] == name) return 1'b1;
        return 1'b0;
    endfunction

    task automatic load_case();
        int ref_position;
        int block_position;

        for (int i = 0; i < MAX_REF_BEATS; i++) ref_beats[i] = {4'hF, 256'h0};
        for (int i = 0; i < MAX_CUR_ROWS; i++) cur_rows[i] = {4'hF, 128'h0};
        for (int i = 0; i < MAX_BLOCKS; i++) begin
            col_words[i] = {4'hF, 64'h0};
            res_words[i] = {4'hF, 64'h0};
        end

        split_case_name();
        frame_count = 0;
        ref_position = 0;
        block_position = 0;
        foreach (case_folders[index]) begin
            string folder;
            string name;
            int first_frame;
            int folder_frames;
            int folder_positions;
            int ref_start;
            int block_start;
            name = case_folders[index];
            folder = {case_root, "/", name, "/"};

            for (int i = 0; i < MAX_CONFIG_WORDS; i++) config_words[i] = {4'hF, 32'h0};
            $readmemh({folder, "config.hex"}, config_words);
            if (config_words[0][35:32] != 4'h0 || config_words[1][35:32] != 4'h0) fail({"case ", name, ": config.hex is missing or short"});
            folder_positions = int'(config_words[0][31:0]);
            folder_frames = int'(config_words[1][31:0]);
            if (index == 0) case_positions = folder_positions;
            if (folder_positions != case_positions) fail($sformatf("case %s is for POSITIONS %0d, the run for %0d", name, folder_positions, case_positions));
            if (folder_frames < 1 || frame_count + folder_frames > MAX_FRAMES) begin
                fail($sformatf("case %s: %0d frames, the bench takes 1 to %0d in a run", name, folder_frames, MAX_FRAMES));
            end
            if (config_words[2 + 8 * folder_frames - 1][35:32] != 4'h0) fail({"case ", name, ": config.hex is shorter than its frame count"});
            if (config_words[2 + 8 * folder_frames][35:32] == 4'h0) fail({"case ", name, ": config.hex is longer than its frame count"});

            first_frame = frame_count;
            ref_start = ref_position;
            block_start = block_position;
            for (int frame = first_frame; frame < first_frame + folder_frames; frame++) begin
                logic [31:0] size;
                int beats;
                int blocks;
                int word;
                word = 2 + 8 * (frame - first_frame);
                for (int i = 0; i < 6; i++) frame_register[frame][i] = config_words[word + i][31:0];
                frame_folder[frame] = index;
                size = clamped(ADDRESS_FRAME_SIZE, frame_register[frame][0]);
                frame_width[frame] = int'(size[8:0]);
                frame_height[frame] = int'(size[24:16]);
                beats = int'(config_words[word + 6][31:0]);
                blocks = int'(config_words[word + 7][31:0]);
                frame_partial[frame] = name == partial_folder;
                if (frame_partial[frame] ? blocks >= frame_width[frame] * frame_height[frame] : blocks != frame_width[frame] * frame_height[frame]) begin
                    fail($sformatf("case %s frame %0d: %0d blocks listed for a %0d x %0d frame", name, frame - first_frame, blocks,
                                   frame_width[frame], frame_height[frame]));
                end
                if (frame_partial[frame] ? beats >= frame_reference_beats(frame_width[frame], frame_height[frame])
                    : beats != frame_reference_beats(frame_width[frame], frame_height[frame])) begin
                    fail($sformatf("case %s frame %0d: %0d reference beats listed, the group layout gives %0d", name, frame - first_frame,
                                   beats, frame_reference_beats(frame_width[frame], frame_height[frame])));
                end
                frame_ref_first[frame] = ref_position;
                frame_block_first[frame] = block_position;
                if (ref_position + beats >= MAX_REF_BEATS || block_position + blocks >= MAX_BLOCKS
                    || 16 * (block_position + blocks) >= MAX_CUR_ROWS) begin
                    fail($sformatf("case %s: more items than the bench holds", case_name));
                end

                // processing order of the frame's blocks
                for (int step = 0; step < row_pairs(frame_height[frame]) * frame_width[frame] + 2; step++) begin
                    for (int lower = 0; lower < 2; lower++) begin
                        int number;
                        int pair;
                        number = step - 2 * lower;
                        pair = number / max_of(frame_width[frame], 1);
                        if (number >= 0 && pair < row_pairs(frame_height[frame]) && 2 * pair + lower < frame_height[frame]
                            && block_position < frame_block_first[frame] + blocks) begin
                            block_column[block_position] = number % frame_width[frame];
                            block_row[block_position] = 2 * pair + lower;
                            block_frame[block_position] = frame;
                            block_position++;
                        end
                    end
                end
                ref_position += beats;
                if (block_position != frame_block_first[frame] + blocks) fail("block order does not cover the frame");
            end
            frame_count += folder_frames;

            // each file must end exactly where the folder's listed items end
            $readmemh({folder, "ref.hex"}, ref_beats, ref_start);
            $readmemh({folder, "cur.hex"}, cur_rows, 16 * block_start);
            $readmemh({folder, "col.hex"}, col_words, block_start);
            $readmemh({folder, "res.hex"}, res_words, block_start);
            if (ref_beats[ref_position - 1][259:257] != 3'd0 || ref_beats[ref_position][259:256] != 4'hF) begin
                fail({"case ", name, ": ref.hex does not hold the listed beats"});
            end
            if (cur_rows[16 * block_position - 1][131:129] != 3'd0 || cur_rows[16 * block_position][131:128] != 4'hF) begin
                fail({"case ", name, ": cur.hex does not hold 16 rows a block"});
            end
            if (col_words[block_position - 1][67:64] != 4'h0 || col_words[block_position][67:64] != 4'hF) begin
                fail({"case ", name, ": col.hex does not hold one word a block"});
            end
            if (res_words[block_position - 1][67:64] != 4'h0 || res_words[block_position][67:64] != 4'hF) begin
                fail({"case ", name, ": res.hex does not hold one word a block"});
            end
        end
        frame_ref_first[frame_count] = ref_position;
        frame_block_first[frame_count] = block_position;
        ref_total = ref_position;
        block_total = block_position;
        cur_total = 16 * block_total;

        // stream framing
        for (int frame = 0; frame < frame_count; frame++) begin
            int beat;
            beat = frame_ref_first[frame];
            for (int pair = 0; pair < row_pairs(frame_height[frame]); pair++) begin
                for (int group = 0; group < groups_of(frame_width[frame]); group++) begin
                    for (int row = 0; row < rows_of_pair(pair, frame_height[frame]) && beat < frame_ref_first[frame + 1]; row++) begin
                        if (ref_beats[beat][256] != (row == rows_of_pair(pair, frame_height[frame]) - 1)) begin
                            fail($sformatf("case %s: ref.hex line %0d has the wrong tlast", case_name, beat + 1));
                        end
                        beat++;
                    end
                end
            end
        end
        for (int row = 0; row < cur_total; row++) begin
            if (cur_rows[row][128] != (row % 16 == 15)) begin
                fail($sformatf("case %s: cur.hex line %0d has the wrong tlast", case_name, row + 1));
            end
        end
        for (int index = 0; index < block_total; index++) begin
            string broken;
            broken = result_rule_broken(index, res_words[index][63:0]);
            if (broken != "") begin
                fail($sformatf("case %s: res.hex line %0d, %s: %s", case_name, index + 1, broken, describe_result(res_words[index][63:0])));
            end
        end

        $display("case %s: POSITIONS %0d, %0d frames, %0d reference beats, %0d blocks", case_name, case_positions, frame_count,
                 ref_total, block_total);
        for (int frame = 0; frame < frame_count; frame++) begin
            $display("  frame %0d: %0d x %0d blocks, LAMBDA %0d, CLUSTER_LIMIT %0d, STOP_MIN %0d, STOP_SCALE %0d, CONTROL %0h", frame,
                     frame_width[frame], frame_height[frame], frame_register[frame][1], frame_register[frame][2],
                     frame_register[frame][3], frame_register[frame][4], frame_register[frame][5]);
        end
    endtask

    // a second, equal frame after a case's only one
    task automatic repeat_first_frame();
        int beats;
        int blocks;
        beats = frame_ref_first[1];
        blocks = frame_block_first[1];
        if (2 * beats >= MAX_REF_BEATS || 32 * blocks >= MAX_CUR_ROWS) fail("the repeated frame does not fit the bench");
        for (int i = 0; i < 6; i++) frame_register[1][i] = frame_register[0][i];
        frame_folder[1] = frame_folder[0];
        frame_partial[1] = frame_partial[0];
        frame_width[1] = frame_width[0];
        frame_height[1] = frame_height[0];
        for (int i = 0; i <= beats; i++) ref_beats[beats + i] = ref_beats[i];
        for (int i = 0; i <= 16 * blocks; i++) cur_rows[16 * blocks + i] = cur_rows[i];
        for (int i = 0; i <= blocks; i++) begin
            col_words[blocks + i] = col_words[i];
            res_words[blocks + i] = res_words[i];
            block_column[blocks + i] = block_column[i];
            block_row[blocks + i] = block_row[i];
            block_frame[blocks + i] = 1;
        end
        frame_ref_first[2] = 2 * beats;
        frame_block_first[2] = 2 * blocks;
        frame_count = 2;
        ref_total = 2 * beats;
        block_total = 2 * blocks;
        cur_total = 16 * block_total;
        $display("case %s has one frame, which runs twice", case_name);
    endtask

    // +framing=ref_inside+cur_last drives the wrong tlast on one item of frame 0 for each name
    string framing_name = "";
    int ref_fault = -1;
    int cur_fault = -1;
    logic ref_fault_taken = 1'b0;
    logic cur_fault_taken = 1'b0;

    // while held, the sources stop before the faulty items
    logic fault_held = 1'b0;
    int ref_limit_held = 0;
    int cur_limit_held = 0;

    // With +framing_frame=1 the faulty items belong to frame 1, and the sink holds the last two results of frame 0
    // until they are taken, so that both results wait in the buffer across the wrong tlast.
    int fault_frame = 0;

    task automatic place_faults();
        name_list names;
        int rows;
        if (framing_name == "") return;
        names = split_names(framing_name);
        if (fault_frame < 0 || fault_frame >= frame_count) fail($sformatf("the case has no frame %0d for the framing faults", fault_frame));
        rows = rows_of_pair(0, frame_height[fault_frame]);
        foreach (names[i]) begin
            if (names[i].substr(0, 3) == "ref_" ? ref_fault >= 0 : cur_fault >= 0) fail({"more than one framing fault on a stream: ", framing_name});
            case (names[i])
                "ref_inside": ref_fault = frame_ref_first[fault_frame] + 2 * rows - 2;
                "ref_last": ref_fault = frame_ref_first[fault_frame] + rows - 1;
                "cur_inside": cur_fault = 16 * frame_block_first[fault_frame] + 30;
                "cur_last": cur_fault = 16 * frame_block_first[fault_frame] + 47;
                default: fail({"unknown framing fault ", names[i]});
            endcase
        end
        if (ref_fault >= 0) begin
            $display("framing fault: ref_tlast %0d on reference beat %0d, row %0d of %0d in group %0d of frame %0d", !ref_beats[ref_fault][256],
                     ref_fault, (ref_fault - frame_ref_first[fault_frame]) % rows, rows, (ref_fault - frame_ref_first[fault_frame]) / rows,
                     fault_frame);
        end
        if (cur_fault >= 0) begin
            $display("framing fault: cur_tlast %0d on current row %0d, row %0d of block %0d", !cur_rows[cur_fault][128], cur_fault,
                     cur_fault % 16, cur_fault / 16);
        end
    endtask

    // stream sources
    int ref_index;
    int cur_index;
    int col_index;
    int ref_limit = 0;
    int cur_limit = 0;
    int col_limit = 0;
    int ref_restart = 0;
    int cur_restart = 0;
    int col_restart = 0;
    int ref_end = 0;
    int cur_end = 0;
    int col_end = 0;
    int ref_gap = 0;
    int cur_gap = 0;
    int col_gap = 0;

    stream_source u_ref_source (
        .clk         (clk_core),
        .reset_n     (rst_core_n),
        .seed        (seed ^ 32'h5EED_0001),
        .gap_percent (ref_gap),
        .limit       (ref_limit),
        .restart     (ref_restart),
        .ready       (ref_tready),
        .valid       (ref_tvalid),
        .index       (ref_index)
    );

    stream_source u_cur_source (
        .clk         (clk_core),
        .reset_n     (rst_core_n),
        .seed        (seed ^ 32'h5EED_0002),
        .gap_percent (cur_gap),
        .limit       (cur_limit),
        .restart     (cur_restart),
        .ready       (cur_tready),
        .valid       (cur_tvalid),
        .index       (cur_index)
    );

    stream_source u_col_source (
        .clk         (clk_core),
        .reset_n     (rst_core_n),
        .seed        (seed ^ 32'h5EED_0003),
        .gap_percent (col_gap),
        .limit       (col_limit),
        .restart     (col_restart),
        .ready       (col_ready),
        .valid       (col_valid),
        .index       (col_index)
    );

    // The sources offer one item past the run's last frame, which the engine must never take. Its tlast is high,
    // which the engine must ignore, as it must ignore tlast while valid is low, where it is driven inverted.
    logic ref_item_last;
    logic cur_item_last;

    always_comb begin
        if (ref_index >= 0 && ref_index < ref_total) begin
            ref_tdata = ref_beats[ref_index][255:0];
            ref_item_last = ref_beats[ref_index][256];
        end else begin
            ref_tdata = 256'h0;
            ref_item_last = 1'b1;
        end
        ref_tlast = ref_tvalid === 1'b1 ? ref_item_last ^ (ref_index == ref_fault) : !ref_item_last;
        if (cur_index >= 0 && cur_index < cur_total) begin
            cur_tdata = cur_rows[cur_index][127:0];
            cur_item_last = cur_rows[cur_index][128];
        end else begin
            cur_tdata = 128'h0;
            cur_item_last = 1'b1;
        end
        cur_tlast = cur_tvalid === 1'b1 ? cur_item_last ^ (cur_index == cur_fault) : !cur_item_last;
        if (col_index >= 0 && col_index < block_total) begin
            col_data = col_words[col_index][63:0];
        end else begin
            col_data = 64'h0;
        end
    end

    // result sink
    int core_cycle = 0;
    int res_next = 0;
    int res_restart = 0;
    int res_limit = 0;
    int res_stall_percent = 0;
    logic monitors_armed = 1'b0;
    logic [31:0] sink_random = 32'h1;
    int sink_hold = 0;
    int handshake_cycle [MAX_BLOCKS];
    int barrier_cycles = 0;
    int idle_cycles = 0;
    int cycle_budget = 2000000;
    logic previous_waiting = 1'b0;
    logic [63:0] previous_data = 64'h0;

    // In a swept frame the sink takes a result only after it has waited SWEEP_HOLD cycles plus its index in the frame.
    // Two results a step add four cycles to each step's wait, so step ends fall on every slot phase in turn.
    localparam int SWEEP_HOLD = 150;
    logic frame_swept [MAX_FRAMES];
    int sweep_wait = 0;

    initial foreach (frame_swept[i]) frame_swept[i] = 1'b0;

    // Result bit 39 is 0 on every result taken up to the clk_core edge that took the first wrong tlast since the core
    // reset. At most two results taken after that edge may still carry 0, and from the first result with 1 on, every
    // result carries 1. Edges are compared by core_cycle, which changes by a nonblocking assignment, so that every
    // block reads the same count at an edge.
    int framing_cycle = -1;
    realtime framing_time = 0.0;
    int framing_taken = 0;
    logic framing_offered = 1'b0;
    logic framing_valid = 1'b0;
    logic framing_pushed = 1'b0;
    int framing_after = 0;
    int framing_first_set = -1;

    function automatic void note_framing_edge();
        if (framing_cycle < 0) begin
            framing_cycle = core_cycle;
            framing_time = $realtime;
            framing_taken = res_next;
            framing_offered = res_valid === 1'b1 && res_ready !== 1'b1;
            framing_valid = res_valid === 1'b1;
        end
    endfunction

    function automatic void check_framing_bit(input int index, input logic framing);
        if (framing_cycle < 0 || core_cycle <= framing_cycle) begin
            if (framing !== 1'b0) fail($sformatf("framing 1 on result %0d, with no wrong tlast taken before it since the core reset", index));
            return;
        end

        // A result that entered the empty buffer on that edge was stored while both flags were still clear. res_valid
        // rising after the edge shows that entry, and the sink may take the result on the next edge.
        if (!framing_valid && index == framing_taken && (framing_pushed || core_cycle == framing_cycle + 1) && framing !== 1'b0) begin
            fail($sformatf("framing 1 on result %0d, which entered the empty buffer on the edge that took the wrong tlast at %0t", index, framing_time));
        end
        framing_after++;
        if (framing === 1'b1) begin
            if (framing_first_set < 0) begin
                framing_first_set = index;
                $display("framing: bit 39 is 0 on %0d results taken after the wrong tlast at %0t, and 1 from result %0d on", framing_after - 1,
                         framing_time, index);
            end
        end else if (framing_first_set >= 0) begin
            fail($sformatf("framing 0 on result %0d, after result %0d carried 1", index, framing_first_set));
        end else if (framing_after > 2) begin
            fail($sformatf("framing 0 on result %0d, which is number %0d after the wrong tlast at %0t", index, framing_after, framing_time));
        end
    endfunction

    always @(negedge rst_core_n) begin
        framing_cycle = -1;
        framing_after = 0;
        framing_first_set = -1;
    end

    always @(posedge clk_core) begin
        logic [31:0] draw;
        logic ready_next;
        int taken;
        int waited;

        core_cycle <= core_cycle + 1;
        draw = sink_random ^ (sink_random << 13);
        draw = draw ^ (draw >> 17);
        draw = draw ^ (draw << 5);
        sink_random <= draw;
        taken = res_next;

        if (rst_core_n !== 1'b1) begin
            res_next <= res_restart;
            taken = res_restart;
            sink_hold <= 0;
        end else if (res_valid === 1'b1 && res_ready === 1'b1 && monitors_armed) begin
            if (res_next >= col_end) begin
                fail($sformatf("a result past the run's last frame: %s", describe_result(res_data)));
            end
            if (col_index <= res_next || cur_index < 16 * (res_next + 1)) begin
                fail($sformatf("result %0d came before its co-located pair or its last current row (%s)", res_next, progress()));
            end
            if ({res_data[63:40], res_data[38:0]} !== {res_words[res_next][63:40], res_words[res_next][38:0]}) begin
                string broken;
                broken = result_rule_broken(res_next, res_data);
                $display("result %0d of frame %0d (block %0d, %0d) does not match at %0t", res_next - frame_block_first[block_frame[res_next]],
                         block_frame[res_next], block_column[res_next], block_row[res_next], $realtime);
                $display("  expected %s", describe_result(res_words[res_next][63:0]));
                $display("  received %s", describe_result(res_data));
                if (broken != "") $display("  the received word breaks a rule: %s", broken);
                fail($sformatf("result mismatch at result %0d", res_next));
            end
            check_framing_bit(res_next, res_data[39]);
            handshake_cycle[res_next] <= core_cycle;
            res_next <= res_next + 1;
            taken = res_next + 1;
        end

        waited = (rst_core_n === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1) ? sweep_wait + 1 : 0;
        sweep_wait <= waited;

        // back-pressure: random stalls, long holds, swept holds, and the limit that a configuration change sets
        if (sink_hold > 0) begin
            sink_hold <= sink_hold - 1;
        end else if (res_stall_percent > 0 && draw[31:23] < 9'd2) begin
            sink_hold <= 20 + int'(draw[7:0]);
        end
        ready_next = sink_hold == 0 && (res_stall_percent == 0 || int'(draw[20:8] % 13'd100) >= res_stall_percent);
        if (taken < block_total && frame_swept[block_frame[taken]]
            && waited < SWEEP_HOLD + taken - frame_block_first[block_frame[taken]]) begin
            ready_next = 1'b0;
        end
        if (rst_core_n === 1'b1 && taken >= res_limit) begin
            ready_next = 1'b0;
            if (res_valid === 1'b1) barrier_cycles <= barrier_cycles + 1;
        end

        // during a core reset the sink stays ready, so that any result the engine offers is seen
        if (rst_core_n !== 1'b1) begin
            ready_next = monitors_armed;
        end
        res_ready <= ready_next;
    end

    // The framing flags that the engine must hold, ref_framing first, with the times that bound what STATUS may
    // show. STATUS follows the engine within STATUS_LAG_CYCLES, read as zero after a fabric reset until the next
    // status transfer, and keeps a flag that a core reset cleared until the engine's first transfer after it.
    logic [1:0] flag_expected = 2'b00;
    logic [1:0] flag_stale = 2'b00;
    realtime flag_set_time [2] = '{0.0, 0.0};
    realtime core_exit_time = 0.0;
    realtime fabric_release_time = 0.0;

    function automatic realtime status_deadline(input realtime since);
        return since + (STATUS_LAG_CYCLES + 1) * FABRIC_PERIOD_NS;
    endfunction

    always @(negedge rst_core_n) begin
        flag_stale = flag_expected | (flag_stale & {2{$realtime <= status_deadline(core_exit_time)}});
        flag_expected = 2'b00;
    end

    // the engine leaves reset at the third or fourth clk_core edge after the rise
    always @(posedge rst_core_n) core_exit_time = $realtime + 4.0 * core_period_ns;

    always @(posedge ahb_hresetn) fabric_release_time = $realtime;

    function automatic void note_framing_error(input int flag);
        if (!flag_expected[flag]) begin
            flag_expected[flag] = 1'b1;
            flag_set_time[flag] = $realtime;
        end
    endfunction

    // every STATUS read, against the flags and the bits that must read zero
    function automatic void check_status(input logic [31:0] status, input realtime sampled);
        if ($isunknown(status[15:3]) || (status & STATUS_UNLISTED) != 32'h0) begin
            fail($sformatf("STATUS reads %08h at %0t, with bits 15 to 5 not zero or a framing flag unknown", status, sampled));
        end
        for (int flag = 0; flag < 2; flag++) begin
            string name;
            name = flag == 0 ? "ref_framing" : "cur_framing";
            if (status[3 + flag] !== flag_expected[flag]) begin
                if (flag_expected[flag]) begin
                    if (sampled > status_deadline(flag_set_time[flag]) && sampled > status_deadline(fabric_release_time)) begin
                        fail($sformatf("STATUS.%s reads 0 at %0t, %0d clk_fabric cycles after the flag was raised at %0t", name, sampled,
                                       int'((sampled - flag_set_time[flag]) / FABRIC_PERIOD_NS), flag_set_time[flag]));
                    end
                end else if (!flag_stale[flag] || (rst_core_n === 1'b1 && sampled > status_deadline(core_exit_time))) begin
                    fail($sformatf("STATUS.%s reads 1 at %0t with no framing error since the engine's reset", name, sampled));
                end
            end
        end
    endfunction

    // port monitors
    int edges_low = 0;
    int edges_high = 1000;

    // a result push into the empty buffer on an edge that also took a stream item, ref_tlast's stream as 0
    logic push_search = 1'b0;
    int push_stream = -1;
    int push_item = -1;
    logic push_valid_before = 1'b0;
    int push_ref_before = -1;
    int push_cur_before = -1;

    always @(posedge clk_core) begin
        logic handshake;
        logic in_reset_window;
        logic rst_now;

        rst_now = rst_core_n;
        if (rst_now !== 1'b1) begin
            edges_low = edges_low + 1;
            edges_high = 0;
        end else begin
            if (edges_high < 1000) edges_high = edges_high + 1;
            if (edges_high > 3) edges_low = 0;
        end

        // Ready may fall at the first edge after rst_core_n falls, so the window opens at the second.
        // The engine leaves reset at the third edge after the rise at the earliest, so no handshake completes up to that edge.
        in_reset_window = (rst_now !== 1'b1 && edges_low >= 2) || (rst_now === 1'b1 && edges_high <= 3 && edges_low > 0);

        if (monitors_armed) begin
            if ($isunknown({ref_tready, cur_tready, col_ready, res_valid})) begin
                fail($sformatf("a ready or valid output is unknown at %0t: ref_tready %b cur_tready %b col_ready %b res_valid %b",
                               $realtime, ref_tready, cur_tready, col_ready, res_valid));
            end
            if (res_valid === 1'b1 && $isunknown(res_data)) fail($sformatf("res_data is unknown while res_valid is high at %0t", $realtime));

            handshake = 1'b0;
            if (ref_tvalid && ref_tready) handshake = 1'b1;
            if (cur_tvalid && cur_tready) handshake = 1'b1;
            if (col_valid && col_ready) handshake = 1'b1;
            if (res_valid && res_ready) handshake = 1'b1;
            if (in_reset_window && handshake) begin
                fail($sformatf("a handshake completed while the core is in reset at %0t (ref %b%b cur %b%b col %b%b res %b%b)", $realtime,
                               ref_tvalid, ref_tready, cur_tvalid, cur_tready, col_valid, col_ready, res_valid, res_ready));
            end

            if (rst_now === 1'b1 && !in_reset_window) begin
                if (ref_tvalid && ref_tready && ref_index < ref_end) check_frame_order("reference beat", frame_of_beat(ref_index));
                if (cur_tvalid && cur_tready && cur_index < cur_end) check_frame_order("current row", block_frame[cur_index / 16]);
                if (col_valid && col_ready && col_index < col_end) check_frame_order("co-located pair", block_frame[col_index]);
                if (ref_tvalid && ref_tready && ref_index >= ref_end) fail("the engine took a reference beat past the run's last frame");
                if (cur_tvalid && cur_tready && cur_index >= cur_end) fail("the engine took a current row past the run's last frame");
                if (col_valid && col_ready && col_index >= col_end) fail("the engine took a co-located pair past the run's last frame");

                // framing errors, stored all the same
                if (ref_tvalid && ref_tready && ref_tlast !== ref_item_last) begin
                    note_framing_edge();
                    note_framing_error(0);
                    ref_fault_taken = 1'b1;
                end
                if (cur_tvalid && cur_tready && cur_tlast !== cur_item_last) begin
                    note_framing_edge();
                    note_framing_error(1);
                    cur_fault_taken = 1'b1;
                end

                // res_valid rises after an edge that pushed into the empty buffer
                if (core_cycle == framing_cycle + 1) framing_pushed = !framing_valid && res_valid === 1'b1;
                if (push_search && push_item < 0 && !push_valid_before && res_valid === 1'b1) begin
                    if (push_cur_before >= 0) begin
                        push_stream = 1;
                        push_item = push_cur_before;
                    end else if (push_ref_before >= 0) begin
                        push_stream = 0;
                        push_item = push_ref_before;
                    end
                end

                // res_valid and res_data hold until taken
                if (previous_waiting && res_valid !== 1'b1) fail($sformatf("res_valid fell before the result was taken at %0t", $realtime));
                if (previous_waiting && res_data !== previous_data) fail($sformatf("res_data changed while res_valid was high at %0t", $realtime));
            end
            previous_waiting <= rst_now === 1'b1 && res_valid === 1'b1 && res_ready !== 1'b1;
            previous_data <= res_data;
            push_valid_before = rst_now === 1'b1 && res_valid === 1'b1;
            push_ref_before = ref_tvalid === 1'b1 && ref_tready === 1'b1 ? ref_index : -1;
            push_cur_before = cur_tvalid === 1'b1 && cur_tready === 1'b1 ? cur_index : -1;
        end

        // watchdog
        if (handshake_any()) begin
            idle_cycles <= 0;
        end else begin
            idle_cycles <= idle_cycles + 1;
        end
        if (monitors_armed && idle_cycles > STALL_CYCLES) begin
            fail($sformatf("watchdog: no stream handshake for %0d clk_core cycles; %s", STALL_CYCLES, progress()));
        end
        if (core_cycle > cycle_budget) fail($sformatf("watchdog: the run passed its budget of %0d clk_core cycles; %s", cycle_budget, progress()));
    end

    function automatic int frame_of_beat(input int index);
        for (int frame = frame_count - 1; frame > 0; frame--) begin
            if (index >= frame_ref_first[frame]) return frame;
        end
        return 0;
    endfunction

    // A frame ends only when its last results are in the two-entry result buffer, and a port takes nothing of the next frame before that.
    int first_ordered_frame = 1;

    function automatic void check_frame_order(input string item, input int frame);
        if (frame >= first_ordered_frame && res_next < frame_block_first[frame] - 2) begin
            fail($sformatf("a %s of frame %0d was taken with %0d results of frame %0d still to come", item, frame,
                           frame_block_first[frame] - res_next, frame - 1));
        end
    endfunction

    function automatic logic handshake_any();
        return (ref_tvalid === 1'b1 && ref_tready === 1'b1) || (cur_tvalid === 1'b1 && cur_tready === 1'b1)
            || (col_valid === 1'b1 && col_ready === 1'b1) || (res_valid === 1'b1 && res_ready === 1'b1);
    endfunction

    function automatic string progress();
        return $sformatf("reference beats %0d of %0d, current rows %0d of %0d, co-located %0d of %0d, results %0d of %0d",
                         ref_index, ref_total, cur_index, cur_total, col_index, block_total, res_next, block_total);
    endfunction

    // AHB-Lite master: a list of transfers run back to back, address phase then data phase
    logic transfer_write [MAX_TRANSFERS];
    logic [11:0] transfer_address [MAX_TRANSFERS];
    logic [31:0] transfer_data [MAX_TRANSFERS];
    logic [2:0] transfer_size [MAX_TRANSFERS];
    logic [31:0] transfer_read [MAX_TRANSFERS];
    realtime transfer_time [MAX_TRANSFERS];
    int transfer_count = 0;
    logic release_fabric_reset = 1'b0;
    logic late_write_data = 1'b0;
    logic [31:0] shadow [7];

    task automatic bus_clear();
        transfer_count = 0;
    endtask

    task automatic bus_add(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
        if (transfer_count >= MAX_TRANSFERS) fail("too many bus transfers in one list");
        transfer_write[transfer_count] = write;
        transfer_address[transfer_count] = address;
        transfer_data[transfer_count] = data;
        transfer_size[transfer_count] = size;
        transfer_read[transfer_count] = 32'h0;
        transfer_count++;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        bus_add(1'b1, address, data, 3'b010);
    endtask

    task automatic bus_read(input logic [11:0] address);
        bus_add(1'b0, address, 32'h0, 3'b010);
    endtask

    // Bus signals change a little after the edge and are sampled on it, so the design never sees them move on its own edge.
    // When release_fabric_reset is set, ahb_hresetn rises with the first address phase.
    task automatic bus_go();
        int wait_states;
        wait_states = 0;
        @(posedge clk_fabric);
        for (int i = 0; i <= transfer_count; i++) begin
            #(DRIVE_DELAY_NS);
            if (i < transfer_count) begin
                ahb_hsel = 1'b1;
                ahb_htrans = 2'b10;
                ahb_haddr = transfer_address[i];
                ahb_hwrite = transfer_write[i];
                ahb_hsize = transfer_size[i];
            end else begin
                ahb_hsel = 1'b0;
                ahb_htrans = 2'b00;
                ahb_hwrite = 1'b0;
            end
            if (i == 0 && release_fabric_reset) begin
                ahb_hresetn = 1'b1;
                release_fabric_reset = 1'b0;
            end
            if (i > 0 && transfer_write[i - 1]) begin
                if (late_write_data) begin
                    ahb_hwdata = ~transfer_data[i - 1];
                    #(0.6 * FABRIC_PERIOD_NS);
                end
                ahb_hwdata = transfer_data[i - 1];
            end

            @(posedge clk_fabric);
            while (ahb_hready !== 1'b1) begin
                wait_states++;
                @(posedge clk_fabric);
            end
            if (i > 0) begin
                if (ahb_hresp !== 1'b0) fail($sformatf("ERROR response to the transfer at %03h", transfer_address[i - 1]));
                if (!transfer_write[i - 1]) begin
                    transfer_read[i - 1] = ahb_hrdata;
                    transfer_time[i - 1] = $realtime;
                    if (transfer_address[i - 1] == ADDRESS_STATUS) check_status(ahb_hrdata, $realtime);
                end
                if (transfer_write[i - 1]) begin
                    int slot;
                    slot = int'(transfer_address[i - 1]) / 4;
                    if (transfer_address[i - 1] < ADDRESS_STATUS) shadow[slot] = clamped(transfer_address[i - 1], transfer_data[i - 1]);
                end
            end
        end
        if (wait_states > 0) fail($sformatf("the register file inserted %0d wait states", wait_states));
    endtask

    task automatic bus_read_one(input logic [11:0] address, output logic [31:0] value);
        bus_clear();
        bus_read(address);
        bus_go();
        value = transfer_read[0];
    endtask

    function automatic void expect_register(input logic [11:0] address, input logic [31:0] value, input logic [31:0] expected, input string when);
        if ($isunknown(value & field_mask(address)) || (value & field_mask(address)) !== (expected & field_mask(address))) begin
            fail($sformatf("register %03h reads %08h, expected %08h (%s)", address, value, expected & field_mask(address), when));
        end
    endfunction

    task automatic read_back_registers(input string when);
        bus_clear();
        for (int slot = 0; slot < 6; slot++) bus_read(12'(4 * slot));
        bus_go();
        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot], shadow[slot], when);
    endtask

    task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int fabric_cycles, input string what);
        logic [31:0] status;
        int tries;
        tries = 0;
        do begin
            bus_read_one(ADDRESS_STATUS, status);
            tries += 2;
            if (tries > fabric_cycles) fail($sformatf("STATUS reads %08h, still not %s after %0d clk_fabric cycles", status, what, fabric_cycles));
        end while ((status & mask) !== value);
    endtask

    task automatic wait_acknowledged();
        wait_status(STATUS_PENDING, 32'h0, 2000, "acknowledged (pending low)");
    endtask

    // STATUS is read in every clk_fabric cycle, and must show the value within STATUS_LAG_CYCLES of the engine's
    // change at since, then keep it
    task automatic time_status(input logic [31:0] mask, input logic [31:0] value, input realtime since, input string what);
        int first;
        int cycles;
        bus_clear();
        for (int i = 0; i < 2 * STATUS_LAG_CYCLES; i++) bus_read(ADDRESS_STATUS);
        bus_go();
        first = transfer_count;
        while (first > 0 && (transfer_read[first - 1] & mask) === value) first--;
        if (first == transfer_count) fail($sformatf("STATUS reads %08h, still not %s", transfer_read[first - 1], what));

        // a read returns what STATUS held in the cycle before its sampling edge
        cycles = int'($ceil((transfer_time[first] - since) / FABRIC_PERIOD_NS)) - 1;
        if (first == 0) begin
            $display("STATUS shows %s by %0d clk_fabric cycles after %0t", what, cycles, since);
        end else begin
            $display("STATUS shows %s %0d clk_fabric cycles after %0t", what, cycles, since);
        end
        if (cycles > STATUS_LAG_CYCLES) fail($sformatf("STATUS took %0d clk_fabric cycles to show %s", cycles, what));
    endtask

    task automatic hold_faults();
        fault_held = ref_fault >= 0 || cur_fault >= 0;
        ref_limit_held = ref_limit;
        cur_limit_held = cur_limit;
        if (ref_fault >= 0) ref_limit = min_of(ref_limit, ref_fault);
        if (cur_fault >= 0) cur_limit = min_of(cur_limit, cur_fault);
    endtask

    // The faulty items wait at their sources until frame 0's change is acknowledged and the bus is free, so that
    // STATUS is read in every cycle while the flags rise.
    task automatic release_faults();
        logic [31:0] status;
        logic [31:0] raised;
        realtime taken;
        int quiet;
        if (fault_frame > 0) res_limit = frame_block_first[fault_frame] - 2;
        while ((ref_fault >= 0 && ref_index < ref_fault) || (cur_fault >= 0 && cur_index < cur_fault)) @(posedge clk_core);

        // STATUS has caught up with every item before the faulty ones
        repeat (STATUS_LAG_CYCLES + 1) @(posedge clk_fabric);
        bus_read_one(ADDRESS_STATUS, status);
        if ((status & STATUS_FRAMING) !== 32'h0) fail($sformatf("STATUS reads %08h before the faulty item is taken", status));

        fault_held = 1'b0;
        ref_limit = ref_limit_held;
        cur_limit = cur_limit_held;
        raised = (ref_fault >= 0 ? STATUS_REF_FRAMING : 32'h0) | (cur_fault >= 0 ? STATUS_CUR_FRAMING : 32'h0);
        while ({flag_expected, 3'b000} != raised[4:0]) @(posedge clk_core);
        taken = flag_expected[0] && flag_set_time[0] > flag_set_time[1] ? flag_set_time[0] : flag_set_time[1];
        time_status(STATUS_FRAMING, raised, taken, $sformatf("ref_framing %0d and cur_framing %0d", raised[3], raised[4]));

        // the frame's first items are taken only once the last two results of the frame before are in the buffer
        if (fault_frame > 0) begin
            if (framing_taken != frame_block_first[fault_frame] - 2 || !framing_offered) begin
                fail($sformatf("the wrong tlast was taken with %0d results taken and res_valid %b, not with the last two of frame %0d waiting",
                               framing_taken, framing_offered, fault_frame - 1));
            end
            $display("framing: the last two results of frame %0d waited in the buffer across the wrong tlast at %0t, taken from %0t on",
                     fault_frame - 1, framing_time, $realtime);

            // The sink then holds the frame's first result until every port is quiet, so that the second, a single
            // result too, enters the buffer while the first waits.
            res_limit = frame_block_first[fault_frame];
            quiet = 0;
            while (quiet < 600) begin
                @(posedge clk_core);
                quiet = handshake_any() ? 0 : quiet + 1;
            end
            if (res_next != frame_block_first[fault_frame] || res_valid !== 1'b1) fail($sformatf("frame %0d gives no first result to hold", fault_frame));
            release_frame_end();
        end
    endtask

    // fabric reset, released by the next bus_go
    task automatic assert_fabric_reset(input int cycles);
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        ahb_hresetn = 1'b0;
        repeat (cycles) @(posedge clk_fabric);
        for (int slot = 0; slot < 6; slot++) shadow[slot] = reset_value(12'(4 * slot));
        release_fabric_reset = 1'b1;
    endtask

    // configuration
    function automatic logic [31:0] decoy_value(input logic [11:0] address, input logic [31:0] value);
        case (address)
            ADDRESS_CONTROL: return (value ^ 32'h2) & ~32'h1;
            ADDRESS_FRAME_SIZE: return value + 32'h0001_0001;
            ADDRESS_LAMBDA: return value ^ 32'h0000_00FF;
            ADDRESS_CLUSTER_LIMIT: return clamped(address, value) == 32'd12 ? 32'd5 : 32'd12;
            ADDRESS_STOP_MIN: return value ^ 32'h0002_AAAA;
            default: return value ^ 32'h0000_001F;
        endcase
    endfunction

    // All registers in back-to-back writes, CONTROL last. With decoys every register is first written with another value.
    // A decoy CONTROL keeps enable clear, so an idle engine never starts on a half-written image.
    task automatic add_configuration(input int frame, input logic with_decoys);
        for (int position = 0; position < 6; position++) begin
            if (with_decoys) bus_write(config_address(position), decoy_value(config_address(position), frame_register[frame][position]));
            bus_write(config_address(position), frame_register[frame][position]);
        end
    endtask

    task automatic write_configuration(input int frame, input logic with_decoys);
        bus_clear();
        add_configuration(frame, with_decoys);
        bus_go();
    endtask

    task automatic write_stop(input int frame);
        bus_clear();
        bus_write(ADDRESS_CONTROL, frame_control(frame) & ~32'h1);
        bus_go();
    endtask

    // The sink takes no more than the frame's results less four until the change is acknowledged.
    // That keeps the result buffer full, so the frame cannot end before the next image is in place.
    task automatic hold_frame_end(input int frame);
        res_limit = frame_block_first[frame + 1] - 4;
    endtask

    task automatic release_frame_end();
        res_limit = MAX_BLOCKS + 1;
    endtask

    function automatic logic frame_started(input int frame);
        return ref_index > frame_ref_first[frame] || cur_index > 16 * frame_block_first[frame] || col_index > frame_block_first[frame];
    endfunction

    task automatic wait_frame_started(input int frame);
        while (!frame_started(frame)) @(posedge clk_core);
    endtask

    task automatic wait_results(input int count);
        while (res_next < count) @(posedge clk_core);
    endtask

    // the change for the next frame, or the stop after the last
    task automatic prepare_next_frame(input int frame, input int last, input logic with_decoys);
        hold_frame_end(frame);
        if (frame < last) begin
            write_configuration(frame + 1, with_decoys);
        end else begin
            write_stop(frame);
        end
        wait_acknowledged();
        release_frame_end();
    endtask

    task automatic run_frames(input int first, input int last, input logic write_first);
        if (write_first && first == 0) hold_faults();
        if (write_first) write_configuration(first, 1'b0);
        for (int frame = first; frame <= last; frame++) begin
            wait_frame_started(frame);
            prepare_next_frame(frame, last, 1'b0);
            if (fault_held) release_faults();
            wait_results(frame_block_first[frame + 1]);
            $display("frame %0d: %0d results match at %0t", frame, frame_block_first[frame + 1] - frame_block_first[frame], $realtime);
        end
    endtask

    // After the last frame no port may take anything, and STATUS must settle.
    task automatic settle_run(input int frames_since_reset);
        int quiet_start;
        quiet_start = res_next;
        repeat (400) @(posedge clk_core);
        if (res_next != quiet_start) fail("a result arrived after the last frame");
        wait_status(STATUS_BUSY | STATUS_FRAMES | STATUS_PENDING, {16'(frames_since_reset), 16'h0}, 400,
                    $sformatf("idle with %0d frames", frames_since_reset));
        expect_framing("at the end of the run");
    endtask

    task automatic expect_framing(input string when);
        logic [31:0] status;
        bus_read_one(ADDRESS_STATUS, status);
        if ((status & STATUS_FRAMING) !== {flag_expected, 3'b000}) begin
            fail($sformatf("STATUS reads %08h %s, expected ref_framing %0d and cur_framing %0d", status, when, flag_expected[0], flag_expected[1]));
        end
        $display("STATUS %s: ref_framing %0d, cur_framing %0d", when, status[3], status[4]);
    endtask

    task automatic finish_run(input int frames_since_reset);
        settle_run(frames_since_reset);
        if (ref_fault >= 0 && !ref_fault_taken) fail("the reference beat with the wrong tlast was never taken");
        if (cur_fault >= 0 && !cur_fault_taken) fail("the current row with the wrong tlast was never taken");
        $display("BENCH PASS");
        $finish;
    endtask

    function automatic void set_run_end(input int frames);
        ref_end = frame_ref_first[frames];
        cur_end = 16 * frame_block_first[frames];
        col_end = frame_block_first[frames];
        ref_limit = ref_end + 1;
        cur_limit = cur_end + 1;
        col_limit = col_end + 1;
    endfunction

    function automatic void require(input logic condition, input string reason);
        if (!condition) fail({"case ", case_name, ": ", reason});
    endfunction

    // The current stream stops at a block of the first row pair, so no step can start and the window takes
    // reference beats only while it has free slots. It must stall well before the frame's last group.
    task automatic pause_current_stream(input int block);
        int quiet;
        int waited;
        cur_limit = 16 * block;
        while (cur_index < cur_limit) @(posedge clk_core);
        quiet = 0;
        waited = 0;
        while (quiet < 200) begin
            @(posedge clk_core);
            quiet = (ref_tvalid === 1'b1 && ref_tready === 1'b1) ? 0 : quiet + 1;
            waited++;
            if (ref_index >= frame_ref_first[1]) fail($sformatf("the window took every group of the frame while block %0d was held back", block));
            if (waited > 5000) fail("the reference stream did not stall while the current stream was held");
        end
        $display("current stream held at block %0d: the reference stream stalls at beat %0d of %0d", block, ref_index, frame_ref_first[1]);
        cur_limit = cur_end + 1;
    endtask

    // The co-located stream, held at a block since the frame start, waits there until every stream has been quiet
    // for a while.
    task automatic release_colocated_stream(input int block);
        int quiet;
        while (col_index < block) @(posedge clk_core);
        quiet = 0;
        while (quiet < 400) begin
            @(posedge clk_core);
            quiet = handshake_any() ? 0 : quiet + 1;
        end
        $display("co-located stream held at block %0d: the engine waits with %0d results taken", block, res_next);
        col_limit = col_end + 1;
    endtask

    // No bank is read before the first step, which needs the frame's first three groups, and eight slots are free.
    // The window must therefore take those groups at one beat a cycle while the source offers them.
    task automatic check_first_groups();
        int beats;
        int cycles;
        beats = 3 * rows_of_pair(0, frame_height[0]);
        while (ref_index == frame_ref_first[0]) @(posedge clk_core);
        cycles = 0;
        while (ref_index < frame_ref_first[0] + beats) begin
            @(posedge clk_core);
            cycles++;
        end
        $display("workload: the first %0d reference beats take %0d cycles", beats, cycles);
        if (cycles > beats) fail($sformatf("the first %0d reference beats of the frame took %0d cycles", beats, cycles));
    endtask

    // tests
    task automatic test_workload();
        int first;
        int last;
        real per_block;
        require(frame_cluster_limit(0) == 12 && !frame_register[0][5][1], "the workload needs CLUSTER_LIMIT 12 and early stop off");
        require(row_pairs(frame_height[0]) >= 3, "the workload needs three row pairs");
        for (int index = frame_block_first[0]; index < frame_block_first[1]; index++) begin
            require(res_words[index][37:34] == 4'd12, $sformatf("result %0d does not use all 12 clusters", index));
        end
        fork
            run_frames(0, frame_count - 1, 1'b1);
            check_first_groups();
        join
        if (barrier_cycles != 0) fail("the sink held a result in the workload run");

        // the first two and the last two steps hold one block each
        first = frame_block_first[0] + 1;
        last = frame_block_first[1] - 3;
        per_block = real'(handshake_cycle[last] - handshake_cycle[first]) / real'(last - first);
        $display("workload: %0d clk_core cycles between results %0d and %0d", handshake_cycle[last] - handshake_cycle[first], first, last);
        $display("FIGURE cycles_per_block %0.2f", per_block);
        if (per_block > 144.0) fail($sformatf("%0.2f clk_core cycles a block, over the 144 budget", per_block));
        finish_run(frame_count);
    endtask

    // step of a block in its frame's processing order
    function automatic int step_of(input int index);
        int frame;
        frame = block_frame[index];
        return (block_row[index] / 2) * frame_width[frame] + block_column[index] + 2 * (block_row[index] % 2);
    endfunction

    function automatic int result_of_block(input int frame, input int row, input int column);
        for (int index = frame_block_first[frame]; index < frame_block_first[frame + 1]; index++) begin
            if (block_row[index] == row && block_column[index] == column) return index;
        end
        fail($sformatf("frame %0d has no block (%0d, %0d)", frame, row, column));
        return 0;
    endfunction

    // Every block at the 12-cluster limit over the full width. Each step's results leave together, so the sink's
    // handshakes time the steps, and a row pair's period runs from one pair's first result to the next one's.
    task automatic test_full_width();
        int first;
        int last;
        int width;
        int pairs;
        int full_pairs;
        int start_cycle;
        longint period_sum;
        int period_low;
        int period_high;
        int step_high;
        int change_high;
        int single_first;
        int single_last;
        int previous;
        real per_block;
        real single_per_step;
        require(frame_cluster_limit(0) == 12 && !frame_register[0][5][1], "the full-width run needs CLUSTER_LIMIT 12 and early stop off");
        require(frame_height[0] % 2 == 1 && row_pairs(frame_height[0]) >= 2, "the full-width run needs an odd row count and two row pairs");
        first = frame_block_first[0];
        last = frame_block_first[1] - 1;
        for (int index = first; index <= last; index++) begin
            require(res_words[index][37:34] == 4'd12, $sformatf("result %0d does not use all 12 clusters", index));
        end

        fork
            run_frames(0, frame_count - 1, 1'b1);
            begin
                while (ref_index == frame_ref_first[0]) @(posedge clk_core);
                start_cycle = core_cycle;
            end
        join
        if (barrier_cycles != 0) fail("the sink held a result in the full-width run");

        // row pairs with both rows, each up to the first result of the next pair
        width = frame_width[0];
        pairs = row_pairs(frame_height[0]);
        full_pairs = pairs - 1;
        period_sum = 0;
        period_low = 1 << 30;
        period_high = 0;
        for (int pair = 0; pair < full_pairs; pair++) begin
            int period;
            period = handshake_cycle[result_of_block(0, 2 * pair + 2, 0)] - handshake_cycle[result_of_block(0, 2 * pair, 0)];
            $display("full width: row pair %0d takes %0d cycles", pair, period);
            period_sum += period;
            period_low = min_of(period_low, period);
            period_high = max_of(period_high, period);
        end
        per_block = real'(period_sum) / real'(2 * width * full_pairs);

        // step lengths, from the first result of one step to the first of the next
        step_high = 0;
        change_high = 0;
        previous = first;
        for (int index = first + 1; index <= last; index++) begin
            if (step_of(index) != step_of(previous)) begin
                int length;
                length = handshake_cycle[index] - handshake_cycle[previous];
                if (block_row[index] % 2 == 0 && block_column[index] == 0) begin
                    change_high = max_of(change_high, length);
                end else begin
                    step_high = max_of(step_high, length);
                end
                previous = index;
            end
        end

        // the last row pair holds only its upper row, and from its third step on only one block a step
        single_first = result_of_block(0, 2 * full_pairs, 1);
        single_last = result_of_block(0, 2 * full_pairs, width - 1);
        single_per_step = real'(handshake_cycle[single_last] - handshake_cycle[single_first]) / real'(width - 2);

        $display("full width: %0d x %0d blocks in %0d clk_core cycles from the first reference beat to the last result, the first result after %0d",
                 width, frame_height[0], handshake_cycle[last] - start_cycle, handshake_cycle[first] - start_cycle);
        $display("full width: %0d row pairs of two rows, %0d to %0d cycles each, %0d in all", full_pairs, period_low, period_high, period_sum);
        $display("full width: longest step %0d cycles, longest first step of a row pair %0d cycles", step_high, change_high);
        $display("full width: %0.2f cycles a step in the single-row pair", single_per_step);
        $display("FIGURE cycles_per_block %0.2f", per_block);
        if (per_block > 144.0) fail($sformatf("%0.2f clk_core cycles a block over full row pairs, over the 144 budget", per_block));
        if (period_high > 288 * width) fail($sformatf("a row pair took %0d cycles, over the %0d of its blocks at 144", period_high, 288 * width));
        finish_run(frame_count);
    endtask

    task automatic test_small();
        logic [31:0] sizes [5];
        logic [31:0] limits [6];
        sizes = '{32'h0000_0000, 32'h0001_0003, 32'h0001_0006, 32'h0005_0001, 32'h0003_0004};
        limits = '{32'd0, 32'd15, 32'd13, 32'd1, 32'd12, 32'd7};
        require(frame_width[0] == 4 && frame_height[0] == 2, "the first frame must be 4 x 2 blocks");

        // clamps, each read in the data phase after its write
        bus_clear();
        foreach (sizes[i]) begin
            bus_write(ADDRESS_FRAME_SIZE, sizes[i]);
            bus_read(ADDRESS_FRAME_SIZE);
        end
        foreach (limits[i]) begin
            bus_write(ADDRESS_CLUSTER_LIMIT, limits[i]);
            bus_read(ADDRESS_CLUSTER_LIMIT);
        end
        bus_go();
        foreach (sizes[i]) begin
            expect_register(ADDRESS_FRAME_SIZE, transfer_read[2 * i + 1], clamped(ADDRESS_FRAME_SIZE, sizes[i]), $sformatf("write of %08h", sizes[i]));
        end
        foreach (limits[i]) begin
            expect_register(ADDRESS_CLUSTER_LIMIT, transfer_read[10 + 2 * i + 1], clamped(ADDRESS_CLUSTER_LIMIT, limits[i]),
                            $sformatf("write of %0d", limits[i]));
        end
        read_back_registers("after the clamp writes");
        wait_acknowledged();

        run_frames(0, frame_count - 1, 1'b1);
        finish_run(frame_count);
    endtask

    task automatic test_core_reset();
        int blocks;
        int quiet;
        int complete;
        require(frame_count >= 2, "the reset case needs two frames");
        blocks = frame_block_first[1] - frame_block_first[0];

        // Every input stops at half of frame 0 and the sink after four results, so each port is inside the frame at the
        // reset, and results that carry the framing state wait in the buffer.
        ref_limit = frame_ref_first[0] + (frame_ref_first[1] - frame_ref_first[0]) / 2;
        cur_limit = 16 * (frame_block_first[0] + blocks / 2);
        col_limit = frame_block_first[0] + blocks / 2;
        write_configuration(0, 1'b0);
        wait_frame_started(0);
        prepare_next_frame(0, frame_count - 1, 1'b0);
        res_limit = frame_block_first[0] + 4;

        quiet = 0;
        while (quiet < 600) begin
            @(posedge clk_core);
            quiet = handshake_any() ? 0 : quiet + 1;
        end
        require(res_next == frame_block_first[0] + 4 && res_valid === 1'b1, "frame 0 does not give five results from half its items");
        wait_status(STATUS_FRAMING, {flag_expected, 3'b000}, 2 * STATUS_LAG_CYCLES, "showing the framing errors of frame 0");
        $display("STATUS before the core reset: ref_framing %0d, cur_framing %0d", flag_expected[0], flag_expected[1]);

        // release the inputs, then reset between edges while their beats are in flight and a result waits
        set_run_end(frame_count);
        repeat (3) @(posedge clk_core);
        if (!(ref_index > frame_ref_first[0] && ref_index < frame_ref_first[1] && cur_index > 16 * frame_block_first[0]
              && cur_index < 16 * frame_block_first[1] && col_index > frame_block_first[0] && col_index < frame_block_first[1])) begin
            fail($sformatf("the core reset would not fall inside frame 0 on every stream: %s", progress()));
        end
        $display("core reset at %0t: %s, res_valid %b", $realtime, progress(), res_valid);
        first_ordered_frame = 2;
        ref_restart = frame_ref_first[1];
        cur_restart = 16 * frame_block_first[1];
        col_restart = frame_block_first[1];
        res_restart = frame_block_first[1];
        #(core_period_ns * 0.37);
        rst_core_n = 1'b0;

        read_back_registers("during the core reset");
        repeat (8) @(posedge clk_core);
        release_frame_end();
        #(core_period_ns * 0.55);
        rst_core_n = 1'b1;
        read_back_registers("after the core reset");
        time_status(STATUS_FRAMING, 32'h0, core_exit_time, "both framing flags clear");

        complete = frame_partial[frame_count - 1] ? frame_count - 1 : frame_count;
        run_frames(1, complete - 1, 1'b0);
        settle_run(complete - 1);
        core_reset_sweep(complete - 1);
        settle_run(1);
        fault_on_push(complete - 1);
        if (complete < frame_count) begin
            settle_run(1);
            abandon_partial_frame(complete);
            finish_run(0);
        end else begin
            finish_run(1);
        end
    endtask

    // The frame runs twice from a core reset with the same inputs, and so with the same timing. The first run finds a
    // result push into the empty buffer on an edge that also takes a stream item, and the second drives the wrong tlast
    // on that item, so that the push and the wrong tlast fall on one edge.
    task automatic fault_on_push(input int frame);
        for (int pass = 0; pass < 2; pass++) begin
            ref_restart = frame_ref_first[frame];
            cur_restart = 16 * frame_block_first[frame];
            col_restart = frame_block_first[frame];
            res_restart = frame_block_first[frame];
            set_run_end(frame + 1);
            @(posedge clk_core);
            #(core_period_ns * 0.37);
            rst_core_n = 1'b0;
            write_configuration(frame, 1'b0);
            repeat (8) @(posedge clk_core);
            #(core_period_ns * 0.55);
            rst_core_n = 1'b1;
            if (pass == 0) begin
                push_search = 1'b1;
            end else if (push_stream == 0) begin
                ref_fault = push_item;
            end else begin
                cur_fault = push_item;
            end
            wait_frame_started(frame);
            prepare_next_frame(frame, frame, 1'b0);
            wait_results(frame_block_first[frame + 1]);
            push_search = 1'b0;
            if (push_item < 0) fail($sformatf("no result of frame %0d was pushed into the empty buffer on an edge that took a stream item", frame));
        end
        if (framing_cycle < 0 || !framing_pushed) begin
            fail($sformatf("the wrong tlast on %s %0d was not taken on the edge of a result push", push_stream == 0 ? "reference beat" : "current row",
                           push_item));
        end
        $display("framing: the wrong tlast on %s %0d was taken on the edge of a result push at %0t", push_stream == 0 ? "reference beat" : "current row",
                 push_item, framing_time);
    endtask

    // The current store counts the frame's blocks down from W * H. A frame of more than 16,383 blocks starts, its
    // listed results must arrive, and a core reset abandons it. A step's results leave only when the next step has its
    // co-located pairs, so the last listed step gives none. Enable is cleared before the reset, so that the image that
    // the engine asks for after it does not start the frame again.
    task automatic abandon_partial_frame(input int frame);
        int expected;
        expected = frame_block_first[frame + 1] - 1;
        while (step_of(expected - 1) == step_of(frame_block_first[frame + 1] - 1)) expected--;
        set_run_end(frame + 1);
        ref_limit = ref_end;
        cur_limit = cur_end;
        col_limit = col_end;
        ref_restart = ref_end;
        cur_restart = cur_end;
        col_restart = col_end;
        res_restart = col_end;
        write_configuration(frame, 1'b0);
        wait_results(expected);
        $display("partial frame: the first %0d results of a %0d x %0d frame match at %0t", expected - frame_block_first[frame],
                 frame_width[frame], frame_height[frame], $realtime);

        write_stop(frame);
        wait_acknowledged();
        @(posedge clk_core);
        #(core_period_ns * 0.37);
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        #(core_period_ns * 0.55);
        rst_core_n = 1'b1;
    endtask

    // A pass of the SAD array left over from before a core reset would count as a cluster of the first block. Each reset
    // comes just after the exact matches of the frame's early blocks, and the frame restarts on a first block that nothing
    // matches. The resets last 8 to 23 cycles and start 0 to 17 cycles after the fourth result, so a leftover pass would
    // land on every cycle around the first step's start and carry the tag of either block.
    task automatic core_reset_sweep(input int frame);
        ref_restart = frame_ref_first[frame];
        cur_restart = 16 * frame_block_first[frame];
        col_restart = frame_block_first[frame];
        res_restart = frame_block_first[frame];
        set_run_end(frame + 1);
        for (int round = 0; round < 36; round++) begin
            if (round > 0) begin
                wait_results(frame_block_first[frame] + 4);
                repeat (round % 18) @(posedge clk_core);
            end
            @(posedge clk_core);
            #(core_period_ns * 0.37);
            rst_core_n = 1'b0;

            // the engine stopped after the last frame, so the first reset also sets enable again
            if (round == 0) write_configuration(frame, 1'b0);
            repeat (8 + round % 16) @(posedge clk_core);
            #(core_period_ns * 0.55);
            rst_core_n = 1'b1;
        end
        wait_frame_started(frame);
        prepare_next_frame(frame, frame, 1'b0);
        wait_results(frame_block_first[frame + 1]);
        $display("core reset sweep: 36 resets into frame %0d, whose results then match", frame);
    endtask

    task automatic core_reset_pulse();
        @(posedge clk_core);
        #(core_period_ns * 0.37);
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
    endtask

    // The engine leaves a core reset and takes the image in flight while a one-cycle fabric reset lands lead ns
    // after rst_core_n rises. Whichever image the engine ends up with stays until the next write: the one from
    // before the reset, on which frames 0 and 1 run back to back, or the reset values, on which it waits.
    task automatic fabric_reset_at_core_exit(input real lead);
        realtime sample_edge;
        realtime rise;
        real phase;
        logic started;
        int waited;

        // streams back to frame 0, with nothing offered past frame 1, since the engine goes on into frame 2
        ref_restart = 0;
        cur_restart = 0;
        col_restart = 0;
        res_restart = 0;
        set_run_end(2);
        ref_limit = ref_end;
        cur_limit = cur_end;
        col_limit = col_end;
        release_frame_end();
        core_reset_pulse();

        // rst_core_n rises lead ns before the only clk_fabric edge that samples ahb_hresetn low, clear of clk_core edges
        @(posedge clk_fabric);
        sample_edge = $realtime + 2.0 * FABRIC_PERIOD_NS;
        rise = sample_edge - lead;
        phase = (rise - core_edge_time) - core_period_ns * $floor((rise - core_edge_time) / core_period_ns);
        if (phase < 0.05 || phase > core_period_ns - 0.05) rise = rise + 0.1;
        fork
            begin
                #(rise - $realtime);
                rst_core_n = 1'b1;
            end
            begin
                @(posedge clk_fabric);
                #(DRIVE_DELAY_NS);
                ahb_hresetn = 1'b0;
            end
        join
        for (int slot = 0; slot < 6; slot++) shadow[slot] = reset_value(12'(4 * slot));
        release_fabric_reset = 1'b1;
        read_back_registers($sformatf("after the fabric reset %0.2f ns after the core reset", lead));

        started = 1'b0;
        waited = 0;
        while (!started && waited < 1000) begin
            @(posedge clk_core);
            started = frame_started(0);
            waited++;
        end
        if (started) begin
            wait_results(frame_block_first[1]);
            waited = 0;
            while (!frame_started(1)) begin
                @(posedge clk_core);
                if (++waited > 2000) fail($sformatf("frame 1 did not follow frame 0 on the image from before the fabric reset %0.2f ns after the core reset", lead));
            end
            write_configuration(0, 1'b0);
        end else begin
            wait_status(STATUS_CONFIGURED | STATUS_BUSY, STATUS_CONFIGURED, 400, "configured with the reset values and idle");
            write_configuration(0, 1'b0);
            wait_frame_started(0);
        end
        wait_results(frame_block_first[2]);
        if (started) begin
            $display("fabric reset %0.2f ns after the core reset: frames 0 and 1 ran on the image from before", lead);
        end else begin
            $display("fabric reset %0.2f ns after the core reset: the engine took the reset values and waited for a write", lead);
        end
    endtask

    task automatic test_fabric_reset();
        logic [31:0] status;
        require(frame_count >= 2, "the reset case needs two frames");
        for (int i = 0; i < 6; i++) require(frame_register[1][i] == frame_register[0][i], "frames 0 and 1 must share their configuration");

        // the fabric reset against the engine's exit from a core reset, then a fresh engine for the rest
        write_configuration(0, 1'b0);
        for (int step = 0; step < 8; step++) fabric_reset_at_core_exit(0.6 + 0.4 * step);
        core_reset_pulse();
        #(core_period_ns * 0.55);
        rst_core_n = 1'b1;

        set_run_end(2);
        hold_frame_end(1);
        write_configuration(0, 1'b0);
        wait_frame_started(0);
        wait_results(frame_block_first[0] + (frame_block_first[1] - frame_block_first[0]) / 3);

        // first reset: reads from the first cycle after it, and no write afterwards
        $display("fabric reset at %0t: %s", $realtime, progress());
        assert_fabric_reset(3);
        bus_clear();
        bus_read(ADDRESS_STATUS);
        for (int slot = 0; slot < 6; slot++) bus_read(12'(4 * slot));
        bus_go();
        if (transfer_read[0][0] !== 1'b0) fail("STATUS.pending is set after the fabric reset");
        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot + 1], reset_value(12'(4 * slot)), "after the fabric reset");

        // frame 1 must start on the engine's own image, since the register file now holds enable clear
        wait_frame_started(1);
        wait_results(frame_block_first[1]);
        $display("frame 0: results match across the fabric reset");
        wait_status(STATUS_CONFIGURED | STATUS_BUSY, STATUS_CONFIGURED | STATUS_BUSY, 400, "configured and busy after the fabric reset");

        // second reset: a write in the first cycle after it, which also stops the engine after frame 1
        wait_results(frame_block_first[1] + (frame_block_first[2] - frame_block_first[1]) / 3);
        $display("fabric reset at %0t: %s", $realtime, progress());
        assert_fabric_reset(4);
        bus_clear();
        bus_write(ADDRESS_LAMBDA, 32'h0000_0123);
        bus_read(ADDRESS_LAMBDA);
        bus_read(ADDRESS_CONTROL);
        bus_read(ADDRESS_FRAME_SIZE);
        bus_go();
        expect_register(ADDRESS_LAMBDA, transfer_read[1], 32'h0000_0123, "written in the first cycle after the fabric reset");
        expect_register(ADDRESS_CONTROL, transfer_read[2], reset_value(ADDRESS_CONTROL), "after the fabric reset");
        expect_register(ADDRESS_FRAME_SIZE, transfer_read[3], reset_value(ADDRESS_FRAME_SIZE), "after the fabric reset");
        wait_acknowledged();
        release_frame_end();
        bus_read_one(ADDRESS_LAMBDA, status);
        expect_register(ADDRESS_LAMBDA, status, 32'h0000_0123, "after the acknowledge");

        wait_results(frame_block_first[2]);
        $display("frame 1: results match across the fabric reset");
        finish_run(2);
    endtask

    task automatic test_config();
        require(frame_count >= 2, "the config case needs two frames");
        begin
            logic differ;
            differ = 1'b0;
            for (int frame = 1; frame < frame_count; frame++) begin
                for (int i = 0; i < 5; i++) if (frame_register[frame][i] != frame_register[frame - 1][i]) differ = 1'b1;
            end
            require(differ, "the config case needs frames with different configurations");
        end

        // reset values, read from the first cycle after the fabric reset
        release_fabric_reset = 1'b1;
        bus_clear();
        bus_read(ADDRESS_STATUS);
        for (int slot = 0; slot < 6; slot++) bus_read(12'(4 * slot));
        bus_go();
        if (transfer_read[0][0] !== 1'b0) fail("STATUS.pending is set at reset");
        for (int slot = 0; slot < 6; slot++) expect_register(12'(4 * slot), transfer_read[slot + 1], reset_value(12'(4 * slot)), "at reset");

        // unmapped addresses
        bus_clear();
        bus_write(12'h01C, 32'hFFFF_FFFF);
        bus_write(12'hFFC, 32'hA5A5_A5A5);
        bus_read(12'h01C);
        bus_read(12'hFFC);
        bus_read(12'h020);
        bus_read(ADDRESS_STATUS);
        bus_read(ADDRESS_STATUS);
        bus_go();
        for (int i = 2; i < 5; i++) begin
            if (transfer_read[i] !== 32'h0) fail($sformatf("unmapped address %03h reads %08h", transfer_address[i], transfer_read[i]));
        end
        if (transfer_read[5][0] !== 1'b0 || transfer_read[6][0] !== 1'b0) fail("a write to an unmapped address set STATUS.pending");
        read_back_registers("after writes to unmapped addresses");

        // a read right after a write to the same register, a byte-sized write, and pending
        bus_clear();
        bus_write(ADDRESS_LAMBDA, 32'h0000_1357);
        bus_read(ADDRESS_LAMBDA);
        bus_write(ADDRESS_STOP_MIN, 32'h0002_ABCD);
        bus_read(ADDRESS_STOP_MIN);
        bus_add(1'b1, ADDRESS_LAMBDA, 32'h0000_BEEF, 3'b000);
        bus_read(ADDRESS_STATUS);
        bus_read(ADDRESS_STATUS);
        bus_read(ADDRESS_LAMBDA);
        bus_go();
        expect_register(ADDRESS_LAMBDA, transfer_read[1], 32'h0000_1357, "in the data phase after its write");
        expect_register(ADDRESS_STOP_MIN, transfer_read[3], 32'h0002_ABCD, "in the data phase after its write");
        expect_register(ADDRESS_LAMBDA, transfer_read[7], 32'h0000_BEEF, "after a byte-sized write");
        if (transfer_read[5][0] !== 1'b1 && transfer_read[6][0] !== 1'b1) fail("STATUS.pending did not rise after a write");
        wait_acknowledged();
        read_back_registers("after the acknowledge");

        // frames, each configured during the one before with back-to-back decoy writes
        // From here on the write data is valid only late in the data phase, as a slow master may drive it.
        late_write_data = 1'b1;
        write_configuration(0, 1'b1);
        read_back_registers("after the first configuration");
        wait_frame_started(0);
        wait_status(STATUS_CONFIGURED | STATUS_BUSY, STATUS_CONFIGURED | STATUS_BUSY, 400, "configured and busy");
        for (int frame = 0; frame < frame_count; frame++) begin
            wait_frame_started(frame);
            wait_results(frame_block_first[frame] + (frame_block_first[frame + 1] - frame_block_first[frame]) / 4);
            hold_frame_end(frame);
            bus_clear();
            if (frame < frame_count - 1) begin
                add_configuration(frame + 1, 1'b1);
            end else begin
                bus_write(ADDRESS_CONTROL, frame_control(frame) & ~32'h1);
            end
            bus_read(ADDRESS_STATUS);
            bus_read(ADDRESS_STATUS);
            bus_go();
            if (transfer_read[transfer_count - 2][0] !== 1'b1 && transfer_read[transfer_count - 1][0] !== 1'b1) begin
                fail("STATUS.pending is low right after a configuration write");
            end
            wait_acknowledged();
            release_frame_end();
            read_back_registers($sformatf("after the configuration during frame %0d", frame));
            wait_results(frame_block_first[frame + 1]);
            $display("frame %0d: %0d results match at %0t", frame, frame_block_first[frame + 1] - frame_block_first[frame], $realtime);
            wait_status(STATUS_FRAMES, 32'(frame + 1) << 16, 400, $sformatf("counting %0d frames", frame + 1));
        end
        finish_run(frame_count);
    endtask

    // run
    initial begin : main
        for (int slot = 0; slot < 7; slot++) shadow[slot] = reset_value(12'(4 * slot));
        release_frame_end();

        $timeformat(-9, 3, " ns", 0);
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        case (test_name)
            "core_reset", "fabric_reset": case_name = "reset";
            "stress": case_name = "natural";
            default: case_name = test_name;
        endcase
        void'($value$plusargs("case=%s", case_name));
        void'($value$plusargs("cases=%s", case_root));
        void'($value$plusargs("partial=%s", partial_folder));
        void'($value$plusargs("framing=%s", framing_name));
        void'($value$plusargs("framing_frame=%d", fault_frame));
        $display("run %s on case %s, seed %0d, clk_core %0.3f ns", test_name, case_name, seed, core_period_ns);
        load_case();
        if (test_name == "odd_rows" && frame_count == 1) repeat_first_frame();
        place_faults();
        set_run_end(frame_count);
        cycle_budget = 3000 * block_total + 200000;

        if (test_name == "stress") begin
            ref_gap = 25;
            cur_gap = 35;
            col_gap = 45;
            res_stall_percent = 40;
        end

        // resets: the fabric reset ends on a clk_fabric edge, the core reset between clk_core edges
        repeat (6) @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        if (test_name != "config") ahb_hresetn = 1'b1;
        repeat (20) @(posedge clk_core);
        #(core_period_ns * 0.41);
        rst_core_n = 1'b1;
        repeat (12) @(posedge clk_core);
        monitors_armed = 1'b1;

        case (test_name)
            "workload": test_workload();
            "natural": begin
                require(frame_count >= 2 && frame_register[0][5][1], "natural needs two frames with early stop on");
                run_frames(0, frame_count - 1, 1'b1);
                finish_run(frame_count);
            end
            "stress", "edges", "saturate", "frames": begin
                for (int frame = 0; frame < frame_count; frame++) frame_swept[frame] = case_folders[frame_folder[frame]] == "slots";
                if (case_has_folder("saturate")) begin
                    logic saturating;
                    saturating = 1'b0;
                    for (int frame = 0; frame < frame_count; frame++) begin
                        if (8 * int'(frame_register[frame][1][15:0]) > MAX_COST) saturating = 1'b1;
                    end
                    require(saturating, "no frame has a rate term that saturates at 8 bits");
                end
                run_frames(0, frame_count - 1, 1'b1);
                finish_run(frame_count);
            end
            "wide": begin
                require(groups_of(frame_width[0]) % 8 != 0 && row_pairs(frame_height[0]) >= 3,
                        "wide needs a group count that is not a multiple of 8 over three row pairs");
                fork
                    run_frames(0, frame_count - 1, 1'b1);
                    begin
                        // the co-located ring takes a whole frame of pairs, so that stream is held from the start
                        col_limit = frame_block_first[0] + 30;
                        pause_current_stream(frame_block_first[0] + 6);
                        release_colocated_stream(frame_block_first[0] + 30);
                    end
                join
                finish_run(frame_count);
            end
            "odd_rows": begin
                require(frame_count >= 2 && frame_height[0] % 2 == 1, "odd_rows needs an odd row count followed by another frame");
                run_frames(0, frame_count - 1, 1'b1);
                finish_run(frame_count);
            end
            "full_width": test_full_width();
            "small": test_small();
            "core_reset": test_core_reset();
            "fabric_reset": test_fabric_reset();
            "config": test_config();
            default: fail({"unknown test ", test_name});
        endcase
    end

endmodule
