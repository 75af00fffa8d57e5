module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_en,
    output logic core_reset
);

    logic first_stage;
    logic second_stage;

    // The two stages are the only asynchronous reset of the engine and are kept off the scan chains.
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Registered once more, so that the ready outputs and every synchronous reset change on the same edge.
    always_ff @(posedge clk) begin
        core_reset <= ~second_stage;
    end

endmodule
