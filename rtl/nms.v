module nms (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         score_valid,
    input  wire [7:0]   score,
    input  wire [11:0]  score_x,
    input  wire [11:0]  score_y,
    input  wire [6:0]   line_words,

    output reg          score_ram_enable,
    output reg          score_ram_write,
    output reg  [7:0]   score_ram_address,
    output wire [255:0] score_ram_write_data,
    input  wire [255:0] score_ram_read_data,

    output reg          centre_valid,
    output reg          centre_first,
    output reg  [11:0]  centre_x,
    output reg  [11:0]  centre_y,
    output reg  [7:0]   centre_score,

    output wire         busy
);

    // stage a: input pixel position of each score
    reg          a_valid;
    reg  [7:0]   a_score;
    reg  [11:0]  a_x;
    reg  [11:0]  a_y;

    // stage b: tap extraction
    reg          b_valid;
    reg  [7:0]   b_score;
    reg  [11:0]  b_x;
    reg  [11:0]  b_y;

    // stage c: decision
    reg          c_valid;
    reg  [11:0]  c_x;
    reg  [11:0]  c_y;

    // rows y-2 (top) and y-1 (middle) of the current word, and row y being assembled
    reg  [255:0] top_word;
    reg  [255:0] middle_word;
    wire [255:0] row_word;
    reg  [15:0]  top_carry;
    reg  [7:0]   middle_carry;
    reg          top_reloaded;
    reg          middle_reloaded;
    reg          top_access;
    reg          middle_access;
    reg          top_data;
    reg          middle_data;

    // 3x3 neighbourhood, index 0 is the newest column
    reg  [7:0]   top0;
    reg  [7:0]   top1;
    reg  [7:0]   top2;
    reg  [7:0]   middle0;
    reg  [7:0]   middle1;
    reg  [7:0]   middle2;
    reg  [7:0]   bottom0;
    reg  [7:0]   bottom1;
    reg  [7:0]   bottom2;

    wire [4:0]   a_lane;
    wire [6:0]   a_word;
    wire         a_row_last;
    wire [6:0]   next_word;
    wire         read_top;
    wire         read_middle;
    wire         write_row;
    wire         top_slot;
    wire         middle_slot;

    wire [4:0]   b_lane;
    wire [7:0]   top_new;
    wire [7:0]   middle_new;

    wire         survive;

    wire         a_clock;
    wire         b_clock;
    wire         c_clock;
    wire         output_clock;
    wire         top_clock;
    wire         middle_clock;
    wire [31:0]  lane_clock;

    genvar n;

    // stage valids
    always @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            centre_valid <= 1'b0;
        end else begin
            a_valid <= score_valid;
            b_valid <= a_valid;
            c_valid <= b_valid;
            centre_valid <= c_valid;
        end
    end

    clock_gate u_a_gate (
        .clk         (clk),
        .enable      (score_valid),
        .test_enable (test_enable),
        .gated_clk   (a_clock)
    );

    // the score position is the window centre, three pixels behind the input pixel
    always @(posedge a_clock) begin
        a_score <= score;
        a_x <= score_x + 12'd3;
    end

    // row numbers, each clocked only when it changes
    wire [11:0] next_a_y = score_y + 12'd3;
    wire [11:0] next_centre_y = c_y - 12'd4;
    wire        a_y_clock;
    wire        b_y_clock;
    wire        c_y_clock;
    wire        centre_y_clock;

    clock_gate u_a_y_gate      (.clk(clk), .enable(score_valid & (next_a_y != a_y)),           .test_enable(test_enable), .gated_clk(a_y_clock));
    clock_gate u_b_y_gate      (.clk(clk), .enable(a_valid & (a_y != b_y)),                    .test_enable(test_enable), .gated_clk(b_y_clock));
    clock_gate u_c_y_gate      (.clk(clk), .enable(b_valid & (b_y != c_y)),                    .test_enable(test_enable), .gated_clk(c_y_clock));
    clock_gate u_centre_y_gate (.clk(clk), .enable(c_valid & (next_centre_y != centre_y)),     .test_enable(test_enable), .gated_clk(centre_y_clock));

    always @(posedge a_y_clock)      a_y <= next_a_y;
    always @(posedge b_y_clock)      b_y <= a_y;
    always @(posedge c_y_clock)      c_y <= b_y;
    always @(posedge centre_y_clock) centre_y <= next_centre_y;

    // ram requests
    assign a_lane      = a_x[4:0];
    assign a_word      = a_x[11:5];
    assign a_row_last  = a_word == line_words - 7'd1;
    assign next_word   = a_row_last ? 7'd0 : a_word + 7'd1;
    assign top_slot    = a_row_last ? ~a_y[0] : a_y[0];
    assign middle_slot = a_row_last ? a_y[0] : ~a_y[0];

    // lanes 29 and 30 fetch the next word early enough for back-to-back scores
    assign read_top    = a_valid && a_lane == 5'd29;
    assign read_middle = a_valid && a_lane == 5'd30;
    assign write_row   = b_valid && b_lane == 5'd31;

    always @(posedge clk) begin
        if (!rst_n) begin
            score_ram_enable <= 1'b0;
            score_ram_write <= 1'b0;
            top_access <= 1'b0;
            middle_access <= 1'b0;
            top_data <= 1'b0;
            middle_data <= 1'b0;
        end else begin
            score_ram_enable <= read_top | read_middle | write_row;
            score_ram_write <= write_row;
            top_access <= read_top;
            middle_access <= read_middle;
            top_data <= top_access;
            middle_data <= middle_access;
        end
    end

    always @(posedge clk) begin
        if (write_row) begin
            score_ram_address <= {b_y[0], b_x[11:5]};
        end else if (read_top) begin
            score_ram_address <= {top_slot, next_word};
        end else if (read_middle) begin
            score_ram_address <= {middle_slot, next_word};
        end
    end

    assign score_ram_write_data = row_word;

    // read words are registered straight from the ram
    clock_gate u_top_gate (
        .clk         (clk),
        .enable      (top_data),
        .test_enable (test_enable),
        .gated_clk   (top_clock)
    );

    always @(posedge top_clock) begin
        top_word <= score_ram_read_data;
        top_carry <= top_word[255:240];
    end

    clock_gate u_middle_gate (
        .clk         (clk),
        .enable      (middle_data),
        .test_enable (test_enable),
        .gated_clk   (middle_clock)
    );

    always @(posedge middle_clock) begin
        middle_word <= score_ram_read_data;
        middle_carry <= middle_word[255:248];
    end

    // lanes of the old word still to be used after a reload come from the carry
    always @(posedge clk) begin
        if (!rst_n) begin
            top_reloaded <= 1'b0;
            middle_reloaded <= 1'b0;
        end else begin
            if (top_data) begin
                top_reloaded <= 1'b1;
            end else if (b_valid && b_lane == 5'd0) begin
                top_reloaded <= 1'b0;
            end
            if (middle_data) begin
                middle_reloaded <= 1'b1;
            end else if (b_valid && b_lane == 5'd0) begin
                middle_reloaded <= 1'b0;
            end
        end
    end

    // stage b
    clock_gate u_b_gate (
        .clk         (clk),
        .enable      (a_valid),
        .test_enable (test_enable),
        .gated_clk   (b_clock)
    );

    always @(posedge b_clock) begin
        b_score <= a_score;
        b_x <= a_x;
    end

    assign b_lane = b_x[4:0];

    assign top_new = top_reloaded && b_lane == 5'd30 ? top_carry[7:0] :
                     top_reloaded && b_lane == 5'd31 ? top_carry[15:8] :
                     top_word[{b_lane, 3'b000} +: 8];

    assign middle_new = middle_reloaded && b_lane == 5'd31 ? middle_carry :
                        middle_word[{b_lane, 3'b000} +: 8];

    clock_gate u_c_gate (
        .clk         (clk),
        .enable      (b_valid),
        .test_enable (test_enable),
        .gated_clk   (c_clock)
    );

    always @(posedge c_clock) begin
        c_x <= b_x;
        top0 <= top_new;
        top1 <= top0;
        top2 <= top1;
        middle0 <= middle_new;
        middle1 <= middle0;
        middle2 <= middle1;
        bottom0 <= b_score;
        bottom1 <= bottom0;
        bottom2 <= bottom1;
    end

    // row assembly, one gated byte per lane
    generate
        for (n = 0; n < 32; n = n + 1) begin : lane

            reg  [7:0] data;

            clock_gate u_lane_gate (
                .clk         (clk),
                .enable      (b_valid && b_lane == n),
                .test_enable (test_enable),
                .gated_clk   (lane_clock[n])
            );

            always @(posedge lane_clock[n]) begin
                data <= b_score;
            end

            assign row_word[8*n+7:8*n] = data;

        end
    endgenerate

    // stage c: the centre is the middle of the 3x3 and lags one row and one pixel.
    // Rows above the frame are left from the previous frame, and at x = 0 the centre
    // is the last pixel of such a row when y = 1, so both are masked.
    assign survive = middle1 != 8'd0
                  && middle1 > top2
                  && middle1 > top1
                  && middle1 > top0
                  && middle1 > middle2
                  && middle1 >= middle0
                  && middle1 >= bottom2
                  && middle1 >= bottom1
                  && middle1 >= bottom0
                  && c_x != 12'd0
                  && c_y != 12'd0;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (c_valid),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        centre_first <= c_x == 12'd0 && c_y == 12'd0;
        centre_x <= c_x - 12'd4;
        centre_score <= survive ? middle1 : 8'd0;
    end

    assign busy = a_valid | b_valid | c_valid | centre_valid
                | score_ram_enable | top_data | middle_data;

    // the ram is single-port
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(read_top && read_middle));
            assert (!(read_top && write_row));
            assert (!(read_middle && write_row));
        end
    end

endmodule
