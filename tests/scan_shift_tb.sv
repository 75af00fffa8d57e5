`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int FABRIC_CHAIN = 7;
    localparam realtime HALF_PERIOD = 2.5ns;
    localparam int SHOWN_MISMATCHES = 5;

    logic clk_core = 1'b0;
    logic clk_fabric = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

    int lengths [CHAINS];
    int longest;
    int cycles;
    int checked [CHAINS];
    int mismatches [CHAINS];
    bit stream [CHAINS][];

    // both clocks at the shift rate, clk_fabric a quarter period behind
    always #(HALF_PERIOD) clk_core = ~clk_core;

    initial begin
        #(HALF_PERIOD / 2);
        forever #(HALF_PERIOD) clk_fabric = ~clk_fabric;
    end

    // shift mode, every functional input held low and both resets released
    shiojiri_me dut (
        .clk_core      (clk_core),
        .rst_core_n    (1'b1),
        .clk_fabric    (clk_fabric),
        .ref_tvalid    (1'b0),
        .ref_tready    (),
        .ref_tdata     ('0),
        .ref_tlast     (1'b0),
        .col_valid     (1'b0),
        .col_ready     (),
        .col_data      ('0),
        .cur_tvalid    (1'b0),
        .cur_tready    (),
        .cur_tdata     ('0),
        .cur_tlast     (1'b0),
        .res_valid     (),
        .res_ready     (1'b0),
        .res_data      (),
        .ahb_hresetn   (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    ('0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     ('0),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hrdata    (),
        .ahb_hresp     (),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // A single one leads, then zeros to fill the longest chain, then random bits.
    // Flops start unknown, so nothing is checked before a chain has been filled once.
    task automatic shift_chain(input int chain);
        int seen;
        bit expected;
        bit parity;

        parity = lengths[chain] % 2;
        stream[chain] = new[cycles + 1];
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            stream[chain][cycle] = cycle == 1 ? 1'b1 : cycle <= longest ? 1'b0 : 1'($urandom);
        end

        for (int cycle = 1; cycle <= cycles + 1; cycle++) begin
            if (chain == FABRIC_CHAIN) begin
                @(negedge clk_fabric);
            end else begin
                @(negedge clk_core);
            end

            // scan_out after edge cycle - 1 holds the bit that entered lengths[chain] edges before
            seen = cycle - 1;
            if (seen >= lengths[chain]) begin
                expected = stream[chain][seen - lengths[chain] + 1] ^ parity;
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    mismatches[chain]++;
                    if (mismatches[chain] <= SHOWN_MISMATCHES) begin
                        $display("scan_shift_tb: chain %0d cycle %0d: scan_out is %b, %b expected", chain, seen,
                                 scan_out[chain], expected);
                    end
                end
            end

            if (cycle <= cycles) begin
                scan_in[chain] = stream[chain][cycle];
            end
        end
    endtask

    initial begin
        int failed;

        // chain lengths from the stitching report
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
                $fatal(1, "scan_shift_tb: no length for chain %0d", chain);
            end
            longest = lengths[chain] > longest ? lengths[chain] : longest;
        end
        cycles = 2 * longest;

        for (int chain = 0; chain < CHAINS; chain++) begin
            fork
                automatic int index = chain;
                shift_chain(index);
            join_none
        end
        wait fork;

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan_shift_tb: chain %0d: %0d flops, %s, %0d bits checked, %0d mismatches", chain, lengths[chain],
                     lengths[chain] % 2 ? "inverting" : "not inverting", checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] <= longest) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("scan_shift_tb: %0d of %0d chains fail", failed, CHAINS);
        end
        $display("scan_shift_tb: %0d passed, %0d failed", CHAINS - failed, failed);
        $finish;
    end

endmodule
