module reset_synchronizer (
    input  logic clk,
    input  logic reset_n,
    output logic released
);

    logic first_stage;
    logic second_stage;

    // the kit has no scan flop with an asynchronous clear, so these two stay off the scan chains
    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    assign released = second_stage;

endmodule
