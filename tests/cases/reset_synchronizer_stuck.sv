module reset_synchronizer (
    input  logic clk,
    input  logic reset_n,
    output logic released
);

    logic first_stage;
    logic second_stage;

    // planted fault: both stages have lost their asynchronous clear, so the engine never sees a reset
    always_ff @(posedge clk) begin
        first_stage <= 1'b1;
        second_stage <= first_stage;
    end

    assign released = second_stage;

endmodule
