module reset_x_tb;

    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES = 100;
    localparam int RUN_CYCLES = 400;
    localparam real FABRIC_PHASE_NS = 0.611;
    localparam real DRIVE_DELAY_NS = 0.1;

    localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
    localparam logic [11:0] ADDRESS_FRAME_SIZE = 12'h004;
    localparam logic [11:0] ADDRESS_CLUSTER_LIMIT = 12'h00C;
    localparam logic [11:0] ADDRESS_STATUS = 12'h018;

    // clocks
    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;

    initial begin
        forever begin
            #0.447 clk_core = 1'b1;
            #0.446 clk_core = 1'b0;
        end
    end

    initial begin
        #(FABRIC_PHASE_NS);
        forever begin
            #1.25 clk_fabric = 1'b1;
            #1.25 clk_fabric = 1'b0;
        end
    end

    // Every input starts unknown. Data inputs stay unknown whenever their valid or select is low.
    logic         rst_core_n;
    logic         ref_tvalid;
    logic         ref_tready;
    logic [255:0] ref_tdata;
    logic         ref_tlast;
    logic         col_valid;
    logic         col_ready;
    logic [63:0]  col_data;
    logic         cur_tvalid;
    logic         cur_tready;
    logic [127:0] cur_tdata;
    logic         cur_tlast;
    logic         res_valid;
    logic         res_ready;
    logic [63:0]  res_data;
    logic         ahb_hresetn;
    logic         ahb_hsel;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic         ahb_hwrite;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hready;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         scan_en;
    logic [7:0]   scan_in;
    logic [7:0]   scan_out;

    // single slave on the bus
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

    // checks of the control outputs, sampled in the middle of each cycle
    string phase = "in reset";
    logic core_checked = 1'b0;
    logic fabric_checked = 1'b0;
    int passed = 0;
    int failed = 0;
    int unknown_count [string];

    function automatic void check_known(input string name, input logic [7:0] value, input logic unknown);
        if (unknown) begin
            failed++;
            if (!unknown_count.exists(name)) begin
                unknown_count[name] = 0;
                $error("reset_x_tb: %s is unknown (%b) at %0.3f ns, %s", name, value, $realtime, phase);
            end
            unknown_count[name]++;
        end else begin
            passed++;
        end
    endfunction

    always @(negedge clk_core) begin
        if (core_checked) begin
            check_known("ref_tready", 8'(ref_tready), $isunknown(ref_tready));
            check_known("col_ready", 8'(col_ready), $isunknown(col_ready));
            check_known("cur_tready", 8'(cur_tready), $isunknown(cur_tready));
            check_known("res_valid", 8'(res_valid), $isunknown(res_valid));
            check_known("scan_out", scan_out, $isunknown(scan_out));
        end
    end

    always @(negedge clk_fabric) begin
        if (fabric_checked) begin
            check_known("ahb_hreadyout", 8'(ahb_hreadyout), $isunknown(ahb_hreadyout));
            check_known("ahb_hresp", 8'(ahb_hresp), $isunknown(ahb_hresp));
        end
    end

    // bus transfers, driven a little after the fabric edge
    task automatic bus_idle();
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr = 'x;
        ahb_hsize = 'x;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b1;
        ahb_haddr = address;
        ahb_hsize = 3'b010;
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        bus_idle();
        ahb_hwdata = data;
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        ahb_hwdata = 'x;
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = 1'b0;
        ahb_haddr = address;
        ahb_hsize = 3'b010;
        @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        bus_idle();
        @(posedge clk_fabric);
        data = ahb_hrdata;
    endtask

    // sequence
    logic [31:0] status;

    initial begin
        repeat (2) @(posedge clk_core);
        #(DRIVE_DELAY_NS);

        // both resets asserted, every stream idle and the result sink ready
        rst_core_n = 1'b0;
        ahb_hresetn = 1'b0;
        scan_en = 1'b0;
        ref_tvalid = 1'b0;
        col_valid = 1'b0;
        cur_tvalid = 1'b0;
        res_ready = 1'b1;
        bus_idle();

        // The ready outputs and res_valid fall at the first or second clk_core edge of the reset.
        fork
            begin
                repeat (3) @(posedge clk_core);
                core_checked = 1'b1;
            end
            begin
                repeat (2) @(posedge clk_fabric);
                fabric_checked = 1'b1;
            end
        join

        // ahb_hresetn is released by the bus just after a fabric edge, rst_core_n at any time
        repeat (4) @(posedge clk_fabric);
        #(DRIVE_DELAY_NS);
        ahb_hresetn = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk_core);
        #0.3;
        rst_core_n = 1'b1;
        phase = "after reset";

        // smallest frame, one cluster a block, then enable
        repeat (IDLE_CYCLES) @(posedge clk_core);
        phase = "while the configuration is written";
        bus_write(ADDRESS_FRAME_SIZE, {7'd0, 9'd2, 7'd0, 9'd4});
        bus_write(ADDRESS_CLUSTER_LIMIT, 32'd1);
        bus_write(ADDRESS_CONTROL, 32'd1);
        phase = "after the frame start, inputs idle";

        // the frame must be running, or the idle run after its start checked nothing
        repeat (RUN_CYCLES) @(posedge clk_core);
        bus_read(ADDRESS_STATUS, status);
        if ($isunknown(status[2:0]) || status[2:0] != 3'b110) begin
            failed++;
            $error("reset_x_tb: STATUS reads %b in bits 2:0, not configured and busy", status[2:0]);
        end else begin
            passed++;
        end
        repeat (4) @(negedge clk_core);

        foreach (unknown_count[name]) begin
            $display("reset_x_tb: %s unknown in %0d samples", name, unknown_count[name]);
        end
        $display("reset_x_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "reset_x_tb: control outputs unknown after reset");
        end
        $finish;
    end

    // a bench that hangs must not pass
    initial begin
        #5us;
        $fatal(1, "reset_x_tb: time-out at %0.3f ns", $realtime);
    end

endmodule
