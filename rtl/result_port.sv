module result_port (
    input  logic              clk,
    input  logic              core_reset,
    input  logic              released,
    input  logic              scan_en,
    input  logic [1:0]        push,
    input  logic              last,
    input  logic [1:0][12:0]  vector,
    input  logic [1:0][17:0]  cost,
    input  logic [1:0][3:0]   clusters,
    input  logic [1:0]        early,
    input  logic [1:0][8:0]   column,
    input  logic [1:0][8:0]   row,
    input  logic              framing,
    output logic [1:0]        room,
    output logic              res_valid,
    input  logic              res_ready,
    output logic [63:0]       res_data
);

    // stored result fields, and above them the framing state (bit WIDTH of head and tail)
    localparam int WIDTH = 55;

    logic [1:0][WIDTH-1:0] word;

    // last flag on the step's final word
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            logic final_word;
            final_word = last & ((b == 1) | ~push[1]);
            word[b] = {final_word, row[b], column[b], early[b], clusters[b], cost[b], vector[b]};
        end
    end

    // two-entry buffer
    logic [1:0]       count;
    logic             offered;
    logic             pop;
    logic [1:0]       kept;
    logic [WIDTH-1:0] first_push;
    logic [WIDTH-1:0] second_push;
    logic [WIDTH:0]   head;
    logic [WIDTH:0]   tail;
    logic             head_load;
    logic             tail_load;
    logic             head_clk;
    logic             tail_clk;

    // pop is taken from offered, not from the port, because released clears asynchronously and must reach
    // no register or clock gate
    assign offered = (count != 2'd0) & ~core_reset;
    assign pop = offered & res_ready;
    assign kept = count - 2'(pop);
    assign first_push = push[0] ? word[0] : word[1];
    assign second_push = word[1];
    assign head_load = pop | ((count == 2'd0) & (|push));
    assign tail_load = |push;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        if (kept == 2'd0) begin
            head <= {framing, first_push};
        end else begin
            head <= tail;
        end
    end

    always_ff @(posedge tail_clk) begin
        if (kept == 2'd0) begin
            tail <= {framing, second_push};
        end else begin
            tail <= {framing, first_push};
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            count <= '0;
        end else begin
            count <= kept + 2'(push[0]) + 2'(push[1]);
        end
    end

    assign room = 2'd2 - count;
    assign res_valid = offered & released;
    assign res_data = {5'd0, head[54:36], head[WIDTH], head[35:13], 8'(signed'(head[12:7])), 8'(signed'(head[6:0]))};

    buffer_overflow : assert property (@(posedge clk) disable iff (core_reset !== 1'b0) 2'(push[0]) + 2'(push[1]) <= room);

endmodule
