// the low bits of the sums and the top bits of the helpers' fixed-width results
// are left unused on purpose
/* verilator lint_off UNUSEDSIGNAL */

module harris (
    input  wire         stage1_clock,
    input  wire         stage2_clock,
    input  wire         stage3_clock,
    input  wire [391:0] window_pixels,
    input  wire [7:0]   score_threshold,
    output wire [7:0]   code,
    output wire         above_threshold
);

    // window pixel at (i, j)
    function [7:0] pixel;
        input [391:0] window;
        input integer i;
        input integer j;
        begin
            pixel = window[8*(7*(j+3) + (i+3)) +: 8];
        end
    endfunction

    // folded square row
    function [35:0] square_row;
        input [15:0] u;
        input integer n;
        input integer i;
        integer k;
        begin
            square_row = 36'd0;
            square_row[2*i] = u[i];
            for (k = i + 1; k < n; k = k + 1)
                square_row[i+k+1] = u[i] & u[k];
        end
    endfunction

    // bits lo to hi-1
    function [35:0] span_mask;
        input integer lo;
        input integer hi;
        integer k;
        begin
            span_mask = 36'd0;
            for (k = lo; k < hi; k = k + 1)
                span_mask[k] = 1'b1;
        end
    endfunction

    // folded square row mask
    function [35:0] square_mask;
        input integer n;
        input integer i;
        input integer sh;
        begin
            square_mask = span_mask(2*i + sh, i + n + 1 + sh);
        end
    endfunction

    // least response with code t
    // the code rises with the response, so comparing the response against
    // this value replaces a compare of codes, and at t of 240 or more it lies
    // above every response that can occur
    function [30:0] threshold_r;
        input [7:0] t;
        reg [4:0] e_plus_1;
        begin
            e_plus_1 = t[7:3];
            if (t <= 8'd8)       threshold_r = 31'd1;
            else if (t <= 8'd16) threshold_r = 31'd2;
            else if (t <= 8'd20) threshold_r = 31'd3;
            else if (t <= 8'd24) threshold_r = 31'd4;
            else if (t <= 8'd26) threshold_r = 31'd5;
            else if (t <= 8'd28) threshold_r = 31'd6;
            else if (t <= 8'd30) threshold_r = 31'd7;
            else if (t <= 8'd32) threshold_r = 31'd8;
            else                 threshold_r = {28'd1, t[2:0]} << (e_plus_1 - 5'd4);
        end
    endfunction

    // stage 1 column sums
    localparam integer W_SQ = 20;
    localparam integer W_XY = 21;

    wire [6*3*W_SQ-1:0] rows_xx;
    wire [6*3*W_SQ-1:0] rows_yy;
    wire [(9*3+1)*W_XY-1:0] rows_xy;

    genvar jj, b;
    generate
        for (jj = 0; jj < 3; jj = jj + 1) begin : column_row
            // gradients at column 1
            wire [8:0] ix = {1'b0, pixel(window_pixels, 2, jj-1)} - {1'b0, pixel(window_pixels, 0, jj-1)};
            wire [8:0] iy = {1'b0, pixel(window_pixels, 1, jj)}   - {1'b0, pixel(window_pixels, 1, jj-2)};
            wire [7:0] ux = ix[7:0] ^ {8{ix[8]}};
            wire [7:0] uy = iy[7:0] ^ {8{iy[8]}};

            // squares
            // a negative difference x is squared as u*u + 2u + 1 with u = ~x, so
            // no negation sits ahead of the rows
            wire [35:0] sx0 = square_row({8'd0, ux}, 8, 0);
            wire [35:0] sx4 = square_row({8'd0, ux}, 8, 4);
            wire [35:0] sx15 = square_row({8'd0, ux}, 8, 1) | square_row({8'd0, ux}, 8, 5);
            wire [35:0] sx26 = square_row({8'd0, ux}, 8, 2) | square_row({8'd0, ux}, 8, 6);
            wire [35:0] sx37 = square_row({8'd0, ux}, 8, 3) | square_row({8'd0, ux}, 8, 7);
            wire [8:0]  sxs = {ux, 1'b1} & {9{ix[8]}};
            wire [35:0] sy0 = square_row({8'd0, uy}, 8, 0);
            wire [35:0] sy4 = square_row({8'd0, uy}, 8, 4);
            wire [35:0] sy15 = square_row({8'd0, uy}, 8, 1) | square_row({8'd0, uy}, 8, 5);
            wire [35:0] sy26 = square_row({8'd0, uy}, 8, 2) | square_row({8'd0, uy}, 8, 6);
            wire [35:0] sy37 = square_row({8'd0, uy}, 8, 3) | square_row({8'd0, uy}, 8, 7);
            wire [8:0]  sys = {uy, 1'b1} & {9{iy[8]}};

            assign rows_xx[(6*jj+0)*W_SQ +: W_SQ] = sx0[W_SQ-1:0];
            assign rows_xx[(6*jj+1)*W_SQ +: W_SQ] = sx4[W_SQ-1:0];
            assign rows_xx[(6*jj+2)*W_SQ +: W_SQ] = sx15[W_SQ-1:0];
            assign rows_xx[(6*jj+3)*W_SQ +: W_SQ] = sx26[W_SQ-1:0];
            assign rows_xx[(6*jj+4)*W_SQ +: W_SQ] = sx37[W_SQ-1:0];
            assign rows_xx[(6*jj+5)*W_SQ +: W_SQ] = {{(W_SQ-9){1'b0}}, sxs};
            assign rows_yy[(6*jj+0)*W_SQ +: W_SQ] = sy0[W_SQ-1:0];
            assign rows_yy[(6*jj+1)*W_SQ +: W_SQ] = sy4[W_SQ-1:0];
            assign rows_yy[(6*jj+2)*W_SQ +: W_SQ] = sy15[W_SQ-1:0];
            assign rows_yy[(6*jj+3)*W_SQ +: W_SQ] = sy26[W_SQ-1:0];
            assign rows_yy[(6*jj+4)*W_SQ +: W_SQ] = sy37[W_SQ-1:0];
            assign rows_yy[(6*jj+5)*W_SQ +: W_SQ] = {{(W_SQ-9){1'b0}}, sys};

            // signed product rows
            for (b = 0; b < 8; b = b + 1) begin : product_row
                wire [8:0] bits = {~(ix[8] & iy[b]), ix[7:0] & {8{iy[b]}}};
                assign rows_xy[(9*jj+b)*W_XY +: W_XY] = {{(W_XY-9){1'b0}}, bits} << b;
            end
            wire [8:0] top_bits = {ix[8] & iy[8], ~(ix[7:0] & {8{iy[8]}})};
            assign rows_xy[(9*jj+8)*W_XY +: W_XY] = {{(W_XY-9){1'b0}}, top_bits} << 8;
        end
    endgenerate

    // baugh-wooley constant of the three products
    localparam [W_XY-1:0] XY_CONSTANT = 3 * (21'd512 - 21'd131072);
    assign rows_xy[27*W_XY +: W_XY] = XY_CONSTANT;

    wire [W_SQ-1:0] column_xx_sum, column_xx_carry;
    wire [W_SQ-1:0] column_yy_sum, column_yy_carry;
    wire [W_XY-1:0] column_xy_sum, column_xy_carry;

    carry_save_tree #(.WIDTH(W_SQ), .ROWS(18)) u_tree_xx (
        .rows(rows_xx), .sum_word(column_xx_sum), .carry_word(column_xx_carry));
    carry_save_tree #(.WIDTH(W_SQ), .ROWS(18)) u_tree_yy (
        .rows(rows_yy), .sum_word(column_yy_sum), .carry_word(column_yy_carry));
    carry_save_tree #(.WIDTH(W_XY), .ROWS(28)) u_tree_xy (
        .rows(rows_xy), .sum_word(column_xy_sum), .carry_word(column_xy_carry));

    reg [W_SQ-1:0] stage1_column_xx_sum, stage1_column_xx_carry;
    reg [W_SQ-1:0] stage1_column_yy_sum, stage1_column_yy_carry;
    reg [W_XY-1:0] stage1_column_xy_sum, stage1_column_xy_carry;

    always @(posedge stage1_clock) begin
        stage1_column_xx_sum   <= column_xx_sum;
        stage1_column_xx_carry <= column_xx_carry;
        stage1_column_yy_sum   <= column_yy_sum;
        stage1_column_yy_carry <= column_yy_carry;
        stage1_column_xy_sum   <= column_xy_sum;
        stage1_column_xy_carry <= column_xy_carry;
    end

    // stage 2 window sums
    // the two earlier column sums are right only when the two earlier windows
    // were the pixels just before on the same row, which holds for every
    // centre inside the border
    reg [17:0] stage2_history1_xx, stage2_history2_xx;
    reg [17:0] stage2_history1_yy, stage2_history2_yy;
    reg [18:0] stage2_history1_xy, stage2_history2_xy;

    // column sums for later windows
    wire [17:0] column_xx = stage1_column_xx_sum[17:0] + stage1_column_xx_carry[17:0];
    wire [17:0] column_yy = stage1_column_yy_sum[17:0] + stage1_column_yy_carry[17:0];
    wire [18:0] column_xy = stage1_column_xy_sum[18:0] + stage1_column_xy_carry[18:0];

    wire [W_SQ-1:0] total_xx = stage1_column_xx_sum + stage1_column_xx_carry
                             + {2'b00, stage2_history1_xx} + {2'b00, stage2_history2_xx};
    wire [W_SQ-1:0] total_yy = stage1_column_yy_sum + stage1_column_yy_carry
                             + {2'b00, stage2_history1_yy} + {2'b00, stage2_history2_yy};
    wire [W_XY-1:0] total_xy = stage1_column_xy_sum + stage1_column_xy_carry
                             + {{2{stage2_history1_xy[18]}}, stage2_history1_xy}
                             + {{2{stage2_history2_xy[18]}}, stage2_history2_xy};

    wire [14:0] sxx = total_xx[19:5];
    wire [14:0] syy = total_yy[19:5];
    wire [15:0] sxy = total_xy[20:5];

    reg [14:0] stage2_sxx, stage2_syy;
    reg [15:0] stage2_sxx_plus_syy;
    reg [14:0] stage2_sxy_ones;
    reg        stage2_sxy_negative;

    always @(posedge stage2_clock) begin
        stage2_sxx          <= sxx;
        stage2_syy          <= syy;
        stage2_sxx_plus_syy <= {1'b0, sxx} + {1'b0, syy};
        stage2_sxy_ones     <= sxy[14:0] ^ {15{sxy[15]}};
        stage2_sxy_negative <= sxy[15];
        stage2_history1_xx  <= column_xx;
        stage2_history2_xx  <= stage2_history1_xx;
        stage2_history1_yy  <= column_yy;
        stage2_history2_yy  <= stage2_history1_yy;
        stage2_history1_xy  <= column_xy;
        stage2_history2_xy  <= stage2_history1_xy;
    end

    // stage 3 response tree
    // the tree sums x + 15 with x = 16*sxx*syy - 16*sxy^2 - (sxx+syy)^2, and
    // since only the trace term is floored, the response is (x + 15) >> 4
    localparam integer W_R = 36;
    localparam integer ROWS_R = 15 + 9 + 9 + 1;

    // negated row masks
    // a row r within mask m is negated as (r ^ m) - m, and every -m and the
    // +15 go into one constant row
    function [W_R-1:0] negated_mask;
        input integer r;
        begin
            if (r < 7)       negated_mask = square_mask(15, r, 4) | square_mask(15, r + 8, 4);
            else if (r == 7) negated_mask = square_mask(15, 7, 4);
            else if (r == 8) negated_mask = span_mask(4, 20);
            else if (r == 9) negated_mask = square_mask(16, 0, 0);
            else if (r == 10) negated_mask = square_mask(16, 8, 0);
            else             negated_mask = square_mask(16, r - 10, 0) | square_mask(16, r - 2, 0);
        end
    endfunction

    function [W_R-1:0] constant_row;
        input [W_R-1:0] plus;
        integer r;
        begin
            constant_row = plus;
            for (r = 0; r < 18; r = r + 1)
                constant_row = constant_row - negated_mask(r);
        end
    endfunction

    localparam [W_R-1:0] R_CONSTANT = constant_row(36'd15);

    wire [W_R*ROWS_R-1:0] rows_r;
    wire [15:0] u3 = {1'b0, stage2_sxy_ones};
    wire [15:0] v3 = stage2_sxx_plus_syy;

    genvar k;
    generate
        // sxx times syy
        for (k = 0; k < 15; k = k + 1) begin : product_rows
            assign rows_r[k*W_R +: W_R] =
                {{(W_R-15){1'b0}}, stage2_sxx & {15{stage2_syy[k]}}} << (k + 4);
        end
        // minus sxy squared
        for (k = 0; k < 8; k = k + 1) begin : sxy_square_rows
            wire [35:0] word = (k < 7) ? (square_row(u3, 15, k) | square_row(u3, 15, k + 8))
                                       : square_row(u3, 15, 7);
            assign rows_r[(15+k)*W_R +: W_R] = (word << 4) ^ negated_mask(k);
        end
        // sign correction of the square
        assign rows_r[23*W_R +: W_R] =
            ({20'd0, {stage2_sxy_ones, 1'b1} & {16{stage2_sxy_negative}}} << 4) ^ negated_mask(8);
        // minus trace squared
        for (k = 0; k < 9; k = k + 1) begin : sum_square_rows
            wire [35:0] word = (k == 0) ? square_row(v3, 16, 0)
                             : (k == 1) ? square_row(v3, 16, 8)
                             : (square_row(v3, 16, k - 1) | square_row(v3, 16, k + 7));
            assign rows_r[(24+k)*W_R +: W_R] = word ^ negated_mask(9 + k);
        end
        assign rows_r[33*W_R +: W_R] = R_CONSTANT;
    endgenerate

    wire [W_R-1:0] r_sum, r_carry;

    carry_save_tree #(.WIDTH(W_R), .ROWS(ROWS_R)) u_tree_r (
        .rows(rows_r), .sum_word(r_sum), .carry_word(r_carry));

    reg [W_R-1:0] stage3_r_sum, stage3_r_carry;
    reg [30:0]    stage3_threshold_r;

    always @(posedge stage3_clock) begin
        stage3_r_sum       <= r_sum;
        stage3_r_carry     <= r_carry;
        stage3_threshold_r <= threshold_r(score_threshold);
    end

    // stage 4 code and threshold
    wire [W_R-1:0] x_plus_15 = stage3_r_sum + stage3_r_carry;
    wire [31:0]    r_value   = x_plus_15[35:4];

    assign above_threshold = ~r_value[31] & (r_value[30:0] >= stage3_threshold_r);

    // leading one and mantissa
    wire [28:0] r_bits = r_value[28:0];
    reg  [28:0] ones_above;
    reg  [28:0] lead;
    reg  [4:0]  lead_position;
    reg  [2:0]  mantissa;
    reg  [31:0] padded;
    integer q;

    always @* begin
        ones_above[28] = 1'b0;
        for (q = 27; q >= 0; q = q - 1)
            ones_above[q] = ones_above[q+1] | r_bits[q+1];
        lead = r_bits & ~ones_above;
        padded = {r_bits, 3'b000};
        lead_position = 5'd0;
        mantissa = 3'd0;
        for (q = 0; q < 29; q = q + 1) begin
            lead_position = lead_position | ({5{lead[q]}} & q[4:0]);
            mantissa = mantissa | ({3{lead[q]}} & padded[q+2 -: 3]);
        end
    end

    assign code = {lead_position + 5'd1, mantissa};

endmodule

/* verilator lint_on UNUSEDSIGNAL */
