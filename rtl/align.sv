module align #(
    parameter int POSITIONS = 9,
    localparam int STRIP = POSITIONS > 9 ? 20 : 18
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               valid,
    input  logic [4:0]         offset,
    input  logic               lower_bank,
    input  logic [511:0]       bank_data,
    output logic [8*STRIP-1:0] strip
);

    logic [255:0]       lower_group;
    logic [255:0]       upper_group;
    logic [511:0]       joined;
    logic [8*STRIP-1:0] cut;
    logic               strip_clk;

    // lower group in pixels 0 to 31, the group to its right above it
    assign lower_group = lower_bank ? bank_data[511:256] : bank_data[255:0];
    assign upper_group = lower_bank ? bank_data[255:0] : bank_data[511:256];
    assign joined = {upper_group, lower_group};
    assign cut = joined[8*offset +: 8*STRIP];

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (valid),
        .test_enable (scan_en),
        .gated_clk   (strip_clk)
    );

    always_ff @(posedge strip_clk) begin
        strip <= cut;
    end

endmodule
