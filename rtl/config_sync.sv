module config_sync (
    input  logic        clk_fabric,
    input  logic        ahb_hresetn,
    input  logic [62:0] config_image,
    input  logic        config_written,
    output logic        pending,
    output logic [19:0] status_image,
    input  logic        clk_core,
    input  logic        core_reset,
    input  logic        released,
    input  logic        scan_en,
    output logic [62:0] image,
    output logic        image_valid,
    input  logic        core_busy,
    input  logic [15:0] core_frames,
    input  logic        ref_framing,
    input  logic        cur_framing
);

    logic        request;
    logic        request_synced;
    logic        acknowledge;
    logic        acknowledge_synced;
    logic [1:0]  holdoff;
    logic        configured_synced;
    logic        dirty;
    logic        carrying;
    logic        start;
    logic        take;
    logic        armed;
    logic [62:0] holding;
    logic        holding_clk;
    logic        image_clk;

    logic        status_request;
    logic        status_request_synced;
    logic        status_acknowledge;
    logic        status_acknowledge_synced;
    logic [3:0]  status_holdoff;
    logic        status_start;
    logic        status_take;
    logic        status_armed;
    logic [19:0] status_held;
    logic        status_held_clk;
    logic        status_clk;

    // image, fabric side
    synchronizer u_acknowledge_sync (
        .clk      (clk_fabric),
        .data_in  (acknowledge),
        .data_out (acknowledge_synced)
    );

    synchronizer u_configured_sync (
        .clk      (clk_fabric),
        .data_in  (image_valid),
        .data_out (configured_synced)
    );

    // After the request falls, and after a fabric reset, the next request waits four cycles. The core can still
    // take the old request for 2.7 ns, and its acknowledge can take 9.5 ns to come back, where it would be
    // mistaken for the answer to a new request.
    assign start = ahb_hresetn & ~request & ~acknowledge_synced & (holdoff == 2'd0) & (dirty | ~configured_synced);

    always_ff @(posedge clk_fabric) begin
        if (!ahb_hresetn) begin
            request <= 1'b0;
            holdoff <= 2'd3;
            dirty <= 1'b0;
            carrying <= 1'b0;
        end else begin
            dirty <= config_written | (dirty & ~start);
            request <= start | (request & ~acknowledge_synced);
            // What a transfer carries counts as delivered once its handshake has returned low while the engine
            // holds an image. A transfer that the engine discards on leaving its reset leaves no image, so what it
            // carried goes on in the next transfer, which the missing image starts.
            carrying <= start ? (dirty | carrying) : (carrying & ~(~request & ~acknowledge_synced & configured_synced));
            if (request & acknowledge_synced) begin
                holdoff <= 2'd3;
            end else if (holdoff != 2'd0) begin
                holdoff <= holdoff - 2'd1;
            end
        end
    end

    assign pending = dirty | carrying;

    // holding register, left alone by the fabric reset
    clock_gate u_holding_gate (
        .clk         (clk_fabric),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding <= config_image;
    end

    // image, core side
    synchronizer u_request_sync (
        .clk      (clk_core),
        .data_in  (request),
        .data_out (request_synced)
    );

    // The engine takes a request only once it has seen the request low after its own reset. A request found
    // high on leaving reset was raised before the reset ended, or by a fabric side not yet reset, so it is
    // acknowledged without being taken, and the fabric side then sends an image copied after the reset.
    assign take = request_synced & ~acknowledge & armed;

    // At power-up core_reset is unknown until the first clk_core edge, so the three registers that the fabric
    // side reads also take released, which rst_core_n clears without a clock. Nothing then rises at that edge.
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
            image_valid <= 1'b0;
            armed <= 1'b0;
        end else begin
            acknowledge <= request_synced & released;
            image_valid <= (image_valid | take) & released;
            armed <= armed | ~request_synced;
        end
    end

    clock_gate u_image_gate (
        .clk         (clk_core),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (image_clk)
    );

    always_ff @(posedge image_clk) begin
        image <= holding;
    end

    // status, core side
    synchronizer u_status_acknowledge_sync (
        .clk      (clk_core),
        .data_in  (status_acknowledge),
        .data_out (status_acknowledge_synced)
    );

    // After the request falls, and after a core reset, the next request waits 13 cycles. The fabric can still
    // take the old request for 5.9 ns, and its acknowledge can take 11.1 ns to come back, where it would be
    // mistaken for the answer to a new request.
    assign status_start = ~core_reset & ~status_request & ~status_acknowledge_synced & (status_holdoff == 4'd0);

    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            status_request <= 1'b0;
            status_holdoff <= 4'd12;
        end else begin
            status_request <= (status_start & released) | (status_request & ~status_acknowledge_synced);
            if (status_request & status_acknowledge_synced) begin
                status_holdoff <= 4'd12;
            end else if (status_holdoff != 4'd0) begin
                status_holdoff <= status_holdoff - 4'd1;
            end
        end
    end

    clock_gate u_status_held_gate (
        .clk         (clk_core),
        .enable      (status_start),
        .test_enable (scan_en),
        .gated_clk   (status_held_clk)
    );

    always_ff @(posedge status_held_clk) begin
        status_held <= {cur_framing, ref_framing, core_frames, core_busy, image_valid};
    end

    // status, fabric side
    synchronizer u_status_request_sync (
        .clk      (clk_fabric),
        .data_in  (status_request),
        .data_out (status_request_synced)
    );

    // The same rule on this side: a status request found high after ahb_hresetn, or raised by an engine not yet
    // reset, is acknowledged without being taken, and the engine then sends a status held after it.
    assign status_take = status_request_synced & ~status_acknowledge & status_armed;

    always_ff @(posedge clk_fabric) begin
        if (!ahb_hresetn) begin
            status_acknowledge <= 1'b0;
            status_armed <= 1'b0;
        end else begin
            status_acknowledge <= status_request_synced;
            status_armed <= status_armed | ~status_request_synced;
        end
    end

    clock_gate u_status_gate (
        .clk         (clk_fabric),
        .enable      (status_take | ~ahb_hresetn),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        if (!ahb_hresetn) begin
            status_image <= 20'd0;
        end else begin
            status_image <= status_held;
        end
    end

endmodule
