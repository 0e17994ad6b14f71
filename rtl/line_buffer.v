// Line buffers (doc/spec.rst, Window; doc/units.rst, line_buffer).
//
// Six previous rows live in three single-port 256x256 RAMs: line slot
// s = row mod 6 in u_line_ram(s/2) at word offset 120*(s mod 2); word k of a
// slot holds pixels 32k..32k+31, pixel 32k+n in bits 8n+7:8n. Each valid
// pixel (x, y) gives one column: the pixels at x of rows y-6..y-1 and the
// incoming pixel, registered.
//
// Word position. Pixels n = x mod 32 of word k = x div 32 read the six slot
// words of position k from slot_word (n = 0..27) or, for n = 28..31, from
// slot_tail, a copy of bytes 28..31 taken when pixel 27 arrives. That same
// pixel starts the prefetch of the next position (word k+1 of this row, or
// word 0 of the next row after the last word, line_words - 1):
//
//   cycle t    pixel n = 27: slot_tail <= bytes 28..31; RAM inputs <- read of
//              slots 0, 2, 4 (address k')
//   cycle t+1  the three RAMs read slots 0, 2, 4; RAM inputs <- read of slots
//              1, 3, 5 (address 120 + k')
//   cycle t+2  the three RAMs read slots 1, 3, 5; slot_word 0, 2, 4 <- read data
//   cycle t+3  slot_word 1, 3, 5 <- read data
//
// Pixels 28..31 come at t+1 at the earliest and use the tail, and pixel 0 of
// the next position at t+5 at the earliest, when every slot word is in.
//
// Write. Pixel n of the incoming row goes into byte n of `assembly`. After
// pixel 31 of a word it holds the whole word, and in the next cycle it
// is written over word k of the row six above (slot y mod 6), which was read
// during the previous position. The write cycle follows a pixel 31 and the
// reads follow a pixel 27 by one and two cycles; since x counts up by one
// per valid pixel within a frame and a frame starts at x = 0, a pixel 31 can
// never come zero or one cycle after a pixel 27, so a macro never gets a read
// and a write in one cycle: each gets two reads and at most one write per 32
// pixels. Reads of the next position come after the write of the position
// before, so every word is read after it was last written (both are asserted
// below in simulation).
//
// All RAM inputs come from flops and the read data goes straight into the
// slot_word flops before any logic. Rows at the top of a frame may hold the
// previous frame's data; those centres lie in the border.

module line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         pix_valid,
    input  wire [7:0]   pix_data,
    input  wire [11:0]  pix_x,
    input  wire [11:0]  pix_y,
    input  wire [2:0]   pix_slot,        // y mod 6
    input  wire         pix_inside,
    input  wire [6:0]   line_words,      // W / 32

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
    output reg  [55:0]  column_data,     // byte r: row y-6+r (byte 6 is the incoming pixel)
    output reg  [11:0]  column_x,
    output reg  [11:0]  column_y,
    output reg          column_inside
);

    // ------------------------------------------------------------------
    // position of the incoming pixel

    wire [4:0] pixel_n = pix_x[4:0];
    wire [6:0] word_k  = pix_x[11:5];

    wire prefetch_start = pix_valid & (pixel_n == 5'd27);
    wire word_complete  = pix_valid & (pixel_n == 5'd31);

    wire [6:0] next_word = (word_k == line_words - 7'd1) ? 7'd0 : word_k + 7'd1;

    // ------------------------------------------------------------------
    // RAM requests (all RAM inputs from flops)

    reg       read_even;        // this cycle the RAMs read slots 0, 2, 4
    reg       read_odd;         // this cycle the RAMs read slots 1, 3, 5
    reg       capture_odd;      // read data holds slots 1, 3, 5
    reg [6:0] read_word;        // word of the position being fetched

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

    // read data holds slots 0, 2, 4 in the cycle after read_even
    wire capture_even = read_odd;

    always @(posedge clk) begin
        if (prefetch_start) read_word <= next_word;
    end

    // requests for the next cycle
    wire       read_even_next = prefetch_start;
    wire       read_odd_next  = read_even;
    wire [2:0] write_next;      // per RAM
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

    // ------------------------------------------------------------------
    // write assembly: pixel n of the incoming word into byte n, each byte on
    // its own gated clock, so a pixel clocks 8 flops and not the whole word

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

    // ------------------------------------------------------------------
    // slot words (loaded straight from the RAM read data) and tails

    wire even_clock, odd_clock, tail_clock;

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

    // ------------------------------------------------------------------
    // column: byte n of each slot, rotated so that byte r is row y-6+r

    wire [255:0] slot_view0 = {slot_tail0, slot_word0[223:0]};
    wire [255:0] slot_view1 = {slot_tail1, slot_word1[223:0]};
    wire [255:0] slot_view2 = {slot_tail2, slot_word2[223:0]};
    wire [255:0] slot_view3 = {slot_tail3, slot_word3[223:0]};
    wire [255:0] slot_view4 = {slot_tail4, slot_word4[223:0]};
    wire [255:0] slot_view5 = {slot_tail5, slot_word5[223:0]};

    wire [47:0] slot_pixels = {slot_view5[8*pixel_n +: 8], slot_view4[8*pixel_n +: 8],
                               slot_view3[8*pixel_n +: 8], slot_view2[8*pixel_n +: 8],
                               slot_view1[8*pixel_n +: 8], slot_view0[8*pixel_n +: 8]};

    // row y-6+r lives in slot (y + r) mod 6
    reg [47:0] rows_above;
    integer r;
    reg [3:0] slot_of_row;

    always @* begin
        for (r = 0; r < 6; r = r + 1) begin
            slot_of_row = {1'b0, pix_slot} + r[3:0];
            if (slot_of_row >= 4'd6) slot_of_row = slot_of_row - 4'd6;
            rows_above[8*r +: 8] = slot_pixels[8*slot_of_row +: 8];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) column_valid <= 1'b0;
        else        column_valid <= pix_valid;
    end

    always @(posedge pixel_clock) begin
        column_data   <= {pix_data, rows_above};
        column_x      <= pix_x;
        column_y      <= pix_y;
        column_inside <= pix_inside;
    end

    // ------------------------------------------------------------------
    // checks

`ifdef FORMAL
    // Unit proof (SymbiYosys, k-induction) of the two access rules, under
    // assumptions on the pixel stream that pixel_in gives: the first valid
    // pixel after reset has x = 0; later ones have x = 0 (a new frame) or
    // x + 1 of the one before, wrapping to 0 at W = 32 * line_words; W is
    // from 64 to 3840 and changes only at x = 0. Proved with line_buffer as
    // the top (read_verilog -formal -DSYNTHESIS, a pass-through clock_gate
    // model, flatten, prep; mode prove, depth 20, smtbmc yices).
    reg        formal_past;
    reg        formal_seen;
    reg [11:0] formal_last_x;
    reg [6:0]  formal_last_words;
    reg [6:0]  formal_prefetch_k;      // word of the last pixel 27
    reg        formal_prefetched;      // a pixel 27 since reset
    initial formal_past = 1'b0;

    wire [11:0] formal_next_x = (formal_last_x[11:5] == formal_last_words - 7'd1 && formal_last_x[4:0] == 5'd31)
                                ? 12'd0 : formal_last_x + 12'd1;

    always @(posedge clk) begin
        formal_past <= 1'b1;
        if (!rst_n) formal_seen <= 1'b0;
        else if (pix_valid) begin
            formal_seen       <= 1'b1;
            formal_last_x     <= pix_x;
            formal_last_words <= line_words;
        end
        if (prefetch_start) formal_prefetch_k <= word_k;
        if (!rst_n) formal_prefetched <= 1'b0;
        else if (prefetch_start) formal_prefetched <= 1'b1;
    end

    always @* begin
        if (!formal_past) assume (!rst_n);
        if (rst_n && pix_valid) begin
            assume (line_words >= 7'd2 && line_words <= 7'd120);
            assume (word_k < line_words);
            assume (pix_x == 12'd0 ||
                    (formal_seen && pix_x == formal_next_x && line_words == formal_last_words));
        end
    end

    // rule 1: one access per macro per cycle
    always @* begin
        if (rst_n) assert (!((|write_next) && (read_even_next || read_odd_next)));
    end

    // rule 2: every slot word or tail that a pixel uses was read after the
    // last write of its address. Each word and tail carries the address it
    // was read from and a stale bit, set by a write of that address.
    reg [7:0] formal_access_address [0:2];   // address presented in the previous cycle
    reg [7:0] formal_word_address [0:5];
    reg [7:0] formal_tail_address [0:5];
    reg [5:0] formal_word_stale;
    reg [5:0] formal_tail_stale;
    integer   fs;

    function formal_hit;                     // a write of (RAM, address) this cycle
        input integer ram;
        input [7:0] address;
        begin
            formal_hit = ram_enable[ram] && ram_write[ram] && (ram_address[ram] == address);
        end
    endfunction

    always @(posedge clk) begin
        for (fs = 0; fs < 3; fs = fs + 1)
            formal_access_address[fs] <= ram_address[fs];
        if (!rst_n) begin
            formal_word_stale <= 6'd0;
            formal_tail_stale <= 6'd0;
        end else begin
            for (fs = 0; fs < 6; fs = fs + 1) begin
                if ((fs % 2 == 0) ? capture_even : capture_odd) begin
                    formal_word_address[fs] <= formal_access_address[fs/2];
                    formal_word_stale[fs]   <= formal_hit(fs/2, formal_access_address[fs/2]);
                end else begin
                    formal_word_stale[fs]   <= formal_word_stale[fs] | formal_hit(fs/2, formal_word_address[fs]);
                end
                if (prefetch_start) begin
                    formal_tail_address[fs] <= formal_word_address[fs];
                    formal_tail_stale[fs]   <= formal_word_stale[fs] | formal_hit(fs/2, formal_word_address[fs]);
                end else begin
                    formal_tail_stale[fs]   <= formal_tail_stale[fs] | formal_hit(fs/2, formal_tail_address[fs]);
                end
            end
        end
    end

    always @* begin
        if (rst_n && pix_valid) begin
            for (fs = 0; fs < 6; fs = fs + 1)
                assert (pixel_n < 5'd28 ? !formal_word_stale[fs] : !formal_tail_stale[fs]);
        end
    end

    // invariants that make the proof inductive
    wire [4:0] formal_last_n = formal_last_x[4:0];
    always @* begin
        if (formal_past && rst_n) begin
            // the last pixel 27 was in the word of the last pixel when that is 27..31
            if (formal_seen && formal_last_n >= 5'd27) begin
                assert (formal_prefetched);
                assert (formal_prefetch_k == formal_last_x[11:5]);
            end
            if (formal_prefetched) assert (read_word != formal_prefetch_k && read_word < 7'd120);
            if (formal_seen) assert (formal_last_words >= 7'd2 && formal_last_words <= 7'd120 &&
                                     formal_last_x[11:5] < formal_last_words);
            // the prefetch pipeline and the pixels beside it
            if (read_even)   assert (formal_seen && formal_last_n == 5'd27);
            if (read_odd)    assert (formal_seen && (formal_last_n == 5'd27 || formal_last_n == 5'd28 || formal_last_n == 5'd0));
            if (capture_odd) assert (formal_seen && (formal_last_n == 5'd27 || formal_last_n == 5'd28 ||
                                     formal_last_n == 5'd29 || formal_last_n == 5'd0 || formal_last_n == 5'd1));
            if (read_even || read_odd || capture_odd) assert (formal_prefetched);
            for (fs = 0; fs < 3; fs = fs + 1) begin
                if (read_even) assert (ram_enable[fs] && !ram_write[fs] && ram_address[fs] == {1'b0, read_word});
                if (read_odd)  assert (ram_enable[fs] && !ram_write[fs] && ram_address[fs] == 8'd120 + {1'b0, read_word}
                                       && formal_access_address[fs] == {1'b0, read_word});
                if (capture_odd) assert (formal_access_address[fs] == 8'd120 + {1'b0, read_word});
                // a write follows a pixel 31 and goes to the word of that pixel
                if (ram_enable[fs] && ram_write[fs])
                    assert (formal_seen && formal_last_n == 5'd31 &&
                            (ram_address[fs] == {1'b0, formal_last_x[11:5]} ||
                             ram_address[fs] == 8'd120 + {1'b0, formal_last_x[11:5]}));
                if (ram_enable[fs] && !ram_write[fs]) assert (read_even || read_odd);
            end
            // slot words hold the fetched position once the captures are done
            for (fs = 0; fs < 6; fs = fs + 1) begin
                assert (!formal_word_stale[fs]);
                if (formal_prefetched && !read_even && !read_odd && !capture_odd)
                    assert (formal_word_address[fs] == ((fs % 2) ? 8'd120 : 8'd0) + {1'b0, read_word});
                if (capture_odd && (fs % 2 == 0))
                    assert (formal_word_address[fs] == {1'b0, read_word});
                if (formal_tail_stale[fs])
                    assert (!(formal_seen && formal_last_n >= 5'd27 && formal_last_n <= 5'd30));
            end
        end
    end
`endif

    // simulation only

`ifndef SYNTHESIS
    /* verilator lint_off BLKSEQ */
    /* verilator lint_off WIDTHEXPAND */
    /* verilator lint_off UNUSEDSIGNAL */
    integer check_cycle;
    integer check_last_write [0:767];      // cycle of the last write, RAM*256 + address
    integer check_read_cycle [0:2];        // read issued by each RAM this cycle
    integer check_word_cycle [0:5];        // when each slot word was read
    integer check_word_address [0:5];
    integer check_tail_cycle [0:5];
    integer check_tail_address [0:5];
    integer check_i, check_s, check_index;
    reg [7:0] ram_address_seen [0:2];

    initial begin
        check_cycle = 0;
        for (check_i = 0; check_i < 768; check_i = check_i + 1)
            check_last_write[check_i] = -1;
        for (check_i = 0; check_i < 6; check_i = check_i + 1) begin
            check_word_cycle[check_i] = 0;
            check_word_address[check_i] = 0;
            check_tail_cycle[check_i] = 0;
            check_tail_address[check_i] = 0;
        end
    end

    always @(posedge clk) begin
        check_cycle <= check_cycle + 1;
        if (rst_n) begin
            // one access per macro per cycle
            for (check_i = 0; check_i < 3; check_i = check_i + 1) begin
                if (write_next[check_i] && (read_even_next || read_odd_next))
                    $error("line_buffer: RAM %0d asked for a read and a write in one cycle", check_i);
            end
            // words used by this pixel were read after their last write
            if (pix_valid) begin
                for (check_s = 0; check_s < 6; check_s = check_s + 1) begin
                    if (pixel_n < 5'd28) begin
                        check_index = (check_s / 2) * 256 + check_word_address[check_s];
                        if (check_last_write[check_index] >= check_word_cycle[check_s])
                            $error("line_buffer: slot %0d word at address %0d used after a write (read %0d, written %0d)",
                                   check_s, check_word_address[check_s], check_word_cycle[check_s],
                                   check_last_write[check_index]);
                    end else begin
                        check_index = (check_s / 2) * 256 + check_tail_address[check_s];
                        if (check_last_write[check_index] >= check_tail_cycle[check_s])
                            $error("line_buffer: slot %0d tail at address %0d used after a write (read %0d, written %0d)",
                                   check_s, check_tail_address[check_s], check_tail_cycle[check_s],
                                   check_last_write[check_index]);
                    end
                end
            end
        end
        // slot words captured at this edge: read in the previous cycle
        if (capture_even === 1'b1) begin
            for (check_s = 0; check_s < 6; check_s = check_s + 2) begin
                check_word_cycle[check_s]   = check_read_cycle[check_s/2];
                check_word_address[check_s] = ram_address_seen[check_s/2];
            end
        end
        if (capture_odd === 1'b1) begin
            for (check_s = 1; check_s < 6; check_s = check_s + 2) begin
                check_word_cycle[check_s]   = check_read_cycle[check_s/2];
                check_word_address[check_s] = ram_address_seen[check_s/2];
            end
        end
        if (prefetch_start === 1'b1) begin
            for (check_s = 0; check_s < 6; check_s = check_s + 1) begin
                check_tail_cycle[check_s]   = check_word_cycle[check_s];
                check_tail_address[check_s] = check_word_address[check_s];
            end
        end
        // accesses presented this cycle
        for (check_i = 0; check_i < 3; check_i = check_i + 1) begin
            if (ram_enable[check_i] === 1'b1 && ram_write[check_i] === 1'b1)
                check_last_write[check_i*256 + ram_address[check_i]] = check_cycle;
            if (ram_enable[check_i] === 1'b1 && ram_write[check_i] === 1'b0)
                check_read_cycle[check_i] = check_cycle;
        end
    end

    // address of the access each RAM performed in the previous cycle
    integer check_m;
    always @(posedge clk) begin
        for (check_m = 0; check_m < 3; check_m = check_m + 1)
            ram_address_seen[check_m] <= ram_address[check_m];
    end
    /* verilator lint_on UNUSEDSIGNAL */
    /* verilator lint_on WIDTHEXPAND */
    /* verilator lint_on BLKSEQ */
`endif

endmodule
