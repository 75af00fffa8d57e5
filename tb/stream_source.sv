module stream_source (
    input  logic        clk,
    input  logic        reset_n,
    input  logic [31:0] seed,
    input  int          gap_percent,
    input  int          limit,
    input  int          restart,
    input  logic        ready,
    output logic        valid,
    output int          index
);

    logic [31:0] random_state = 32'h1;
    int dry_cycles = 0;
    logic fresh = 1'b1;

    initial begin
        valid = 1'b0;
        index = 0;
    end

    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // While reset_n is low the partial frame is dropped and the source rewinds to restart.
    always @(posedge clk) begin
        logic [31:0] draw;
        int next_index;
        logic offer;

        draw = next_random(random_state);
        next_index = index + ((valid === 1'b1 && ready === 1'b1) ? 1 : 0);

        if (reset_n !== 1'b1) begin
            random_state <= seed | 32'h1;
            valid <= 1'b0;
            index <= restart;
            dry_cycles <= 0;
            fresh <= 1'b1;
        end else begin
            random_state <= draw;

            // dry spells
            if (dry_cycles > 0) begin
                dry_cycles <= dry_cycles - 1;
            end else if (gap_percent > 0 && draw[31:22] < 10'd4) begin
                dry_cycles <= 8 + int'(draw[7:0] % 8'd96);
            end

            offer = next_index < limit;
            if (!fresh) begin
                offer = offer && dry_cycles == 0 && int'(draw[20:8] % 13'd100) >= gap_percent;
            end

            if (valid === 1'b1 && ready !== 1'b1) begin
                valid <= 1'b1;
            end else begin
                valid <= offer;
            end
            index <= next_index;
            fresh <= 1'b0;
        end
    end

endmodule
