module reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_en,
    output logic released,
    output logic core_reset
);

    reset_synchronizer u_synchronizer (
        .clk      (clk),
        .reset_n  (reset_n),
        .released (released)
    );

    // registered once more, so that every synchronous reset changes on the same edge
    always_ff @(posedge clk) begin
        core_reset <= ~released;
    end

endmodule
