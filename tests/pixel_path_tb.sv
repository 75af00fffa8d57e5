`timescale 1ns / 1ps

module pixel_path_tb;

    parameter int POSITIONS = 9;

    localparam int STRIP = POSITIONS > 9 ? 20 : 18;
    localparam int FIELDS = 9;
    localparam int WORDS = FIELDS + POSITIONS;
    localparam int MAX_BEATS = 4096;
    localparam int MAX_ROWS = 1024;
    localparam int MAX_COMMANDS = 256;
    localparam int TIMEOUT = 200000;
    localparam int LATENCY = 15;

    logic                    clk = 1'b0;
    logic                    reset = 1'b1;
    logic                    frame_start = 1'b0;
    logic [8:0]              frame_width;
    logic [8:0]              frame_height;
    logic [17:0]             frame_blocks;

    logic                    ref_tvalid;
    logic                    ref_tready;
    logic [255:0]            ref_tdata;
    logic [3:0]              release_count = '0;
    logic                    group_written;

    logic                    cur_tvalid;
    logic                    cur_tready;
    logic [127:0]            cur_tdata;
    logic                    block_release = 1'b0;
    logic                    block_written;

    logic                    cmd_valid = 1'b0;
    logic [12:0]             cmd_x = '0;
    logic [12:0]             cmd_y = '0;
    logic [2:0]              cmd_base = '0;
    logic [2:0]              cmd_block = '0;

    logic                    strip_valid;
    logic [4:0]              strip_offset;
    logic                    strip_lower_bank;
    logic [511:0]            even_row_data;
    logic [511:0]            odd_row_data;
    logic [8*STRIP-1:0]      strip_even;
    logic [8*STRIP-1:0]      strip_odd;
    logic [127:0]            current_for_even;
    logic [127:0]            current_for_odd;
    logic [127:0]            level_for_even;
    logic [127:0]            level_for_odd;
    logic                    sad_valid;
    logic [16*POSITIONS-1:0] position_sad;

    // vectors
    logic [15:0]             sizes [6];
    logic [255:0]            reference_beats [MAX_BEATS];
    logic [127:0]            current_rows [MAX_ROWS];
    logic [15:0]             command_words [MAX_COMMANDS * WORDS];
    int                      beat_count;
    int                      row_count;
    int                      command_count;

    // progress
    int                      cycle = 0;
    int                      beat_index;
    int                      row_index;
    int                      groups_done;
    int                      blocks_done;
    int                      issued = 0;
    int                      checked = 0;
    int                      passed = 0;
    int                      failed = 0;
    int                      issue_cycle [MAX_COMMANDS];
    int                      groups_released;
    int                      blocks_released;
    int                      group_first_beat [64];
    int                      group_count;

    window #(
        .POSITIONS (POSITIONS)
    ) u_window (
        .clk              (clk),
        .reset            (reset),
        .released         (~reset),
        .scan_en          (1'b0),
        .frame_start      (frame_start),
        .frame_width      (frame_width),
        .frame_height     (frame_height),
        .ref_tvalid       (ref_tvalid),
        .ref_tready       (ref_tready),
        .ref_tdata        (ref_tdata),
        .release_count    (release_count),
        .group_written    (group_written),
        .cmd_valid        (cmd_valid),
        .cmd_x            (cmd_x),
        .cmd_y            (cmd_y),
        .cmd_base         (cmd_base),
        .strip_valid      (strip_valid),
        .strip_offset     (strip_offset),
        .strip_lower_bank (strip_lower_bank),
        .even_row_data    (even_row_data),
        .odd_row_data     (odd_row_data)
    );

    align #(
        .POSITIONS (POSITIONS)
    ) u_align_even (
        .clk        (clk),
        .scan_en    (1'b0),
        .valid      (strip_valid),
        .offset     (strip_offset),
        .lower_bank (strip_lower_bank),
        .bank_data  (even_row_data),
        .strip      (strip_even)
    );

    align #(
        .POSITIONS (POSITIONS)
    ) u_align_odd (
        .clk        (clk),
        .scan_en    (1'b0),
        .valid      (strip_valid),
        .offset     (strip_offset),
        .lower_bank (strip_lower_bank),
        .bank_data  (odd_row_data),
        .strip      (strip_odd)
    );

    current_store u_current (
        .clk              (clk),
        .reset            (reset),
        .released         (~reset),
        .scan_en          (1'b0),
        .frame_start      (frame_start),
        .frame_blocks     (frame_blocks),
        .cur_tvalid       (cur_tvalid),
        .cur_tready       (cur_tready),
        .cur_tdata        (cur_tdata),
        .block_release    (block_release),
        .block_written    (block_written),
        .cmd_valid        (cmd_valid),
        .cmd_block        (cmd_block),
        .cmd_y_odd        (cmd_y[0]),
        .current_for_even (current_for_even),
        .current_for_odd  (current_for_odd),
        .level_for_even   (level_for_even),
        .level_for_odd    (level_for_odd)
    );

    sad #(
        .POSITIONS (POSITIONS)
    ) u_sad (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (1'b0),
        .cmd_valid        (cmd_valid),
        .cmd_y_odd        (cmd_y[0]),
        .strip_even       (strip_even),
        .strip_odd        (strip_odd),
        .current_for_even (current_for_even),
        .current_for_odd  (current_for_odd),
        .level_for_even   (level_for_even),
        .level_for_odd    (level_for_odd),
        .sad_valid        (sad_valid),
        .position_sad     (position_sad)
    );

    // 893 ps
    always begin
        #0.446 clk = 1'b1;
        #0.447 clk = 1'b0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial begin
        string folder;
        folder = $sformatf("tests/cases/pixel_P%0d", POSITIONS);
        $readmemh({folder, "/sizes.hex"}, sizes);
        $readmemh({folder, "/reference.hex"}, reference_beats);
        $readmemh({folder, "/current.hex"}, current_rows);
        $readmemh({folder, "/commands.hex"}, command_words);
        frame_width = sizes[0][8:0];
        frame_height = sizes[1][8:0];
        frame_blocks = {2'b00, sizes[2]};
        beat_count = int'(sizes[3]);
        row_count = int'(sizes[4]);
        command_count = int'(sizes[5]);
        if (beat_count > MAX_BEATS || row_count > MAX_ROWS || command_count > MAX_COMMANDS) begin
            $fatal(1, "vectors in %s exceed the bench's arrays", folder);
        end
    end

    // first beat of every group, from the stream format
    initial begin
        int first_row;
        int last_row;
        int beat;
        int group_index;
        #0.01;
        beat = 0;
        group_index = 0;
        for (int row_pair = 0; row_pair < (int'(frame_height) + 1) / 2; row_pair++) begin
            first_row = row_pair == 0 ? 0 : 32 * row_pair - 32;
            last_row = 32 * row_pair + 63 < 16 * int'(frame_height) - 1 ? 32 * row_pair + 63 : 16 * int'(frame_height) - 1;
            for (int group = 0; group < (int'(frame_width) + 1) / 2; group++) begin
                group_first_beat[group_index] = beat;
                group_index++;
                beat += last_row - first_row + 1;
            end
        end
        group_count = group_index;
        if (beat != beat_count) begin
            $fatal(1, "reference vectors hold %0d beats, the frame %0d", beat_count, beat);
        end
    end

    // reference stream, with random gaps
    always @(posedge clk) begin
        int next_index;
        if (reset) begin
            ref_tvalid <= 1'b0;
            ref_tdata <= '0;
            beat_index <= 0;
        end else begin
            next_index = beat_index;
            if (ref_tvalid && ref_tready) begin
                next_index = beat_index + 1;
            end
            beat_index <= next_index;
            if (!ref_tvalid || ref_tready) begin
                if (next_index < beat_count && $urandom_range(3) != 0) begin
                    ref_tvalid <= 1'b1;
                    ref_tdata <= reference_beats[next_index];
                end else begin
                    ref_tvalid <= 1'b0;
                    ref_tdata <= {8{$urandom()}};
                end
            end
        end
    end

    // current-block stream, with random gaps
    always @(posedge clk) begin
        int next_index;
        if (reset) begin
            cur_tvalid <= 1'b0;
            cur_tdata <= '0;
            row_index <= 0;
        end else begin
            next_index = row_index;
            if (cur_tvalid && cur_tready) begin
                next_index = row_index + 1;
            end
            row_index <= next_index;
            if (!cur_tvalid || cur_tready) begin
                if (next_index < row_count && $urandom_range(3) != 0) begin
                    cur_tvalid <= 1'b1;
                    cur_tdata <= current_rows[next_index];
                end else begin
                    cur_tvalid <= 1'b0;
                    cur_tdata <= {4{$urandom()}};
                end
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            groups_done <= 0;
            blocks_done <= 0;
            groups_released <= 0;
            blocks_released <= 0;
        end else begin
            groups_done <= groups_done + int'(group_written);
            blocks_done <= blocks_done + int'(block_written);
            groups_released <= groups_released + int'(release_count);
            blocks_released <= blocks_released + int'(block_release);
        end
    end

    // a group or block may start only in a slot that has been released
    always @(posedge clk) begin
        if (!reset && ref_tvalid && ref_tready) begin
            for (int group = 8; group < group_count; group++) begin
                if (beat_index == group_first_beat[group] && groups_released < group - 7) begin
                    $display("cycle %0d: group %0d started with %0d groups released", cycle, group, groups_released);
                    failed <= failed + 1;
                end
            end
        end
        if (!reset && cur_tvalid && cur_tready && row_index % 16 == 0 && blocks_released < row_index / 16 - 7) begin
            $display("cycle %0d: block %0d started with %0d blocks released", cycle, row_index / 16, blocks_released);
            failed <= failed + 1;
        end
    end

    // stimulus changes just after a clock edge, so every value read here is settled
    task automatic tick();
        @(posedge clk);
        #0.1;
    endtask

    // commands, each after the data that it reads has been written
    initial begin
        int base;
        int last_issue;
        last_issue = -100;
        repeat (4) tick();
        reset = 1'b0;
        tick();
        frame_start = 1'b1;
        tick();
        frame_start = 1'b0;
        for (int command = 0; command < command_count; command++) begin
            base = command * WORDS;
            if (command_words[base + 3] != 16'd0 || command_words[base + 4] != 16'd0) begin
                while (cycle < last_issue + 12) begin
                    tick();
                end
                release_count = command_words[base + 3][3:0];
                tick();
                release_count = '0;
                for (int count = 0; count < int'(command_words[base + 4]); count++) begin
                    block_release = 1'b1;
                    tick();
                end
                block_release = 1'b0;
            end
            while (groups_done < int'(command_words[base + 1]) || blocks_done < int'(command_words[base + 2]) || cycle < last_issue + int'(command_words[base])) begin
                tick();
            end
            cmd_valid = 1'b1;
            cmd_x = command_words[base + 5][12:0];
            cmd_y = command_words[base + 6][12:0];
            cmd_base = command_words[base + 7][2:0];
            cmd_block = command_words[base + 8][2:0];
            last_issue = cycle;
            tick();
            cmd_valid = 1'b0;
            cmd_x = 13'(int'($urandom()));
            cmd_y = 13'(int'($urandom()));
            cmd_base = 3'(int'($urandom()));
            cmd_block = 3'(int'($urandom()));
        end
    end

    always @(posedge clk) begin
        if (!reset && cmd_valid) begin
            issue_cycle[issued] <= cycle;
            issued <= issued + 1;
        end
    end

    // every SAD, exactly LATENCY cycles after its command
    always @(posedge clk) begin
        int base;
        int errors;
        if (!reset && sad_valid) begin
            if (checked >= issued) begin
                $display("cycle %0d: sad_valid without a command", cycle);
                failed <= failed + 1;
            end else begin
                base = checked * WORDS;
                errors = 0;
                if (cycle != issue_cycle[checked] + LATENCY) begin
                    $display("command %0d: SADs %0d cycles after the command", checked, cycle - issue_cycle[checked]);
                    errors++;
                end
                for (int index = 0; index < POSITIONS; index++) begin
                    if (position_sad[16*index +: 16] !== command_words[base + FIELDS + index]) begin
                        $display("command %0d (x %0d, y %0d): position %0d SAD %0d, expected %0d", checked, command_words[base + 5], command_words[base + 6], index, position_sad[16*index +: 16], command_words[base + FIELDS + index]);
                        errors++;
                    end
                end
                if (errors == 0) begin
                    passed <= passed + 1;
                end else begin
                    failed <= failed + 1;
                end
                checked <= checked + 1;
            end
        end else if (!reset && checked < issued && cycle > issue_cycle[checked] + LATENCY) begin
            $display("command %0d: no SADs", checked);
            failed <= failed + 1;
            checked <= checked + 1;
        end
    end

    // end of the frame: every item taken, and both ready outputs low
    initial begin
        while (!(command_count > 0 && checked == command_count) && cycle < TIMEOUT) begin
            tick();
        end

        // every slot released, as the last blocks finish, so that only the frame's end holds ready low
        release_count = 4'(group_count - groups_released);
        tick();
        release_count = '0;
        while (blocks_released < row_count / 16) begin
            block_release = 1'b1;
            tick();
        end
        block_release = 1'b0;
        while ((beat_index < beat_count || row_index < row_count) && cycle < TIMEOUT) begin
            tick();
        end
        repeat (20) tick();
        if (cycle >= TIMEOUT) begin
            $display("timeout: %0d of %0d commands checked, %0d of %0d beats, %0d of %0d rows", checked, command_count, beat_index, beat_count, row_index, row_count);
            failed = failed + 1;
        end
        if (beat_index != beat_count || ref_tready !== 1'b0) begin
            $display("reference stream: %0d of %0d beats taken, ready %b after the frame", beat_index, beat_count, ref_tready);
            failed = failed + 1;
        end
        if (row_index != row_count || cur_tready !== 1'b0) begin
            $display("current stream: %0d of %0d rows taken, ready %b after the frame", row_index, row_count, cur_tready);
            failed = failed + 1;
        end
        $display("pixel_P%0d: %0d passed, %0d failed", POSITIONS, passed, failed);
        if (failed != 0) begin
            $fatal(1, "pixel path failed");
        end
        $finish;
    end

endmodule
