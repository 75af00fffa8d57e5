module register_file (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic [62:0] config_image,
    output logic        config_written,
    input  logic        pending,
    input  logic [19:0] status_image
);

    localparam logic [2:0] CONTROL = 3'd0;
    localparam logic [2:0] FRAME_SIZE = 3'd1;
    localparam logic [2:0] LAMBDA = 3'd2;
    localparam logic [2:0] CLUSTER_LIMIT = 3'd3;
    localparam logic [2:0] STOP_MIN = 3'd4;
    localparam logic [2:0] STOP_SCALE = 3'd5;
    localparam logic [2:0] STATUS = 3'd6;
    localparam logic [2:0] UNMAPPED = 3'd7;

    logic        write_active;
    logic [2:0]  register_index;
    logic [5:0]  load;
    logic [5:0]  register_clk;

    logic        enable;
    logic        early_stop;
    logic [8:0]  frame_width;
    logic [8:0]  frame_height;
    logic [15:0] lambda;
    logic [3:0]  cluster_limit;
    logic [17:0] stop_min;
    logic [4:0]  stop_scale;

    logic [8:0]  width_clamped;
    logic [8:0]  height_clamped;
    logic [3:0]  limit_clamped;

    // zero wait states, always OKAY
    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // address phase
    always_ff @(posedge clk) begin
        if (!ahb_hresetn) begin
            write_active <= 1'b0;
        end else begin
            write_active <= ahb_hready & ahb_hsel & ahb_htrans[1] & ahb_hwrite;
        end
    end

    always_ff @(posedge clk) begin
        if (ahb_haddr[11:5] == 7'd0) begin
            register_index <= ahb_haddr[4:2];
        end else begin
            register_index <= UNMAPPED;
        end
    end

    // data phase writes, one clock gate a register
    assign config_written = write_active & (register_index < STATUS);

    for (genvar i = 0; i < 6; i++) begin : gate
        assign load[i] = ~ahb_hresetn | (write_active & (register_index == 3'(i)));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (load[i]),
            .test_enable (scan_en),
            .gated_clk   (register_clk[i])
        );
    end

    // clamps
    assign width_clamped = (ahb_hwdata[8:0] < 9'd4) ? 9'd4 : ahb_hwdata[8:0];
    assign height_clamped = (ahb_hwdata[24:16] < 9'd2) ? 9'd2 : ahb_hwdata[24:16];

    always_comb begin
        if (ahb_hwdata[3:0] == 4'd0) begin
            limit_clamped = 4'd1;
        end else if (ahb_hwdata[3:0] > 4'd12) begin
            limit_clamped = 4'd12;
        end else begin
            limit_clamped = ahb_hwdata[3:0];
        end
    end

    // registers
    always_ff @(posedge register_clk[CONTROL]) begin
        if (!ahb_hresetn) begin
            enable <= 1'b0;
            early_stop <= 1'b0;
        end else begin
            enable <= ahb_hwdata[0];
            early_stop <= ahb_hwdata[1];
        end
    end

    always_ff @(posedge register_clk[FRAME_SIZE]) begin
        if (!ahb_hresetn) begin
            frame_width <= 9'd480;
            frame_height <= 9'd270;
        end else begin
            frame_width <= width_clamped;
            frame_height <= height_clamped;
        end
    end

    always_ff @(posedge register_clk[LAMBDA]) begin
        if (!ahb_hresetn) begin
            lambda <= 16'd16;
        end else begin
            lambda <= ahb_hwdata[15:0];
        end
    end

    always_ff @(posedge register_clk[CLUSTER_LIMIT]) begin
        if (!ahb_hresetn) begin
            cluster_limit <= 4'd12;
        end else begin
            cluster_limit <= limit_clamped;
        end
    end

    always_ff @(posedge register_clk[STOP_MIN]) begin
        if (!ahb_hresetn) begin
            stop_min <= 18'd0;
        end else begin
            stop_min <= ahb_hwdata[17:0];
        end
    end

    always_ff @(posedge register_clk[STOP_SCALE]) begin
        if (!ahb_hresetn) begin
            stop_scale <= 5'd16;
        end else begin
            stop_scale <= ahb_hwdata[4:0];
        end
    end

    assign config_image = {stop_scale, stop_min, cluster_limit, lambda, frame_height, frame_width, early_stop, enable};

    // read data, from the registered address so that a read right after a write sees the new value
    always_comb begin
        case (register_index)
            CONTROL: ahb_hrdata = {30'd0, early_stop, enable};
            FRAME_SIZE: ahb_hrdata = {7'd0, frame_height, 7'd0, frame_width};
            LAMBDA: ahb_hrdata = {16'd0, lambda};
            CLUSTER_LIMIT: ahb_hrdata = {28'd0, cluster_limit};
            STOP_MIN: ahb_hrdata = {14'd0, stop_min};
            STOP_SCALE: ahb_hrdata = {27'd0, stop_scale};
            STATUS: ahb_hrdata = {status_image[17:2], 11'd0, status_image[19:18], status_image[1:0], pending};
            default: ahb_hrdata = 32'd0;
        endcase
    end

endmodule
