module fast_test (
    input  wire [391:0] window_pixels,
    input  wire [7:0]   fast_threshold,
    output wire         pass
);

    // ring offsets
    function integer ring_i;
        input integer n;
        begin
            case (n)
                0:       ring_i = 0;
                1:       ring_i = 1;
                2:       ring_i = 2;
                3:       ring_i = 3;
                4:       ring_i = 3;
                5:       ring_i = 3;
                6:       ring_i = 2;
                7:       ring_i = 1;
                8:       ring_i = 0;
                9:       ring_i = -1;
                10:      ring_i = -2;
                11:      ring_i = -3;
                12:      ring_i = -3;
                13:      ring_i = -3;
                14:      ring_i = -2;
                default: ring_i = -1;
            endcase
        end
    endfunction

    function integer ring_j;
        input integer n;
        begin
            case (n)
                0:       ring_j = -3;
                1:       ring_j = -3;
                2:       ring_j = -2;
                3:       ring_j = -1;
                4:       ring_j = 0;
                5:       ring_j = 1;
                6:       ring_j = 2;
                7:       ring_j = 3;
                8:       ring_j = 3;
                9:       ring_j = 3;
                10:      ring_j = 2;
                11:      ring_j = 1;
                12:      ring_j = 0;
                13:      ring_j = -1;
                14:      ring_j = -2;
                default: ring_j = -3;
            endcase
        end
    endfunction

    wire [7:0] centre = window_pixels[8*(7*3+3) +: 8];

    // brightness limits
    // the limits are 9 bits wide, because c + t can pass 255 and c - t can
    // go below 0, where no pixel is darker
    wire [8:0] bright_limit  = {1'b0, centre} + {1'b0, fast_threshold};
    wire [8:0] dark_limit    = {1'b0, centre} - {1'b0, fast_threshold};
    wire       dark_possible = ~dark_limit[8];

    // ring comparisons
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

    // nine in a row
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
