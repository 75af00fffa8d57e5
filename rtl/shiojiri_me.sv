module shiojiri_me #(
    parameter int POSITIONS = 15
) (
    input  logic         clk_core,
    input  logic         rst_core_n,
    input  logic         clk_fabric,
    input  logic         ref_tvalid,
    output logic         ref_tready,
    input  logic [255:0] ref_tdata,
    input  logic         ref_tlast,
    input  logic         col_valid,
    output logic         col_ready,
    input  logic [63:0]  col_data,
    input  logic         cur_tvalid,
    output logic         cur_tready,
    input  logic [127:0] cur_tdata,
    input  logic         cur_tlast,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [63:0]  res_data,
    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    localparam int STRIP = (POSITIONS > 9) ? 20 : 18;

    // scan chains are stitched in the netlist
    assign scan_out = '0;

    // reset and configuration
    logic        core_reset;
    logic        core_released;
    logic        north_released;
    logic [62:0] config_image;
    logic        config_written;
    logic        pending;
    logic [19:0] status_image;
    logic        ref_framing;
    logic        cur_framing;
    logic [62:0] image;
    logic        image_valid;
    logic        core_busy;
    logic [15:0] core_frames;

    reset_sync u_reset_sync (
        .clk        (clk_core),
        .reset_n    (rst_core_n),
        .scan_en    (scan_en),
        .released   (core_released),
        .core_reset (core_reset)
    );

    // release of the north handshakes, placed beside their pins
    reset_synchronizer u_north_reset (
        .clk      (clk_core),
        .reset_n  (rst_core_n),
        .released (north_released)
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
        .clk_core       (clk_core),
        .core_reset     (core_reset),
        .released       (core_released),
        .scan_en        (scan_en),
        .config_image   (config_image),
        .config_written (config_written),
        .pending        (pending),
        .status_image   (status_image),
        .image          (image),
        .image_valid    (image_valid),
        .core_busy      (core_busy),
        .core_frames    (core_frames),
        .ref_framing    (ref_framing),
        .cur_framing    (cur_framing)
    );

    // control
    logic                    early_stop;
    logic [15:0]             lambda;
    logic [3:0]              cluster_limit;
    logic [17:0]             stop_min;
    logic [4:0]              stop_scale;
    logic                    frame_start;
    logic [8:0]              frame_width;
    logic [8:0]              frame_height;
    logic [17:0]             frame_blocks;
    logic                    group_written;
    logic [3:0]              release_count;
    logic                    block_written;
    logic                    block_release;
    logic                    advance;
    logic                    fetch;
    logic [1:0]              step_present;
    logic [1:0]              block_present;
    logic [1:0][8:0]         block_column;
    logic [1:0][8:0]         block_row;
    logic [1:0][2:0]         neighbor_present;
    logic [1:0][6:0]         x_min;
    logic [1:0][6:0]         x_max;
    logic [1:0][5:0]         y_min;
    logic [1:0][5:0]         y_max;
    logic [1:0]              fetch_present;
    logic [1:0][8:0]         fetch_column;
    logic [1:0][17:0]        fetch_index;
    logic                    fetch_done;
    logic [1:0]              result_room;
    logic [1:0]              result_push;
    logic                    result_last;
    logic                    prepare;
    logic                    prepare_block;
    logic                    next_valid;
    logic [12:0]             next_x;
    logic [12:0]             next_y;
    logic [1:0]              finished;
    logic                    cmd_valid;
    logic                    cmd_block;
    logic [12:0]             cmd_x;
    logic [12:0]             cmd_y;
    logic [2:0]              cmd_slot_base;
    logic [2:0]              cmd_current_slot;
    logic [1:0][2:0][30:0]   neighbors;
    logic [1:0][59:0]        colocated;
    logic [1:0][6:0][12:0]   candidates;
    logic [1:0][2:0]         candidate_count;
    logic [1:0][12:0]        median;
    logic [1:0][18:0]        threshold;
    logic [1:0][12:0]        result_vector;
    logic [1:0][17:0]        result_cost;
    logic [1:0][3:0]         result_clusters;
    logic [1:0]              result_early;

    sequencer #(
        .POSITIONS (POSITIONS)
    ) u_sequencer (
        .clk              (clk_core),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .image            (image),
        .image_valid      (image_valid),
        .early_stop       (early_stop),
        .lambda           (lambda),
        .cluster_limit    (cluster_limit),
        .stop_min         (stop_min),
        .stop_scale       (stop_scale),
        .core_busy        (core_busy),
        .core_frames      (core_frames),
        .frame_start      (frame_start),
        .frame_width      (frame_width),
        .frame_height     (frame_height),
        .frame_blocks     (frame_blocks),
        .group_written    (group_written),
        .release_count    (release_count),
        .block_written    (block_written),
        .block_release    (block_release),
        .advance          (advance),
        .fetch            (fetch),
        .step_present     (step_present),
        .block_present    (block_present),
        .block_column     (block_column),
        .block_row        (block_row),
        .neighbor_present (neighbor_present),
        .x_min            (x_min),
        .x_max            (x_max),
        .y_min            (y_min),
        .y_max            (y_max),
        .fetch_present    (fetch_present),
        .fetch_column     (fetch_column),
        .fetch_index      (fetch_index),
        .fetch_done       (fetch_done),
        .result_room      (result_room),
        .result_push      (result_push),
        .result_last      (result_last),
        .prepare          (prepare),
        .prepare_block    (prepare_block),
        .next_valid       (next_valid),
        .next_x           (next_x),
        .next_y           (next_y),
        .finished         (finished),
        .cmd_valid        (cmd_valid),
        .cmd_block        (cmd_block),
        .cmd_x            (cmd_x),
        .cmd_y            (cmd_y),
        .cmd_slot_base    (cmd_slot_base),
        .cmd_current_slot (cmd_current_slot)
    );

    vectors u_vectors (
        .clk           (clk_core),
        .core_reset    (core_reset),
        .released      (north_released),
        .scan_en       (scan_en),
        .col_valid     (col_valid),
        .col_ready     (col_ready),
        .col_data      (col_data),
        .frame_start   (frame_start),
        .frame_blocks  (frame_blocks),
        .fetch         (fetch),
        .advance       (advance),
        .block_present (block_present),
        .block_column  (block_column),
        .result_vector (result_vector),
        .result_cost   (result_cost),
        .fetch_present (fetch_present),
        .fetch_column  (fetch_column),
        .fetch_index   (fetch_index),
        .fetch_done    (fetch_done),
        .neighbors     (neighbors),
        .colocated     (colocated)
    );

    candidate u_candidate (
        .clk              (clk_core),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .build            (advance),
        .stop_min         (stop_min),
        .stop_scale       (stop_scale),
        .neighbor_present (neighbor_present),
        .neighbors        (neighbors),
        .colocated        (colocated),
        .x_min            (x_min),
        .x_max            (x_max),
        .y_min            (y_min),
        .y_max            (y_max),
        .candidates       (candidates),
        .candidate_count  (candidate_count),
        .median           (median),
        .threshold        (threshold)
    );

    // pixel path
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

    window #(
        .POSITIONS (POSITIONS)
    ) u_window (
        .clk              (clk_core),
        .reset            (core_reset),
        .released         (north_released),
        .scan_en          (scan_en),
        .frame_start      (frame_start),
        .frame_width      (frame_width),
        .frame_height     (frame_height),
        .ref_tvalid       (ref_tvalid),
        .ref_tready       (ref_tready),
        .ref_tdata        (ref_tdata),
        .ref_tlast        (ref_tlast),
        .ref_framing      (ref_framing),
        .release_count    (release_count),
        .group_written    (group_written),
        .cmd_valid        (cmd_valid),
        .cmd_x            (cmd_x),
        .cmd_y            (cmd_y),
        .cmd_base         (cmd_slot_base),
        .strip_valid      (strip_valid),
        .strip_offset     (strip_offset),
        .strip_lower_bank (strip_lower_bank),
        .even_row_data    (even_row_data),
        .odd_row_data     (odd_row_data)
    );

    align #(
        .POSITIONS (POSITIONS)
    ) u_align_even (
        .clk        (clk_core),
        .scan_en    (scan_en),
        .valid      (strip_valid),
        .offset     (strip_offset),
        .lower_bank (strip_lower_bank),
        .bank_data  (even_row_data),
        .strip      (strip_even)
    );

    align #(
        .POSITIONS (POSITIONS)
    ) u_align_odd (
        .clk        (clk_core),
        .scan_en    (scan_en),
        .valid      (strip_valid),
        .offset     (strip_offset),
        .lower_bank (strip_lower_bank),
        .bank_data  (odd_row_data),
        .strip      (strip_odd)
    );

    current_store u_current (
        .clk              (clk_core),
        .reset            (core_reset),
        .released         (core_released),
        .scan_en          (scan_en),
        .frame_start      (frame_start),
        .frame_blocks     (frame_blocks),
        .cur_tvalid       (cur_tvalid),
        .cur_tready       (cur_tready),
        .cur_tdata        (cur_tdata),
        .cur_tlast        (cur_tlast),
        .cur_framing      (cur_framing),
        .block_release    (block_release),
        .block_written    (block_written),
        .cmd_valid        (cmd_valid),
        .cmd_block        (cmd_current_slot),
        .cmd_y_odd        (cmd_y[0]),
        .current_for_even (current_for_even),
        .current_for_odd  (current_for_odd),
        .level_for_even   (level_for_even),
        .level_for_odd    (level_for_odd)
    );

    sad #(
        .POSITIONS (POSITIONS)
    ) u_sad (
        .clk              (clk_core),
        .reset            (core_reset),
        .scan_en          (scan_en),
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

    // decision and results
    decision #(
        .POSITIONS (POSITIONS)
    ) u_decision (
        .clk             (clk_core),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .lambda          (lambda),
        .cluster_limit   (cluster_limit),
        .early_stop      (early_stop),
        .step_start      (advance),
        .step_present    (step_present),
        .x_min           (x_min),
        .x_max           (x_max),
        .y_min           (y_min),
        .y_max           (y_max),
        .block_column    (block_column),
        .block_row       (block_row),
        .candidates      (candidates),
        .candidate_count (candidate_count),
        .median          (median),
        .threshold       (threshold),
        .prepare         (prepare),
        .prepare_block   (prepare_block),
        .next_valid      (next_valid),
        .next_x          (next_x),
        .next_y          (next_y),
        .finished        (finished),
        .cmd_valid       (cmd_valid),
        .cmd_block       (cmd_block),
        .sad_valid       (sad_valid),
        .sad_values      (position_sad),
        .result_vector   (result_vector),
        .result_cost     (result_cost),
        .result_clusters (result_clusters),
        .result_early    (result_early)
    );

    result_port u_result (
        .clk        (clk_core),
        .core_reset (core_reset),
        .released   (core_released),
        .scan_en    (scan_en),
        .push       (result_push),
        .last       (result_last),
        .vector     (result_vector),
        .cost       (result_cost),
        .clusters   (result_clusters),
        .early      (result_early),
        .column     (block_column),
        .row        (block_row),
        .framing    (ref_framing | cur_framing),
        .room       (result_room),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data)
    );

endmodule
