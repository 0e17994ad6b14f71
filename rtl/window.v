module window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         column_valid,
    input  wire [55:0]  column_data,
    input  wire [11:0]  column_x,
    input  wire [11:0]  column_y,
    input  wire         column_inside,
    output reg          window_valid,
    output wire [391:0] window_pixels,
    output reg  [11:0]  window_x,
    output reg  [11:0]  window_y,
    output reg          window_inside
);

    always @(posedge clk) begin
        if (!rst_n) window_valid <= 1'b0;
        else        window_valid <= column_valid;
    end

    wire shift_clock;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (column_valid),
        .test_enable (test_enable),
        .gated_clk   (shift_clock)
    );

    // new column enters at c = 6
    reg [7:0] window_column [0:6][0:6];

    integer r, c;

    always @(posedge shift_clock) begin
        for (r = 0; r < 7; r = r + 1) begin
            for (c = 0; c < 6; c = c + 1)
                window_column[r][c] <= window_column[r][c+1];
            window_column[r][6] <= column_data[8*r +: 8];
        end
        window_x      <= column_x - 12'd3;
        window_inside <= column_inside;
    end

    // row number, clocked only when it changes
    wire [11:0] next_window_y = column_y - 12'd3;
    wire        window_y_clock;

    clock_gate u_window_y_gate (
        .clk         (clk),
        .enable      (column_valid & (next_window_y != window_y)),
        .test_enable (test_enable),
        .gated_clk   (window_y_clock)
    );

    always @(posedge window_y_clock) begin
        window_y <= next_window_y;
    end

    genvar gr, gc;
    generate
        for (gr = 0; gr < 7; gr = gr + 1) begin : row
            for (gc = 0; gc < 7; gc = gc + 1) begin : col
                assign window_pixels[8*(7*gr+gc) +: 8] = window_column[gr][gc];
            end
        end
    endgenerate

endmodule
