// FAST segment test (doc/spec.rst, FAST test).
//
// Combinational; score_pipe registers the result in stage 1. Ring pixel p is
// brighter when p > c + t and darker when p < c - t (integer arithmetic, so
// c + t may exceed 255 and c - t may be negative). The test passes when at
// least 9 consecutive ring pixels, counted round the circle, are all brighter
// or all darker.

module fast_test (
    input  wire [391:0] window_pixels,   // byte 7*r + c: row cy-3+r, column cx-3+c
    input  wire [7:0]   fast_threshold,
    output wire         pass
);

    // ring index -> window offsets (i, j), doc/spec.rst table
    function integer ring_i;
        input integer n;
        begin
            case (n)
                0: ring_i = 0;   1: ring_i = 1;   2: ring_i = 2;   3: ring_i = 3;
                4: ring_i = 3;   5: ring_i = 3;   6: ring_i = 2;   7: ring_i = 1;
                8: ring_i = 0;   9: ring_i = -1;  10: ring_i = -2; 11: ring_i = -3;
                12: ring_i = -3; 13: ring_i = -3; 14: ring_i = -2; default: ring_i = -1;
            endcase
        end
    endfunction

    function integer ring_j;
        input integer n;
        begin
            case (n)
                0: ring_j = -3;  1: ring_j = -3;  2: ring_j = -2;  3: ring_j = -1;
                4: ring_j = 0;   5: ring_j = 1;   6: ring_j = 2;   7: ring_j = 3;
                8: ring_j = 3;   9: ring_j = 3;   10: ring_j = 2;  11: ring_j = 1;
                12: ring_j = 0;  13: ring_j = -1; 14: ring_j = -2; default: ring_j = -3;
            endcase
        end
    endfunction

    wire [7:0] centre = window_pixels[8*(7*3+3) +: 8];

    // c + t (0..510) and c - t (negative: nothing is darker)
    wire [8:0] bright_limit = {1'b0, centre} + {1'b0, fast_threshold};
    wire [8:0] dark_limit   = {1'b0, centre} - {1'b0, fast_threshold};
    wire       dark_possible = ~dark_limit[8];

    wire [15:0] brighter;
    wire [15:0] darker;

    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : ring
            wire [7:0] p = window_pixels[8*(7*(ring_j(n)+3) + (ring_i(n)+3)) +: 8];
            assign brighter[n] = {1'b0, p} > bright_limit;
            assign darker[n]   = dark_possible & (p < dark_limit[7:0]);
        end
    endgenerate

    // nine in a row, round the circle, starting at each index
    wire [23:0] brighter_twice = {brighter[7:0], brighter};
    wire [23:0] darker_twice   = {darker[7:0], darker};
    wire [15:0] bright_run;
    wire [15:0] dark_run;

    generate
        for (n = 0; n < 16; n = n + 1) begin : run
            assign bright_run[n] = &brighter_twice[n +: 9];
            assign dark_run[n]   = &darker_twice[n +: 9];
        end
    endgenerate

    assign pass = |bright_run | |dark_run;

endmodule
