module descriptor (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         patch_ready,
    input  wire         patch_end,
    input  wire [11:0]  patch_x,
    input  wire [11:0]  patch_y,
    input  wire [1:0]   patch_tag,
    output wire         patch_read,
    output wire [4:0]   patch_row,
    input  wire         patch_row_valid,
    input  wire [255:0] patch_row_data,
    output wire         patch_done,

    output reg          write_valid,
    input  wire         write_ready,
    output reg          write_end,
    output wire [255:0] write_descriptor,
    output reg  [23:0]  write_position,
    output reg  [1:0]   write_tag,

    output wire         busy
);

    localparam READS_OUTSTANDING = 3'd4;

    // pair k compares sample a_k with sample b_k
    function integer pair_first;
        input integer k;
        begin
            pair_first = k % 64;
        end
    endfunction

    function integer pair_second;
        input integer k;
        integer step;
        begin
            case (k / 64)
                0: step = 1;
                1: step = 7;
                2: step = 8;
                default: step = 9;
            endcase
            pair_second = (k % 64 + step) % 64;
        end
    endfunction

    // patch control: a patch may start reading while the previous one is
    // still in its last comparison steps
    reg         reading;
    reg         pending;
    reg  [5:0]  request_row;
    reg  [5:0]  return_count;
    reg  [2:0]  outstanding;
    reg  [23:0] current_position;
    reg  [1:0]  current_tag;

    wire start = ~reading & patch_ready & ~patch_end;
    wire end_pass = ~reading & ~pending & patch_ready & patch_end & ~write_valid;
    wire all_returned = reading & (return_count == 6'd32);
    wire finish;

    // rows from 8 on wait for the previous result to leave, since the first
    // comparison step shifts the output register
    assign patch_read = reading & ~request_row[5] & (outstanding != READS_OUTSTANDING) & ((request_row[4:3] == 2'd0) | ~(write_valid | pending));
    assign patch_row = request_row[4:0];
    assign patch_done = all_returned | end_pass;

    always @(posedge clk) begin
        if (!rst_n) begin
            reading <= 1'b0;
            pending <= 1'b0;
            outstanding <= 3'd0;
        end else begin
            if (start) begin
                reading <= 1'b1;
            end else if (all_returned) begin
                reading <= 1'b0;
            end
            if (all_returned) begin
                pending <= 1'b1;
            end else if (finish) begin
                pending <= 1'b0;
            end
            outstanding <= outstanding + {2'd0, patch_read} - {2'd0, patch_row_valid};
        end
    end

    always @(posedge clk) begin
        if (start) begin
            request_row <= 6'd0;
            return_count <= 6'd0;
            current_position <= {patch_y, patch_x};
            current_tag <= patch_tag;
        end else begin
            if (patch_read) begin
                request_row <= request_row + 6'd1;
            end
            if (patch_row_valid) begin
                return_count <= return_count + 6'd1;
            end
        end
    end

    // row capture
    reg          row_valid;
    reg  [4:0]   row_number;
    reg  [255:0] row_pixels;
    wire         row_clk;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (patch_row_valid),
        .test_enable (test_enable),
        .gated_clk   (row_clk)
    );

    always @(posedge row_clk) begin
        row_pixels <= patch_row_data;
        row_number <= return_count[4:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
        end else begin
            row_valid <= patch_row_valid;
        end
    end

    // sums of four pixels
    reg         sum_valid;
    reg  [4:0]  sum_row;
    reg  [79:0] block_sum;
    wire        sum_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (row_valid),
        .test_enable (test_enable),
        .gated_clk   (sum_clk)
    );

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : sum
            wire [8:0] left = {1'b0, row_pixels[32 * column +: 8]} + {1'b0, row_pixels[32 * column + 8 +: 8]};
            wire [8:0] right = {1'b0, row_pixels[32 * column + 16 +: 8]} + {1'b0, row_pixels[32 * column + 24 +: 8]};

            always @(posedge sum_clk) begin
                block_sum[10 * column +: 10] <= {1'b0, left} + {1'b0, right};
            end
        end
    endgenerate

    always @(posedge sum_clk) begin
        sum_row <= row_number;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= row_valid;
        end
    end

    // sums over four rows
    reg         block_done;
    reg  [2:0]  block_row;
    reg  [95:0] block_total;
    wire        total_clk;

    clock_gate u_total_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (test_enable),
        .gated_clk   (total_clk)
    );

    generate
        for (column = 0; column < 8; column = column + 1) begin : total
            always @(posedge total_clk) begin
                if (sum_row[1:0] == 2'd0) begin
                    block_total[12 * column +: 12] <= {2'd0, block_sum[10 * column +: 10]};
                end else begin
                    block_total[12 * column +: 12] <= block_total[12 * column +: 12] + {2'd0, block_sum[10 * column +: 10]};
                end
            end
        end
    endgenerate

    always @(posedge total_clk) begin
        block_row <= sum_row[4:2];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            block_done <= 1'b0;
        end else begin
            block_done <= sum_valid & (sum_row[1:0] == 2'd3);
        end
    end

    // comparison steps, one block row of a_k at a time: the window holds
    // block rows by and by + 1 and sample 8(by + 2), with rows 0 and 1
    // kept for the wrap of the last two steps
    reg  [1:0]  tail;
    reg  [95:0] earlier_row;
    reg  [95:0] later_row;
    reg  [95:0] first_row;
    reg  [11:0] second_row_sample;

    wire compare = (block_done & (block_row >= 3'd2)) | (tail != 2'd0);
    wire shift = block_done | (tail == 2'd1);
    wire [11:0] next_sample = (tail == 2'd1) ? first_row[11:0] : (tail == 2'd2) ? second_row_sample : block_total[11:0];
    wire [203:0] window = {next_sample, later_row, earlier_row};

    always @(posedge clk) begin
        if (!rst_n) begin
            tail <= 2'd0;
        end else if (block_done & (block_row == 3'd7)) begin
            tail <= 2'd1;
        end else if (tail == 2'd1) begin
            tail <= 2'd2;
        end else begin
            tail <= 2'd0;
        end
    end

    wire shift_clk;

    clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (shift),
        .test_enable (test_enable),
        .gated_clk   (shift_clk)
    );

    always @(posedge shift_clk) begin
        earlier_row <= later_row;
        later_row <= (tail == 2'd1) ? first_row : block_total;
    end

    wire first_clk;
    wire second_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (block_done & (block_row == 3'd0)),
        .test_enable (test_enable),
        .gated_clk   (first_clk)
    );

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (block_done & (block_row == 3'd1)),
        .test_enable (test_enable),
        .gated_clk   (second_clk)
    );

    always @(posedge first_clk) begin
        first_row <= block_total;
    end

    always @(posedge second_clk) begin
        second_row_sample <= block_total[11:0];
    end

    // the pair rule repeats every eight samples, so the pairs of block row 0
    // fix the comparator inputs and each step shifts eight bits into each
    // quarter of the descriptor
    wire [31:0] bits;
    reg  [255:0] result;
    wire result_clk;

    genvar pair;
    generate
        for (pair = 0; pair < 32; pair = pair + 1) begin : comparison
            localparam integer K = 64 * (pair / 8) + pair % 8;
            localparam integer A = pair_first(K);
            localparam integer B = pair_second(K);

            assign bits[pair] = window[12 * A +: 12] < window[12 * B +: 12];
        end
    endgenerate

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (compare),
        .test_enable (test_enable),
        .gated_clk   (result_clk)
    );

    genvar quarter;
    generate
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : assemble
            always @(posedge result_clk) begin
                result[64 * quarter +: 64] <= {bits[8 * quarter +: 8], result[64 * quarter + 8 +: 56]};
            end
        end
    endgenerate

    assign write_descriptor = result;

    // list stream: the output fields are free once rows from 8 on have been
    // read, so they load with the last row and show with the last step
    assign finish = tail == 2'd2;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
        end else if (finish | end_pass) begin
            write_valid <= 1'b1;
        end else if (write_ready) begin
            write_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (all_returned) begin
            write_end <= 1'b0;
            write_position <= current_position;
            write_tag <= current_tag;
        end else if (end_pass) begin
            write_end <= 1'b1;
            write_tag <= patch_tag;
        end
    end

    assign busy = reading | pending | write_valid | row_valid | sum_valid | block_done | (tail != 2'd0);

    // checks
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!compare | ~write_valid);
            assert (!finish | ~write_valid);
            assert (!patch_row_valid | reading);
            assert (!patch_row_valid | (outstanding != 3'd0));
            assert (!shift | reading | pending);
            assert (!all_returned | ~write_valid);
        end
    end

endmodule
