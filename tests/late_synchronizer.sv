module synchronizer #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    timeunit 1ns;
    timeprecision 1ps;

    logic [WIDTH-1:0] arrived;
    logic [WIDTH-1:0] first_stage;

    // every crossing arrives as late as its bound of one clk_core period allows
    always @(data_in) begin
        arrived <= #890ps data_in;
    end

    always_ff @(posedge clk) begin
        first_stage <= arrived;
        data_out <= first_stage;
    end

endmodule
