// 7x7 window (doc/spec.rst, Window; doc/units.rst, window).
//
// Each valid column (pixels of rows y-6 to y at x) shifts into the window:
// column x-6+c in bytes 7*r + c, row y-6+r. The window then holds columns
// x-6 to x, and its centre is (x-3, y-3). The centre and the border flag of
// the column ride along. The pixel bank loads on a clock gated by
// column_valid; window_valid is a reset control bit.

module window (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         column_valid,
    input  wire [55:0]  column_data,     // byte r: row y-6+r
    input  wire [11:0]  column_x,
    input  wire [11:0]  column_y,
    input  wire         column_inside,   // centre (x-3, y-3) lies inside the border
    output reg          window_valid,
    output wire [391:0] window_pixels,   // byte 7*r + c: row y-6+r, column x-6+c
    output reg  [11:0]  window_x,        // x - 3
    output reg  [11:0]  window_y,        // y - 3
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

    // pixels[r][c] as window_pixels; new column enters at c = 6
    reg [7:0] window_column [0:6][0:6];   // [r][c]

    integer r, c;

    always @(posedge shift_clock) begin
        for (r = 0; r < 7; r = r + 1) begin
            for (c = 0; c < 6; c = c + 1)
                window_column[r][c] <= window_column[r][c+1];
            window_column[r][6] <= column_data[8*r +: 8];
        end
        window_x      <= column_x - 12'd3;
        window_y      <= column_y - 12'd3;
        window_inside <= column_inside;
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
