module decision #(
    parameter int POSITIONS = 9
) (
    input  logic                    clk,
    input  logic                    core_reset,
    input  logic                    scan_en,
    input  logic [15:0]             lambda,
    input  logic [3:0]              cluster_limit,
    input  logic                    early_stop,
    input  logic                    step_start,
    input  logic [1:0]              step_present,
    input  logic [1:0][6:0]         x_min,
    input  logic [1:0][6:0]         x_max,
    input  logic [1:0][5:0]         y_min,
    input  logic [1:0][5:0]         y_max,
    input  logic [1:0][8:0]         block_column,
    input  logic [1:0][8:0]         block_row,
    input  logic [1:0][6:0][12:0]   candidates,
    input  logic [1:0][2:0]         candidate_count,
    input  logic [1:0][12:0]        median,
    input  logic [1:0][18:0]        threshold,
    input  logic                    prepare,
    input  logic                    prepare_block,
    output logic                    next_valid,
    output logic [12:0]             next_x,
    output logic [12:0]             next_y,
    output logic [1:0]              finished,
    input  logic                    cmd_valid,
    input  logic                    cmd_block,
    input  logic                    sad_valid,
    input  logic [16*POSITIONS-1:0] sad_values,
    output logic [1:0][12:0]        result_vector,
    output logic [1:0][17:0]        result_cost,
    output logic [1:0][3:0]         result_clusters,
    output logic [1:0]              result_early
);

    localparam int REACH = (POSITIONS > 9) ? 2 : 1;
    localparam int COLUMNS = 2 * REACH + 1;
    localparam int RATE_DELAY = 12;
    localparam int SAD_DELAY = 15;
    localparam logic [17:0] COST_MAX = 18'h3ffff;

    // position table
    function automatic int offset_x(int j);
        case (j)
            2, 5, 7: return -1;
            3, 6, 8: return 1;
            9, 11, 13: return -2;
            10, 12, 14: return 2;
            default: return 0;
        endcase
    endfunction

    function automatic int offset_y(int j);
        case (j)
            1, 5, 6, 11, 12: return -1;
            4, 7, 8, 13, 14: return 1;
            default: return 0;
        endcase
    endfunction

    function automatic int raster_rank(int j);
        return (offset_y(j) + 1) * 5 + offset_x(j) + 2;
    endfunction

    // The binarization length of a component is 1 at zero and 7 + 2 floor(log2 |d|) above.
    // It is kept as that exponent, with 8 standing for zero.
    function automatic logic [3:0] exponent_of(logic [7:0] magnitude);
        logic [3:0] exponent;
        exponent = 4'd8;
        for (int k = 0; k < 8; k++) begin
            if (magnitude[k]) begin
                exponent = 4'(k);
            end
        end
        return exponent;
    endfunction

    function automatic logic [7:0] magnitude_of(logic signed [8:0] value);
        logic signed [8:0] positive;
        positive = value[8] ? -value : value;
        return positive[7:0];
    endfunction

    // per-block state
    logic [1:0][6:0]  center_x;
    logic [1:0][5:0]  center_y;
    logic [1:0][17:0] best_cost;
    logic [1:0][6:0]  best_x;
    logic [1:0][5:0]  best_y;
    logic [1:0]       has_best;
    logic [1:0]       improved;
    logic [1:0]       refining;
    logic [1:0][3:0]  clusters;
    logic [1:0][2:0]  candidate_index;

    // clusters in flight
    logic [RATE_DELAY-1:0] issue_valid;
    logic [SAD_DELAY-1:0]  issue_block;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            issue_valid <= '0;
        end else begin
            issue_valid <= {issue_valid[RATE_DELAY-2:0], cmd_valid};
        end
    end

    always_ff @(posedge clk) begin
        issue_block <= {issue_block[SAD_DELAY-2:0], cmd_block};
    end

    logic                     distance_block;
    logic signed [6:0]        distance_center_x;
    logic signed [5:0]        distance_center_y;
    logic signed [6:0]        median_x;
    logic signed [5:0]        median_y;
    logic [COLUMNS-1:0][3:0]  exponent_x_next;
    logic [2:0][3:0]          exponent_y_next;

    assign distance_block = issue_block[RATE_DELAY-1];
    assign distance_center_x = center_x[distance_block];
    assign distance_center_y = center_y[distance_block];
    assign median_x = median[distance_block][6:0];
    assign median_y = median[distance_block][12:7];

    always_comb begin
        for (int k = 0; k < COLUMNS; k++) begin
            exponent_x_next[k] = exponent_of(magnitude_of(9'(distance_center_x) + 9'(k - REACH) - 9'(median_x)));
        end
        for (int k = 0; k < 3; k++) begin
            exponent_y_next[k] = exponent_of(magnitude_of(9'(distance_center_y) + 9'(k - 1) - 9'(median_y)));
        end
    end

    logic                     exponent_valid;
    logic                     exponent_clk;
    logic [COLUMNS-1:0][3:0]  exponent_x;
    logic [2:0][3:0]          exponent_y;

    clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (issue_valid[RATE_DELAY-1]),
        .test_enable (scan_en),
        .gated_clk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk) begin
        exponent_x <= exponent_x_next;
        exponent_y <= exponent_y_next;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            exponent_valid <= 1'b0;
        end else begin
            exponent_valid <= issue_valid[RATE_DELAY-1];
        end
    end

    // Lambda times a length is one of four odd multiples (7 to 13 lambda), plus 8 lambda for an
    // exponent of 4 or more, so the stage holds a single carry-propagate add.
    logic [3:0][19:0]         lambda_multiple;
    logic                     weight_valid;
    logic                     weight_clk;
    logic [COLUMNS-1:0][20:0] weight_x;
    logic [2:0][20:0]         weight_y;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            lambda_multiple[k] <= 20'(lambda) * 20'(7 + 2 * k);
        end
    end

    function automatic logic [20:0] weight_of(logic [3:0] exponent, logic [15:0] single);
        logic [19:0] multiple;
        if (exponent[3]) begin
            return 21'(single);
        end
        multiple = lambda_multiple[exponent[1:0]];
        return 21'(multiple) + (exponent[2] ? {2'b00, single, 3'd0} : 21'd0);
    endfunction

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (exponent_valid),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        for (int k = 0; k < COLUMNS; k++) begin
            weight_x[k] <= weight_of(exponent_x[k], lambda);
        end
        for (int k = 0; k < 3; k++) begin
            weight_y[k] <= weight_of(exponent_y[k], lambda);
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= exponent_valid;
        end
    end

    // saturated rate per position
    logic [POSITIONS-1:0][17:0] rate_next;
    logic [POSITIONS-1:0][17:0] rate;
    logic                       rate_clk;

    always_comb begin
        for (int j = 0; j < POSITIONS; j++) begin
            logic [21:0] sum;
            sum = 22'(weight_x[offset_x(j) + REACH]) + 22'(weight_y[offset_y(j) + 1]);
            rate_next[j] = (sum > 22'(COST_MAX)) ? COST_MAX : sum[17:0];
        end
    end

    clock_gate u_rate_gate (
        .clk         (clk),
        .enable      (weight_valid),
        .test_enable (scan_en),
        .gated_clk   (rate_clk)
    );

    always_ff @(posedge rate_clk) begin
        rate <= rate_next;
    end

    // cost in the SAD cycle
    logic [POSITIONS-1:0][17:0] cost_next;
    logic [POSITIONS-1:0][17:0] cost;
    logic                       cost_valid;
    logic                       cost_block;
    logic                       cost_clk;

    always_comb begin
        for (int j = 0; j < POSITIONS; j++) begin
            logic [18:0] sum;
            sum = 19'(sad_values[16*j +: 16]) + 19'(rate[j]);
            cost_next[j] = sum[18] ? COST_MAX : sum[17:0];
        end
    end

    clock_gate u_cost_gate (
        .clk         (clk),
        .enable      (sad_valid),
        .test_enable (scan_en),
        .gated_clk   (cost_clk)
    );

    always_ff @(posedge cost_clk) begin
        cost <= cost_next;
        cost_block <= issue_block[SAD_DELAY-1];
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            cost_valid <= 1'b0;
        end else begin
            cost_valid <= sad_valid;
        end
    end

    // cluster winner
    logic [POSITIONS-1:0]       wins;
    logic [17:0]                winner_cost;
    logic signed [2:0]          winner_dx;
    logic signed [1:0]          winner_dy;

    always_comb begin
        for (int i = 0; i < POSITIONS; i++) begin
            wins[i] = 1'b1;
            for (int j = 0; j < POSITIONS; j++) begin
                if (j != i) begin
                    if (raster_rank(i) < raster_rank(j)) begin
                        wins[i] = wins[i] & (cost[i] <= cost[j]);
                    end else begin
                        wins[i] = wins[i] & (cost[i] < cost[j]);
                    end
                end
            end
        end
        winner_cost = '0;
        winner_dx = '0;
        winner_dy = '0;
        for (int i = 0; i < POSITIONS; i++) begin
            winner_cost = winner_cost | ({18{wins[i]}} & cost[i]);
            winner_dx = winner_dx | ({3{wins[i]}} & 3'(offset_x(i)));
            winner_dy = winner_dy | ({2{wins[i]}} & 2'(offset_y(i)));
        end
    end

    // Every position is compared with the running best beside the winner search, to keep a second
    // compare off the winner's path.
    logic [POSITIONS-1:0]       below_best;
    logic                       update;
    logic signed [6:0]          winner_x;
    logic signed [5:0]          winner_y;

    always_comb begin
        for (int i = 0; i < POSITIONS; i++) begin
            below_best[i] = cost[i] < best_cost[cost_block];
        end
    end

    assign update = ~has_best[cost_block] | (|(wins & below_best));
    assign winner_x = signed'(center_x[cost_block]) + 7'(winner_dx);
    assign winner_y = signed'(center_y[cost_block]) + 6'(winner_dy);

    // next cluster of the coming slot
    logic [3:0]                 prepare_clusters;
    logic [2:0]                 prepare_index;
    logic                       early_hit;
    logic                       limit_hit;
    logic                       more_candidates;
    logic                       refine_end;
    logic                       stop;
    logic signed [6:0]          refine_x;
    logic signed [5:0]          refine_y;
    logic signed [6:0]          center_x_next;
    logic signed [5:0]          center_y_next;

    assign prepare_clusters = clusters[prepare_block];
    assign prepare_index = candidate_index[prepare_block];
    assign early_hit = early_stop & ({1'b0, best_cost[prepare_block]} < threshold[prepare_block]);
    assign limit_hit = (prepare_clusters == cluster_limit);
    assign more_candidates = (prepare_index < candidate_count[prepare_block]);
    assign refine_end = refining[prepare_block] & ~improved[prepare_block];
    assign stop = has_best[prepare_block] & (early_hit | limit_hit | (~more_candidates & refine_end));

    always_comb begin
        refine_x = best_x[prepare_block];
        if (refine_x < signed'(x_min[prepare_block])) begin
            refine_x = x_min[prepare_block];
        end
        if (refine_x > signed'(x_max[prepare_block])) begin
            refine_x = x_max[prepare_block];
        end
        refine_y = best_y[prepare_block];
        if (refine_y < signed'(y_min[prepare_block])) begin
            refine_y = y_min[prepare_block];
        end
        if (refine_y > signed'(y_max[prepare_block])) begin
            refine_y = y_max[prepare_block];
        end
    end

    always_comb begin
        if (more_candidates) begin
            center_x_next = '0;
            center_y_next = '0;
            for (int k = 0; k < 7; k++) begin
                if (prepare_index == 3'(k)) begin
                    center_x_next = candidates[prepare_block][k][6:0];
                    center_y_next = candidates[prepare_block][k][12:7];
                end
            end
        end else begin
            center_x_next = refine_x;
            center_y_next = refine_y;
        end
    end

    assign next_valid = prepare & ~finished[prepare_block] & ~stop;
    // first strip column and reference row
    assign next_x = {block_column[prepare_block], 4'd0} + 13'(center_x_next) - 13'(REACH);
    assign next_y = {block_row[prepare_block], 4'd0} + 13'(center_y_next) - 13'd1;

    // per-block registers
    for (genvar b = 0; b < 2; b++) begin : g_block
        logic            prepared;
        logic            measured;
        logic            state_clk;
        logic [6:0]      block_center_x;
        logic [5:0]      block_center_y;
        logic [17:0]     block_best_cost;
        logic [6:0]      block_best_x;
        logic [5:0]      block_best_y;
        logic            block_has_best;
        logic            block_improved;
        logic            block_refining;
        logic [3:0]      block_clusters;
        logic [2:0]      block_index;
        logic            block_finished;
        logic            block_early;

        assign prepared = prepare & (prepare_block == b);
        assign measured = cost_valid & (cost_block == b);

        clock_gate u_state_gate (
            .clk         (clk),
            .enable      (step_start | prepared | measured),
            .test_enable (scan_en),
            .gated_clk   (state_clk)
        );

        always_ff @(posedge state_clk) begin
            if (step_start) begin
                block_has_best <= 1'b0;
                block_refining <= 1'b0;
                block_clusters <= '0;
                block_index <= '0;
                block_finished <= ~step_present[b];
                block_early <= 1'b0;
            end else if (measured) begin
                block_has_best <= 1'b1;
                block_improved <= update;
                if (update) begin
                    block_best_cost <= winner_cost;
                    block_best_x <= winner_x;
                    block_best_y <= winner_y;
                end
            end else if (~block_finished) begin
                if (stop) begin
                    block_finished <= 1'b1;
                    block_early <= early_hit;
                end else begin
                    block_clusters <= block_clusters + 4'd1;
                    block_center_x <= center_x_next;
                    block_center_y <= center_y_next;
                    block_refining <= ~more_candidates;
                    block_index <= block_index + 3'(more_candidates);
                end
            end
        end

        assign center_x[b] = block_center_x;
        assign center_y[b] = block_center_y;
        assign best_cost[b] = block_best_cost;
        assign best_x[b] = block_best_x;
        assign best_y[b] = block_best_y;
        assign has_best[b] = block_has_best;
        assign improved[b] = block_improved;
        assign refining[b] = block_refining;
        assign clusters[b] = block_clusters;
        assign candidate_index[b] = block_index;
        assign finished[b] = block_finished;

        assign result_vector[b] = {block_best_y, block_best_x};
        assign result_cost[b] = block_best_cost;
        assign result_clusters[b] = block_clusters;
        assign result_early[b] = block_early;
    end

    // SADs arrive as the rate term is ready
    sad_timing : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) sad_valid == $past(weight_valid));

endmodule
