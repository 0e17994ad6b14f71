module carry_save_tree #(
    parameter integer WIDTH = 16,
    parameter integer ROWS  = 3
) (
    input  wire [ROWS*WIDTH-1:0] rows,
    output wire [WIDTH-1:0]      sum_word,
    output wire [WIDTH-1:0]      carry_word
);

    // row count per level
    function integer rows_after;
        input integer start;
        input integer level;
        integer n, l;
        begin
            n = start;
            for (l = 0; l < level; l = l + 1) begin
                if (n > 2) n = 2 * (n / 3) + (n % 3);
            end
            rows_after = n;
        end
    endfunction

    // level count
    function integer levels_for;
        input integer start;
        integer n, l;
        begin
            n = start;
            l = 0;
            while (n > 2) begin
                n = 2 * (n / 3) + (n % 3);
                l = l + 1;
            end
            levels_for = l;
        end
    endfunction

    localparam integer LEVELS = levels_for(ROWS);

    // rows entering each level
    wire [ROWS*WIDTH-1:0] stage [0:LEVELS];

    assign stage[0] = rows;

    // 3:2 compression
    genvar l, g;
    generate
        for (l = 0; l < LEVELS; l = l + 1) begin : level
            localparam integer LEVEL_ROWS   = rows_after(ROWS, l);
            localparam integer GROUPS = LEVEL_ROWS / 3;
            localparam integer LEFT   = LEVEL_ROWS % 3;
            for (g = 0; g < GROUPS; g = g + 1) begin : group
                wire [WIDTH-1:0] x = stage[l][(3*g+0)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] y = stage[l][(3*g+1)*WIDTH +: WIDTH];
                wire [WIDTH-1:0] z = stage[l][(3*g+2)*WIDTH +: WIDTH];
                // the top carry is dropped, since the sum is modulo 2^WIDTH
                wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0])
                                          | (y[WIDTH-2:0] & z[WIDTH-2:0]);
                assign stage[l+1][(2*g+0)*WIDTH +: WIDTH] = x ^ y ^ z;
                assign stage[l+1][(2*g+1)*WIDTH +: WIDTH] = {majority, 1'b0};
            end
            for (g = 0; g < LEFT; g = g + 1) begin : pass
                assign stage[l+1][(2*GROUPS+g)*WIDTH +: WIDTH] =
                    stage[l][(3*GROUPS+g)*WIDTH +: WIDTH];
            end
            if (2 * GROUPS + LEFT < ROWS) begin : unused
                assign stage[l+1][ROWS*WIDTH-1:(2*GROUPS+LEFT)*WIDTH] =
                    {(ROWS-2*GROUPS-LEFT)*WIDTH{1'b0}};
            end
        end
    endgenerate

    // final pair
    generate
        if (ROWS == 1) begin : single
            assign sum_word   = rows[WIDTH-1:0];
            assign carry_word = {WIDTH{1'b0}};
        end else begin : pair
            assign sum_word   = stage[LEVELS][0 +: WIDTH];
            assign carry_word = stage[LEVELS][WIDTH +: WIDTH];
        end
    endgenerate

endmodule
