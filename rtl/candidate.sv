module candidate (
    input  logic                   clk,
    input  logic                   core_reset,
    input  logic                   scan_en,
    input  logic                   build,
    input  logic [17:0]            stop_min,
    input  logic [4:0]             stop_scale,
    input  logic [1:0][2:0]        neighbor_present,
    input  logic [1:0][2:0][30:0]  neighbors,
    input  logic [1:0][59:0]       colocated,
    input  logic [1:0][6:0]        x_min,
    input  logic [1:0][6:0]        x_max,
    input  logic [1:0][5:0]        y_min,
    input  logic [1:0][5:0]        y_max,
    output logic [1:0][6:0][12:0]  candidates,
    output logic [1:0][2:0]        candidate_count,
    output logic [1:0][12:0]       median,
    output logic [1:0][18:0]       threshold
);

    localparam int PREDICTORS = 7;

    // The zero predictor comes last. When it leads its group it holds one vote and is ahead of no
    // other candidate, so only the first six are ranked by comparison.
    localparam int RANKED = PREDICTORS - 1;

    function automatic logic signed [15:0] clip(logic signed [15:0] value, logic signed [15:0] low, logic signed [15:0] high);
        logic signed [15:0] clipped;
        clipped = value;
        if (value < low) begin
            clipped = low;
        end
        if (value > high) begin
            clipped = high;
        end
        return clipped;
    endfunction

    function automatic logic signed [6:0] middle(logic signed [6:0] a, logic signed [6:0] b, logic signed [6:0] c);
        logic signed [6:0] low;
        logic signed [6:0] high;
        low = (a < b) ? a : b;
        high = (a < b) ? b : a;
        if (c < low) begin
            return low;
        end
        if (c > high) begin
            return high;
        end
        return c;
    endfunction

    // quarter pel to integer pel, floor((q + 2) / 4) from q without its lowest bit
    function automatic logic signed [14:0] round_quarter(logic signed [14:0] half);
        logic signed [15:0] biased;
        biased = 16'(half) + 16'sd1;
        return biased[15:1];
    endfunction

    // upper block first, lower one cycle later
    logic [1:0] build_delay;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            build_delay <= '0;
        end else begin
            build_delay <= {build_delay[0], build};
        end
    end

    logic       first_valid;
    logic       first_block;

    assign first_valid = build_delay[0] | build_delay[1];
    assign first_block = build_delay[1];

    // neighbors, median and rounded co-located vectors
    logic [2:0]               present_neighbors;
    logic signed [6:0]        neighbor_x [3];
    logic signed [5:0]        neighbor_y [3];
    logic [17:0]              neighbor_cost [3];
    logic signed [6:0]        median_x;
    logic signed [6:0]        median_y;
    logic [17:0]              least_cost;

    assign present_neighbors = neighbor_present[first_block];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            neighbor_x[k] = present_neighbors[k] ? neighbors[first_block][k][6:0] : 7'sd0;
            neighbor_y[k] = present_neighbors[k] ? neighbors[first_block][k][12:7] : 6'sd0;
            neighbor_cost[k] = neighbors[first_block][k][30:13];
        end
    end

    assign median_x = middle(neighbor_x[0], neighbor_x[1], neighbor_x[2]);
    assign median_y = middle(7'(neighbor_y[0]), 7'(neighbor_y[1]), 7'(neighbor_y[2]));

    always_comb begin
        least_cost = '1;
        for (int k = 0; k < 3; k++) begin
            if (present_neighbors[k] && neighbor_cost[k] < least_cost) begin
                least_cost = neighbor_cost[k];
            end
        end
    end

    logic                  round_valid;
    logic                  round_block;
    logic                  round_clk;
    logic [2:0]            round_present;
    logic [3:0][12:0]      round_vectors;
    logic signed [14:0]    first_x;
    logic signed [14:0]    first_y;
    logic signed [14:0]    second_x;
    logic signed [14:0]    second_y;
    logic [17:0]           round_least;

    clock_gate u_round_gate (
        .clk         (clk),
        .enable      (first_valid),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        round_block <= first_block;
        round_present <= present_neighbors;
        for (int k = 0; k < 3; k++) begin
            round_vectors[k] <= {neighbor_y[k], neighbor_x[k]};
        end
        round_vectors[3] <= {median_y[5:0], median_x};
        first_x <= round_quarter(colocated[first_block][14:0]);
        first_y <= round_quarter(colocated[first_block][29:15]);
        second_x <= round_quarter(colocated[first_block][44:30]);
        second_y <= round_quarter(colocated[first_block][59:45]);
        round_least <= least_cost;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            round_valid <= 1'b0;
        end else begin
            round_valid <= first_valid;
        end
    end

    // accelerated predictor and clipping
    logic signed [15:0]          predictor_x [PREDICTORS];
    logic signed [15:0]          predictor_y [PREDICTORS];
    logic [PREDICTORS-1:0][12:0] clipped_next;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            predictor_x[k] = 16'(signed'(round_vectors[k][6:0]));
            predictor_y[k] = 16'(signed'(round_vectors[k][12:7]));
        end
        predictor_x[4] = 16'(first_x);
        predictor_y[4] = 16'(first_y);
        predictor_x[5] = 16'(first_x) * 16'sd2 - 16'(second_x);
        predictor_y[5] = 16'(first_y) * 16'sd2 - 16'(second_y);
        predictor_x[6] = 16'sd0;
        predictor_y[6] = 16'sd0;
        for (int i = 0; i < PREDICTORS; i++) begin
            logic signed [15:0] x;
            logic signed [15:0] y;
            x = clip(predictor_x[i], 16'(signed'(x_min[round_block])), 16'(signed'(x_max[round_block])));
            y = clip(predictor_y[i], 16'(signed'(y_min[round_block])), 16'(signed'(y_max[round_block])));
            clipped_next[i] = {y[5:0], x[6:0]};
        end
    end

    logic                        clip_valid;
    logic                        clip_block;
    logic                        clip_clk;
    logic [2:0]                  clip_present;
    logic [PREDICTORS-1:0][12:0] clip_vectors;
    logic [12:0]                 clip_median;
    logic [18:0]                 clip_scaled;

    clock_gate u_clip_gate (
        .clk         (clk),
        .enable      (round_valid),
        .test_enable (scan_en),
        .gated_clk   (clip_clk)
    );

    always_ff @(posedge clip_clk) begin
        clip_block <= round_block;
        clip_present <= round_present;
        clip_vectors <= clipped_next;
        clip_median <= round_vectors[3];
        clip_scaled <= 19'((23'(round_least) * 23'(stop_scale)) >> 4);
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            clip_valid <= 1'b0;
        end else begin
            clip_valid <= round_valid;
        end
    end

    // merge and vote
    logic [PREDICTORS-1:0]                  present;
    logic [PREDICTORS-1:0]                  leading_next;
    logic [PREDICTORS-1:0][2:0]             votes;
    logic [RANKED-1:0][RANKED-2:0]          ahead_next;
    logic [18:0]                            threshold_next;

    assign present = {4'b1111, clip_present};

    always_comb begin
        for (int i = 0; i < PREDICTORS; i++) begin
            leading_next[i] = present[i];
            votes[i] = 3'd1;
            for (int j = 0; j < PREDICTORS; j++) begin
                if (j != i && present[j] && clip_vectors[j] == clip_vectors[i]) begin
                    votes[i] = votes[i] + 3'd1;
                    if (j < i) begin
                        leading_next[i] = 1'b0;
                    end
                end
            end
        end
        for (int i = 0; i < RANKED; i++) begin
            for (int m = 0; m < RANKED - 1; m++) begin
                if (m < i) begin
                    ahead_next[i][m] = leading_next[m] & (votes[m] >= votes[i]);
                end else begin
                    ahead_next[i][m] = leading_next[m + 1] & (votes[m + 1] > votes[i]);
                end
            end
        end
    end

    always_comb begin
        threshold_next = {1'b0, stop_min};
        if ((|clip_present) && clip_scaled > threshold_next) begin
            threshold_next = clip_scaled;
        end
    end

    logic                                   vote_valid;
    logic                                   vote_block;
    logic                                   vote_clk;
    logic [PREDICTORS-1:0]                  vote_leading;
    logic [RANKED-1:0][RANKED-2:0]          vote_ahead;
    logic [PREDICTORS-1:0][12:0]            vote_vectors;
    logic [12:0]                            vote_median;
    logic [18:0]                            vote_threshold;

    clock_gate u_vote_gate (
        .clk         (clk),
        .enable      (clip_valid),
        .test_enable (scan_en),
        .gated_clk   (vote_clk)
    );

    always_ff @(posedge vote_clk) begin
        vote_block <= clip_block;
        vote_leading <= leading_next;
        vote_ahead <= ahead_next;
        vote_vectors <= clip_vectors;
        vote_median <= clip_median;
        vote_threshold <= threshold_next;
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            vote_valid <= 1'b0;
        end else begin
            vote_valid <= clip_valid;
        end
    end

    // order by votes
    logic [PREDICTORS-1:0][2:0]  rank;
    logic [PREDICTORS-1:0][12:0] ordered_next;
    logic [2:0]                  count_next;

    always_comb begin
        for (int i = 0; i < RANKED; i++) begin
            rank[i] = '0;
            for (int m = 0; m < RANKED - 1; m++) begin
                rank[i] = rank[i] + 3'(vote_ahead[i][m]);
            end
        end
        rank[RANKED] = '0;
        for (int j = 0; j < RANKED; j++) begin
            rank[RANKED] = rank[RANKED] + 3'(vote_leading[j]);
        end
        for (int k = 0; k < PREDICTORS; k++) begin
            ordered_next[k] = '0;
            for (int i = 0; i < PREDICTORS; i++) begin
                if (vote_leading[i] && rank[i] == 3'(k)) begin
                    ordered_next[k] = ordered_next[k] | vote_vectors[i];
                end
            end
        end
        count_next = rank[RANKED] + 3'(vote_leading[RANKED]);
    end

    for (genvar b = 0; b < 2; b++) begin : g_block
        logic             block_clk;
        logic [6:0][12:0] block_candidates;
        logic [2:0]       block_count;
        logic [12:0]      block_median;
        logic [18:0]      block_threshold;

        clock_gate u_block_gate (
            .clk         (clk),
            .enable      (vote_valid & (vote_block == b)),
            .test_enable (scan_en),
            .gated_clk   (block_clk)
        );

        always_ff @(posedge block_clk) begin
            block_candidates <= ordered_next;
            block_count <= count_next;
            block_median <= vote_median;
            block_threshold <= vote_threshold;
        end

        assign candidates[b] = block_candidates;
        assign candidate_count[b] = block_count;
        assign median[b] = block_median;
        assign threshold[b] = block_threshold;
    end

endmodule
