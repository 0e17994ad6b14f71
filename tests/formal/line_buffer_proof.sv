module line_buffer_proof (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pix_valid,
    input  wire [7:0]   pix_data,
    input  wire [11:0]  pix_x,
    input  wire [11:0]  pix_y,
    input  wire [2:0]   pix_slot,
    input  wire         pix_inside,
    input  wire [6:0]   line_words,
    input  wire [255:0] line_ram0_read_data,
    input  wire [255:0] line_ram1_read_data,
    input  wire [255:0] line_ram2_read_data
);

    line_buffer u_line_buffer (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_enable          (1'b0),
        .pix_valid            (pix_valid),
        .pix_data             (pix_data),
        .pix_x                (pix_x),
        .pix_y                (pix_y),
        .pix_slot             (pix_slot),
        .pix_inside           (pix_inside),
        .line_words           (line_words),
        .line_ram0_enable     (),
        .line_ram0_write      (),
        .line_ram0_address    (),
        .line_ram0_write_data (),
        .line_ram0_read_data  (line_ram0_read_data),
        .line_ram1_enable     (),
        .line_ram1_write      (),
        .line_ram1_address    (),
        .line_ram1_write_data (),
        .line_ram1_read_data  (line_ram1_read_data),
        .line_ram2_enable     (),
        .line_ram2_write      (),
        .line_ram2_address    (),
        .line_ram2_write_data (),
        .line_ram2_read_data  (line_ram2_read_data),
        .column_valid         (),
        .column_data          (),
        .column_x             (),
        .column_y             (),
        .column_inside        ()
    );

endmodule

// stream rules and invariants
// the module is bound into line_buffer, so that the invariants can name its
// prefetch state and the bookkeeping of its access assertions
module line_buffer_invariants (
    input wire        clk,
    input wire        rst_n,
    input wire        pix_valid,
    input wire [11:0] pix_x,
    input wire [6:0]  line_words,
    input wire [6:0]  word_k,
    input wire        prefetch_start,
    input wire        read_even,
    input wire        read_odd,
    input wire        capture_odd,
    input wire [6:0]  read_word,
    input wire [2:0]  ram_enable,
    input wire [2:0]  ram_write,
    input wire [7:0]  ram_address [0:2],
    input wire [7:0]  issued_address [0:2],
    input wire [7:0]  word_address [0:5],
    input wire [5:0]  word_stale,
    input wire [5:0]  tail_stale
);

    // stream history
    reg        started = 1'b0;
    reg        seen;
    reg [11:0] last_x;
    reg [6:0]  last_words;
    reg [6:0]  prefetch_word;
    reg        prefetched;

    wire [4:0]  last_n = last_x[4:0];
    wire        line_end = last_x[11:5] == last_words - 7'd1 && last_n == 5'd31;
    wire [11:0] next_x = line_end ? 12'd0 : last_x + 12'd1;

    always @(posedge clk) begin
        started <= 1'b1;
        if (!rst_n) begin
            seen       <= 1'b0;
            prefetched <= 1'b0;
        end else begin
            if (pix_valid) begin
                seen       <= 1'b1;
                last_x     <= pix_x;
                last_words <= line_words;
            end
            if (prefetch_start) begin
                prefetched    <= 1'b1;
                prefetch_word <= word_k;
            end
        end
    end

    // pixel stream rules
    // pixel_in sends x = 0 first after a reset, then either the next x or a
    // new frame at x = 0, and it changes the width only at x = 0
    always @* begin
        if (!started) assume (!rst_n);
        if (rst_n && pix_valid) begin
            assume (line_words >= 7'd2 && line_words <= 7'd120);
            assume (word_k < line_words);
            assume (pix_x == 12'd0 || (seen && pix_x == next_x && line_words == last_words));
        end
    end

    // stream and prefetch state
    integer index;

    always @* begin
        if (started && rst_n) begin
            if (seen && last_n >= 5'd27) begin
                assert (prefetched);
                assert (prefetch_word == last_x[11:5]);
            end
            if (prefetched) assert (read_word != prefetch_word && read_word < 7'd120);
            if (seen) assert (last_words >= 7'd2 && last_words <= 7'd120 && last_x[11:5] < last_words);

            if (read_even) assert (seen && last_n == 5'd27);
            if (read_odd) assert (seen && (last_n == 5'd27 || last_n == 5'd28 || last_n == 5'd0));
            if (capture_odd) assert (seen && (last_n == 5'd27 || last_n == 5'd28 || last_n == 5'd29 ||
                                              last_n == 5'd0 || last_n == 5'd1));
            if (read_even || read_odd || capture_odd) assert (prefetched);

            for (index = 0; index < 3; index = index + 1) begin
                if (read_even)
                    assert (ram_enable[index] && !ram_write[index] && ram_address[index] == {1'b0, read_word});
                if (read_odd)
                    assert (ram_enable[index] && !ram_write[index] && ram_address[index] == 8'd120 + {1'b0, read_word} &&
                            issued_address[index] == {1'b0, read_word});
                if (capture_odd)
                    assert (issued_address[index] == 8'd120 + {1'b0, read_word});
                if (ram_enable[index] && ram_write[index])
                    assert (seen && last_n == 5'd31 &&
                            (ram_address[index] == {1'b0, last_x[11:5]} ||
                             ram_address[index] == 8'd120 + {1'b0, last_x[11:5]}));
                if (ram_enable[index] && !ram_write[index])
                    assert (read_even || read_odd);
            end

            // slot words hold the fetched word once both captures are done
            for (index = 0; index < 6; index = index + 1) begin
                assert (!word_stale[index]);
                if (prefetched && !read_even && !read_odd && !capture_odd)
                    assert (word_address[index] == ((index % 2) ? 8'd120 : 8'd0) + {1'b0, read_word});
                if (capture_odd && (index % 2 == 0))
                    assert (word_address[index] == {1'b0, read_word});
                if (tail_stale[index])
                    assert (!(seen && last_n >= 5'd27 && last_n <= 5'd30));
            end
        end
    end

endmodule

bind line_buffer line_buffer_invariants u_invariants (.*);
