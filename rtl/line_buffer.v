module line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         pix_valid,
    input  wire [7:0]   pix_data,
    input  wire [11:0]  pix_x,
    input  wire [11:0]  pix_y,
    input  wire [2:0]   pix_slot,
    input  wire         pix_inside,
    input  wire [6:0]   line_words,

    output wire         line_ram0_enable,
    output wire         line_ram0_write,
    output wire [7:0]   line_ram0_address,
    output wire [255:0] line_ram0_write_data,
    input  wire [255:0] line_ram0_read_data,

    output wire         line_ram1_enable,
    output wire         line_ram1_write,
    output wire [7:0]   line_ram1_address,
    output wire [255:0] line_ram1_write_data,
    input  wire [255:0] line_ram1_read_data,

    output wire         line_ram2_enable,
    output wire         line_ram2_write,
    output wire [7:0]   line_ram2_address,
    output wire [255:0] line_ram2_write_data,
    input  wire [255:0] line_ram2_read_data,

    output reg          column_valid,
    output reg  [55:0]  column_data,
    output reg  [11:0]  column_x,
    output reg  [11:0]  column_y,
    output reg          column_inside
);

    // pixel position
    wire [4:0] pixel_n = pix_x[4:0];
    wire [6:0] word_k  = pix_x[11:5];

    wire prefetch_start = pix_valid & (pixel_n == 5'd27);
    wire word_complete  = pix_valid & (pixel_n == 5'd31);

    wire [6:0] next_word = (word_k == line_words - 7'd1) ? 7'd0 : word_k + 7'd1;

    // prefetch sequence
    reg       read_even;
    reg       read_odd;
    reg       capture_odd;
    reg [6:0] read_word;

    always @(posedge clk) begin
        if (!rst_n) begin
            read_even   <= 1'b0;
            read_odd    <= 1'b0;
            capture_odd <= 1'b0;
        end else begin
            read_even   <= prefetch_start;
            read_odd    <= read_even;
            capture_odd <= read_odd;
        end
    end

    wire capture_even = read_odd;

    always @(posedge clk) begin
        if (prefetch_start) read_word <= next_word;
    end

    // ram requests
    // pixel 27 starts the reads of the next word and pixel 31 the write of
    // this one, and since pixels count up from 0 in a frame, a write never
    // meets a read in one macro
    wire       read_even_next = prefetch_start;
    wire       read_odd_next  = read_even;
    wire [2:0] write_next;

    assign write_next[0] = word_complete & (pix_slot[2:1] == 2'd0);
    assign write_next[1] = word_complete & (pix_slot[2:1] == 2'd1);
    assign write_next[2] = word_complete & (pix_slot[2:1] == 2'd2);

    wire [7:0] write_address_next = (pix_slot[0] ? 8'd120 : 8'd0) + {1'b0, word_k};
    wire [7:0] read_address_next  = read_odd_next ? 8'd120 + {1'b0, read_word}
                                                  : {1'b0, next_word};

    reg [2:0] ram_enable;
    reg [2:0] ram_write;
    reg [7:0] ram_address [0:2];

    integer m;

    always @(posedge clk) begin
        if (!rst_n) begin
            ram_enable <= 3'b000;
            ram_write  <= 3'b000;
        end else begin
            for (m = 0; m < 3; m = m + 1) begin
                ram_enable[m] <= read_even_next | read_odd_next | write_next[m];
                ram_write[m]  <= write_next[m];
            end
        end
    end

    always @(posedge clk) begin
        for (m = 0; m < 3; m = m + 1)
            ram_address[m] <= write_next[m] ? write_address_next : read_address_next;
    end

    // write assembly
    wire pixel_clock;

    clock_gate u_pixel_gate (.clk(clk), .enable(pix_valid), .test_enable(test_enable), .gated_clk(pixel_clock));

    wire [255:0] assembly;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 32; byte_index = byte_index + 1) begin : assembly_byte
            wire byte_clock;
            clock_gate u_byte_gate (
                .clk         (clk),
                .enable      (pix_valid && pixel_n == byte_index),
                .test_enable (test_enable),
                .gated_clk   (byte_clock)
            );
            reg [7:0] assembly_value;
            always @(posedge byte_clock) begin
                assembly_value <= pix_data;
            end
            assign assembly[8*byte_index +: 8] = assembly_value;
        end
    endgenerate

    // ram ports
    assign line_ram0_enable     = ram_enable[0];
    assign line_ram0_write      = ram_write[0];
    assign line_ram0_address    = ram_address[0];
    assign line_ram0_write_data = assembly;
    assign line_ram1_enable     = ram_enable[1];
    assign line_ram1_write      = ram_write[1];
    assign line_ram1_address    = ram_address[1];
    assign line_ram1_write_data = assembly;
    assign line_ram2_enable     = ram_enable[2];
    assign line_ram2_write      = ram_write[2];
    assign line_ram2_address    = ram_address[2];
    assign line_ram2_write_data = assembly;

    // slot words and tails
    // pixels 28 to 31 read a copy of the top bytes taken at pixel 27, because
    // the prefetch started there overwrites the slot words before they are done
    wire even_clock;
    wire odd_clock;
    wire tail_clock;

    clock_gate u_even_gate (.clk(clk), .enable(capture_even),   .test_enable(test_enable), .gated_clk(even_clock));
    clock_gate u_odd_gate  (.clk(clk), .enable(capture_odd),    .test_enable(test_enable), .gated_clk(odd_clock));
    clock_gate u_tail_gate (.clk(clk), .enable(prefetch_start), .test_enable(test_enable), .gated_clk(tail_clock));

    reg [255:0] slot_word0, slot_word1, slot_word2, slot_word3, slot_word4, slot_word5;
    reg [31:0]  slot_tail0, slot_tail1, slot_tail2, slot_tail3, slot_tail4, slot_tail5;

    always @(posedge even_clock) begin
        slot_word0 <= line_ram0_read_data;
        slot_word2 <= line_ram1_read_data;
        slot_word4 <= line_ram2_read_data;
    end

    always @(posedge odd_clock) begin
        slot_word1 <= line_ram0_read_data;
        slot_word3 <= line_ram1_read_data;
        slot_word5 <= line_ram2_read_data;
    end

    always @(posedge tail_clock) begin
        slot_tail0 <= slot_word0[255:224];
        slot_tail1 <= slot_word1[255:224];
        slot_tail2 <= slot_word2[255:224];
        slot_tail3 <= slot_word3[255:224];
        slot_tail4 <= slot_word4[255:224];
        slot_tail5 <= slot_word5[255:224];
    end

    // column of the incoming pixel
    wire [255:0] slot_view0 = {slot_tail0, slot_word0[223:0]};
    wire [255:0] slot_view1 = {slot_tail1, slot_word1[223:0]};
    wire [255:0] slot_view2 = {slot_tail2, slot_word2[223:0]};
    wire [255:0] slot_view3 = {slot_tail3, slot_word3[223:0]};
    wire [255:0] slot_view4 = {slot_tail4, slot_word4[223:0]};
    wire [255:0] slot_view5 = {slot_tail5, slot_word5[223:0]};

    // slots 6 and 7 do not exist and read as zero, so that a slot index out
    // of range gives a known value
    wire [63:0] slot_pixels = {16'd0,
                               slot_view5[8*pixel_n +: 8], slot_view4[8*pixel_n +: 8],
                               slot_view3[8*pixel_n +: 8], slot_view2[8*pixel_n +: 8],
                               slot_view1[8*pixel_n +: 8], slot_view0[8*pixel_n +: 8]};

    // row y-6+r from slot (y + r) mod 6
    reg [47:0] rows_above;
    integer r;
    reg [3:0] slot_of_row;

    always @* begin
        for (r = 0; r < 6; r = r + 1) begin
            slot_of_row = {1'b0, pix_slot} + r[3:0];
            if (slot_of_row >= 4'd6) slot_of_row = slot_of_row - 4'd6;
            rows_above[8*r +: 8] = slot_pixels[8*slot_of_row[2:0] +: 8];
        end
    end

    // column register
    always @(posedge clk) begin
        if (!rst_n) column_valid <= 1'b0;
        else        column_valid <= pix_valid;
    end

    // rows above the top of a frame still hold the previous frame, which is
    // harmless because those centres lie in the border
    always @(posedge pixel_clock) begin
        column_data   <= {pix_data, rows_above};
        column_x      <= pix_x;
        column_inside <= pix_inside;
    end

    // row number, clocked only when it changes
    wire column_y_clock;

    clock_gate u_column_y_gate (
        .clk         (clk),
        .enable      (pix_valid & (pix_y != column_y)),
        .test_enable (test_enable),
        .gated_clk   (column_y_clock)
    );

    always @(posedge column_y_clock) begin
        column_y <= pix_y;
    end

    // access checks
    // these registers feed only the assertions, so synthesis removes them
    reg [7:0] issued_address [0:2];
    reg [7:0] word_address [0:5];
    reg [7:0] tail_address [0:5];
    reg [5:0] word_stale;
    reg [5:0] tail_stale;
    integer   slot;

    wire [2:0] ram_writes = ram_enable & ram_write;
    wire [5:0] capture_overwritten;
    wire [5:0] word_overwritten;
    wire [5:0] tail_overwritten;

    genvar slot_index;
    generate
        for (slot_index = 0; slot_index < 6; slot_index = slot_index + 1) begin : access_slot
            localparam integer RAM = slot_index / 2;
            assign capture_overwritten[slot_index] = ram_writes[RAM] && ram_address[RAM] == issued_address[RAM];
            assign word_overwritten[slot_index]    = ram_writes[RAM] && ram_address[RAM] == word_address[slot_index];
            assign tail_overwritten[slot_index]    = ram_writes[RAM] && ram_address[RAM] == tail_address[slot_index];
        end
    endgenerate

    always @(posedge clk) begin
        for (slot = 0; slot < 3; slot = slot + 1)
            issued_address[slot] <= ram_address[slot];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_stale <= 6'd0;
            tail_stale <= 6'd0;
        end else begin
            for (slot = 0; slot < 6; slot = slot + 1) begin
                if ((slot % 2 == 0) ? capture_even : capture_odd) begin
                    word_address[slot] <= issued_address[slot/2];
                    word_stale[slot]   <= capture_overwritten[slot];
                end else begin
                    word_stale[slot]   <= word_stale[slot] | word_overwritten[slot];
                end

                if (prefetch_start) begin
                    tail_address[slot] <= word_address[slot];
                    tail_stale[slot]   <= word_stale[slot] | word_overwritten[slot];
                end else begin
                    tail_stale[slot]   <= tail_stale[slot] | tail_overwritten[slot];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            for (slot = 0; slot < 3; slot = slot + 1)
                assert (!(write_next[slot] && (read_even_next || read_odd_next)));
            if (pix_valid) begin
                for (slot = 0; slot < 6; slot = slot + 1)
                    assert (pixel_n < 5'd28 ? !word_stale[slot] : !tail_stale[slot]);
            end
        end
    end

endmodule
