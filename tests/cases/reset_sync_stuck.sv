module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_en,
    output logic core_reset
);

    logic first_stage;
    logic second_stage;

    // planted fault: both stages have lost their asynchronous clear, so the engine never sees a reset
    always_ff @(posedge clk) begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
    end

    always_ff @(posedge clk) begin
        core_reset <= ~second_stage;
    end

endmodule
