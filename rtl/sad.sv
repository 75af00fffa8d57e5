module sad #(
    parameter int POSITIONS = 9,
    localparam int STRIP = POSITIONS > 9 ? 20 : 18
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    // cluster command
    input  logic                    cmd_valid,
    input  logic                    cmd_y_odd,

    // reference strips and the current rows that meet them at dy = -1 and dy = 0
    input  logic [8*STRIP-1:0]      strip_even,
    input  logic [8*STRIP-1:0]      strip_odd,
    input  logic [127:0]            current_for_even,
    input  logic [127:0]            current_for_odd,
    input  logic [127:0]            level_for_even,
    input  logic [127:0]            level_for_odd,

    // one SAD a position
    output logic                    sad_valid,
    output logic [16*POSITIONS-1:0] position_sad
);

    localparam int HALF_WIDTH = POSITIONS > 9 ? 2 : 1;

    // positions by squared distance, then raster order
    function automatic int offset_x(input int index);
        case (index)
            2, 5, 7: return -1;
            3, 6, 8: return 1;
            9, 11, 13: return -2;
            10, 12, 14: return 2;
            default: return 0;
        endcase
    endfunction

    function automatic int offset_y(input int index);
        case (index)
            1, 5, 6, 11, 12: return -1;
            4, 7, 8, 13, 14: return 1;
            default: return 0;
        endcase
    endfunction

    // 3:2 compressor giving {carry, sum}, with one extra bit in the carry's free bit 0
    // callers keep only the bits that their sums can reach
    function automatic logic [31:0] compress(input logic [15:0] first, input logic [15:0] second, input logic [15:0] third, input logic extra);
        logic [14:0] majority;
        majority = (first[14:0] & second[14:0]) | (first[14:0] & third[14:0]) | (second[14:0] & third[14:0]);
        return {majority, extra, first ^ second ^ third};
    endfunction

    // |a - b| is a + ~b, inverted when it carries out nothing, plus that carry
    // the carry is returned above the value and added later, and a prefix tree keeps it to three levels
    function automatic logic [8:0] absolute_difference(input logic [7:0] reference, input logic [7:0] current);
        logic [7:0] propagate;
        logic [7:0] group_generate;
        logic [7:0] group_propagate;
        logic [7:0] carry_in;
        logic       carry_out;
        int         lower;

        propagate = ~(reference ^ current);
        group_generate = reference & ~current;
        group_propagate = propagate;
        for (int level = 0; level < 3; level++) begin
            for (int bit_index = 7; bit_index >= 0; bit_index--) begin
                if (((bit_index >> level) & 1) == 1) begin
                    lower = ((bit_index >> level) << level) - 1;
                    group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[lower]);
                    group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[lower];
                end
            end
        end
        carry_in = {group_generate[6:0], 1'b0};
        carry_out = group_generate[7];
        return {carry_out, propagate ^ carry_in ^ {8{~carry_out}}};
    endfunction

    // stage 1: eight differences and three levels, giving three correction bits over vectors of 10, 11 and 10 bits
    function automatic logic [33:0] half_row_sum(input logic [63:0] reference, input logic [63:0] current);
        logic [8:0]  difference;
        logic [7:0]  correction;
        logic [15:0] operand [8];
        logic [31:0] first_level_a;
        logic [31:0] first_level_b;
        logic [31:0] second_level_a;
        logic [31:0] second_level_b;
        logic [31:0] third_level;

        for (int pixel = 0; pixel < 8; pixel++) begin
            difference = absolute_difference(reference[8*pixel +: 8], current[8*pixel +: 8]);
            correction[pixel] = difference[8];
            operand[pixel] = {8'd0, difference[7:0]};
        end

        first_level_a = compress(operand[0], operand[1], operand[2], correction[0]);
        first_level_b = compress(operand[3], operand[4], operand[5], correction[1]);
        second_level_a = compress(first_level_a[15:0], first_level_a[31:16], first_level_b[15:0], correction[2]);
        second_level_b = compress(first_level_b[31:16], operand[6], operand[7], correction[3]);
        third_level = compress(second_level_a[15:0], second_level_a[31:16], second_level_b[15:0], correction[4]);
        return {correction[7:5], second_level_b[25:16], third_level[26:16], third_level[9:0]};
    endfunction

    // stage 2: one strip's two half rows down to two correction bits over a 12-bit carry and sum
    function automatic logic [25:0] row_sum(input logic [67:0] halves);
        logic [15:0] operand [6];
        logic [5:0]  correction;
        logic [31:0] first_level_a;
        logic [31:0] first_level_b;
        logic [31:0] second_level;
        logic [31:0] third_level;

        for (int half = 0; half < 2; half++) begin
            operand[3*half] = {6'd0, halves[34*half +: 10]};
            operand[3*half+1] = {5'd0, halves[34*half+10 +: 11]};
            operand[3*half+2] = {6'd0, halves[34*half+21 +: 10]};
            correction[3*half +: 3] = halves[34*half+31 +: 3];
        end

        first_level_a = compress(operand[0], operand[1], operand[2], correction[0]);
        first_level_b = compress(operand[3], operand[4], operand[5], correction[1]);
        second_level = compress(first_level_a[15:0], first_level_a[31:16], first_level_b[15:0], correction[2]);
        third_level = compress(second_level[15:0], second_level[31:16], first_level_b[31:16], correction[3]);
        return {correction[5:4], third_level[27:16], third_level[11:0]};
    endfunction

    logic [3:0]         command_delay;
    logic [3:0]         odd_delay;
    logic               stage1_active;
    logic [3:0]         stage1_count;
    logic               swap;
    logic               stage2_active;
    logic               stage2_first;
    logic               stage2_last;
    logic               stage2_swap;
    logic               stage1_clk;
    logic               stage2_clk;
    logic [127:0]       previous_for_even;
    logic [127:0]       previous_for_odd;

    // command to the first strip, five cycles
    always_ff @(posedge clk) begin
        if (reset) begin
            command_delay <= '0;
        end else begin
            command_delay <= {command_delay[2:0], cmd_valid};
        end
    end

    always_ff @(posedge clk) begin
        odd_delay <= {odd_delay[2:0], cmd_y_odd};
    end

    // nine row pairs a cluster
    always_ff @(posedge clk) begin
        if (reset) begin
            stage1_active <= 1'b0;
        end else if (command_delay[3]) begin
            stage1_active <= 1'b1;
        end else if (stage1_count == 4'd8) begin
            stage1_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (command_delay[3]) begin
            stage1_count <= '0;
            swap <= odd_delay[3];
        end else if (stage1_active) begin
            stage1_count <= stage1_count + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            stage2_active <= 1'b0;
            sad_valid <= 1'b0;
        end else begin
            stage2_active <= stage1_active;
            sad_valid <= stage2_active && stage2_last;
        end
    end

    always_ff @(posedge clk) begin
        stage2_first <= stage1_count == 4'd0;
        stage2_last <= stage1_count == 4'd8;
        stage2_swap <= swap;
    end

    clock_gate u_stage1_clock_gate (
        .clk         (clk),
        .enable      (stage1_active),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    clock_gate u_stage2_clock_gate (
        .clk         (clk),
        .enable      (stage2_active),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
        previous_for_even <= current_for_even;
        previous_for_odd <= current_for_odd;
    end

    for (genvar index = 0; index < POSITIONS; index++) begin : gen_position
        localparam int DX = offset_x(index);
        localparam int DY = offset_y(index);
        localparam int FIRST_PIXEL = HALF_WIDTH + DX;

        logic [127:0] reference_even;
        logic [127:0] reference_odd;
        logic [127:0] current_even;
        logic [127:0] current_odd;
        logic [135:0] half_rows;
        logic [135:0] half_rows_q;
        logic         first_live;
        logic         second_live;
        logic         even_live;
        logic         odd_live;
        logic [25:0]  even_row;
        logic [25:0]  odd_row;
        logic [15:0]  operand [6];
        logic [3:0]   extra;
        logic [31:0]  first_level_a;
        logic [31:0]  first_level_b;
        logic [31:0]  second_level;
        logic [31:0]  third_level;
        logic [15:0]  accumulator_sum;
        logic [15:0]  accumulator_carry;

        assign reference_even = strip_even[8*FIRST_PIXEL +: 128];
        assign reference_odd = strip_odd[8*FIRST_PIXEL +: 128];

        // reference row cmd_y + 2k + i meets current row 2k + i - 1 - dy
        if (DY < 0) begin : gen_above
            assign current_even = current_for_even;
            assign current_odd = current_for_odd;
            assign first_live = !stage2_last;
            assign second_live = !stage2_last;
        end else if (DY == 0) begin : gen_level
            assign current_even = level_for_even;
            assign current_odd = level_for_odd;
            assign first_live = !stage2_first;
            assign second_live = !stage2_last;
        end else begin : gen_below
            assign current_even = previous_for_even;
            assign current_odd = previous_for_odd;
            assign first_live = !stage2_first;
            assign second_live = !stage2_first;
        end

        assign half_rows[33:0] = half_row_sum(reference_even[63:0], current_even[63:0]);
        assign half_rows[67:34] = half_row_sum(reference_even[127:64], current_even[127:64]);
        assign half_rows[101:68] = half_row_sum(reference_odd[63:0], current_odd[63:0]);
        assign half_rows[135:102] = half_row_sum(reference_odd[127:64], current_odd[127:64]);

        always_ff @(posedge stage1_clk) begin
            half_rows_q <= half_rows;
        end

        // stage 2: rows outside the block are dropped after their own trees,
        // so the wide masks have three levels of time to reach them
        assign even_row = row_sum(half_rows_q[67:0]);
        assign odd_row = row_sum(half_rows_q[135:68]);
        assign even_live = stage2_swap ? second_live : first_live;
        assign odd_live = stage2_swap ? first_live : second_live;

        assign operand[0] = even_live ? {4'd0, even_row[11:0]} : 16'd0;
        assign operand[1] = even_live ? {4'd0, even_row[23:12]} : 16'd0;
        assign operand[2] = odd_live ? {4'd0, odd_row[11:0]} : 16'd0;
        assign operand[3] = odd_live ? {4'd0, odd_row[23:12]} : 16'd0;
        assign operand[4] = stage2_first ? 16'd0 : accumulator_sum;
        assign operand[5] = stage2_first ? 16'd0 : accumulator_carry;
        assign extra[1:0] = even_live ? even_row[25:24] : 2'b00;
        assign extra[3:2] = odd_live ? odd_row[25:24] : 2'b00;

        assign first_level_a = compress(operand[0], operand[1], operand[2], extra[0]);
        assign first_level_b = compress(operand[3], operand[4], operand[5], extra[1]);
        assign second_level = compress(first_level_a[15:0], first_level_a[31:16], first_level_b[15:0], extra[2]);
        assign third_level = compress(second_level[15:0], second_level[31:16], first_level_b[31:16], extra[3]);

        always_ff @(posedge stage2_clk) begin
            accumulator_sum <= third_level[15:0];
            accumulator_carry <= third_level[31:16];
        end

        // resolved in the cycle after the last accumulation
        assign position_sad[16*index +: 16] = accumulator_sum + accumulator_carry;
    end

    // commands come at least nine cycles apart
    always @(posedge clk) begin
        if (!reset && command_delay[3]) begin
            assert (!stage1_active || stage1_count == 4'd8)
                else $error("sad: cluster command less than nine cycles after the last");
        end
    end

endmodule
