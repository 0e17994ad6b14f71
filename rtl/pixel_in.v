module pixel_in (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        pix_valid_q,
    input  wire [7:0]  pix_data_q,
    input  wire [1:0]  pix_user_q,
    input  wire        pix_last_q,

    input  wire        slot_available,
    input  wire [1:0]  slot_tag,
    output reg         alloc,
    output wire [1:0]  alloc_tag,
    output wire [31:0] alloc_base,
    output wire [15:0] alloc_stride,
    output wire [3:0]  alloc_ratio,
    output reg  [7:0]  alloc_flags,

    output reg         flag_set,
    output reg  [1:0]  flag_tag,
    output reg  [7:0]  flag_bits,

    output reg         pix_valid,
    output reg  [7:0]  pix_data,
    output reg  [11:0] pix_x,
    output reg  [11:0] pix_y,
    output reg  [2:0]  pix_slot,
    output reg         pix_inside,
    output reg  [6:0]  line_words,
    output reg  [7:0]  fast_threshold,
    output reg  [7:0]  score_threshold,

    output reg         frame_start,
    output reg  [1:0]  frame_tag,
    output reg         band_release,
    output reg  [3:0]  release_band,
    output reg         frame_end,
    output reg         frame_truncated,

    output wire        busy
);

    // parser state: 0 idle, 1 to 12 bytes taken, 13 discarding up to tlast
    reg  [3:0]  packet_count;
    reg  [95:0] packet_bytes;
    reg         pending_valid;
    reg         frame_active;
    reg         rejected_seen;
    reg         no_slot_seen;

    // pending packet
    reg  [7:0]  pending_fast;
    reg  [7:0]  pending_score;
    reg  [6:0]  pending_words;
    reg  [6:0]  pending_last_word;
    reg  [11:0] pending_x_limit;
    reg  [11:0] pending_last_y;
    reg  [11:0] pending_y_limit;
    reg  [25:0] pending_base;
    reg  [9:0]  pending_stride;
    reg  [3:0]  pending_ratio;

    // position of the next pixel of the frame
    reg  [11:0] x;
    reg  [11:0] y;
    reg  [2:0]  slot;
    reg  [7:0]  band_row;
    reg  [3:0]  band;

    wire        config_byte;
    wire        start_byte;
    wire        pixel_byte;
    wire        frame_pixel;

    wire [15:0] field_width;
    wire [15:0] field_height;
    wire [31:0] field_base;
    wire [15:0] field_stride;
    wire        fields_ok;

    wire        packet_open;
    wire        overrun;
    wire        last_index;
    wire        store_byte;
    wire        accept;
    wire        reject_config;
    wire        reject_cut;

    wire        truncate;
    wire        start_accepted;
    wire        start_dropped;
    wire        start_ignored;

    wire        last_x;
    wire        last_y;
    wire        row_release;
    wire        normal_end;
    wire        line_error;

    wire        packet_clock;
    wire        pending_clock;
    wire        frame_clock;

    assign config_byte = pix_valid_q & pix_user_q[1];
    assign start_byte  = pix_valid_q & pix_user_q[0] & ~pix_user_q[1];
    assign pixel_byte  = pix_valid_q & ~pix_user_q[1];
    assign frame_pixel = pixel_byte & ~pix_user_q[0] & frame_active;

    // packet fields, byte 0 in the low bits after twelve shifts
    assign field_width  = packet_bytes[31:16];
    assign field_height = packet_bytes[47:32];
    assign field_base   = packet_bytes[79:48];
    assign field_stride = packet_bytes[95:80];

    assign fields_ok = field_width[4:0] == 5'd0
                     && field_width >= 16'd64
                     && field_width <= 16'd3840
                     && field_height >= 16'd64
                     && field_height <= 16'd2160
                     && field_base[5:0] == 6'd0
                     && field_stride[5:0] == 6'd0
                     && field_stride >= field_width
                     && pix_data_q[7:4] == 4'd0;

    assign packet_open   = packet_count != 4'd0;
    assign overrun       = packet_count == 4'd13;
    assign last_index    = packet_count == 4'd12;
    assign store_byte    = config_byte & (packet_count < 4'd12);
    assign accept        = config_byte & last_index & pix_last_q & fields_ok;
    assign reject_config = config_byte & ~overrun & (pix_last_q ^ last_index | last_index & ~fields_ok);
    assign reject_cut    = pixel_byte & packet_open & ~overrun;

    // frame starts and ends
    assign truncate       = frame_active & (config_byte | start_byte);
    assign start_accepted = start_byte & pending_valid & slot_available;
    assign start_dropped  = start_byte & pending_valid & ~slot_available;
    assign start_ignored  = start_byte & ~pending_valid;

    assign last_x      = x[11:5] == pending_last_word && &x[4:0];
    assign last_y      = y == pending_last_y;
    assign row_release = x == 12'd0 && band_row == 8'd16 && band != 4'd0;
    assign normal_end  = frame_pixel & last_x & last_y;
    assign line_error  = pix_last_q ^ last_x;

    // parser
    always @(posedge clk) begin
        if (!rst_n) begin
            packet_count <= 4'd0;
            pending_valid <= 1'b0;
        end else begin
            if (config_byte) begin
                if (pix_last_q) begin
                    packet_count <= 4'd0;
                end else if (last_index || overrun) begin
                    packet_count <= 4'd13;
                end else begin
                    packet_count <= packet_count + 4'd1;
                end
            end else if (pixel_byte) begin
                packet_count <= 4'd0;
            end

            if (accept) begin
                pending_valid <= 1'b1;
            end else if (start_byte || config_byte && !packet_open) begin
                pending_valid <= 1'b0;
            end
        end
    end

    clock_gate u_packet_gate (
        .clk         (clk),
        .enable      (store_byte),
        .test_enable (test_enable),
        .gated_clk   (packet_clock)
    );

    always @(posedge packet_clock) begin
        packet_bytes <= {pix_data_q, packet_bytes[95:8]};
    end

    clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (test_enable),
        .gated_clk   (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_fast      <= packet_bytes[7:0];
        pending_score     <= packet_bytes[15:8];
        pending_words     <= field_width[11:5];
        pending_last_word <= field_width[11:5] - 7'd1;
        pending_x_limit   <= field_width[11:0] - 12'd14;
        pending_last_y    <= field_height[11:0] - 12'd1;
        pending_y_limit   <= field_height[11:0] - 12'd14;
        pending_base      <= field_base[31:6];
        pending_stride    <= field_stride[15:6];
        pending_ratio     <= pix_data_q[3:0];
    end

    // frame state and collected flags
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_active <= 1'b0;
            rejected_seen <= 1'b0;
            no_slot_seen <= 1'b0;
        end else begin
            if (start_byte) begin
                frame_active <= start_accepted;
            end else if (config_byte || normal_end) begin
                frame_active <= 1'b0;
            end

            if (start_accepted) begin
                rejected_seen <= 1'b0;
                no_slot_seen <= 1'b0;
            end else begin
                rejected_seen <= rejected_seen | reject_config | reject_cut | start_ignored;
                no_slot_seen <= no_slot_seen | start_dropped;
            end
        end
    end

    // frame configuration, held from one accepted start to the next
    clock_gate u_frame_gate (
        .clk         (clk),
        .enable      (start_accepted),
        .test_enable (test_enable),
        .gated_clk   (frame_clock)
    );

    always @(posedge frame_clock) begin
        frame_tag       <= slot_tag;
        line_words      <= pending_words;
        fast_threshold  <= pending_fast;
        score_threshold <= pending_score;
        alloc_flags     <= {2'b00, no_slot_seen, rejected_seen | reject_cut, 3'b000, pix_last_q};
    end

    // position counters
    always @(posedge clk) begin
        if (start_accepted) begin
            x <= 12'd1;
        end else if (frame_pixel) begin
            if (last_x) begin
                x <= 12'd0;
            end else begin
                x <= x + 12'd1;
            end
        end
    end

    // row counters, clocked only where they load
    wire row_clock;

    clock_gate u_row_gate (
        .clk         (clk),
        .enable      (start_accepted | frame_pixel & last_x),
        .test_enable (test_enable),
        .gated_clk   (row_clock)
    );

    always @(posedge row_clock) begin
        if (start_accepted) begin
            y <= 12'd0;
            slot <= 3'd0;
            band_row <= 8'd0;
            band <= 4'd0;
        end else begin
            y <= y + 12'd1;
            slot <= slot == 3'd5 ? 3'd0 : slot + 3'd1;
            band_row <= band_row == 8'd191 ? 8'd0 : band_row + 8'd1;
            band <= band + {3'd0, band_row == 8'd191};
        end
    end

    // row number of the pixel outputs, clocked only when it changes
    wire [11:0] next_pix_y = start_accepted ? 12'd0 : y;
    wire        pix_y_clock;

    clock_gate u_pix_y_gate (
        .clk         (clk),
        .enable      (next_pix_y != pix_y),
        .test_enable (test_enable),
        .gated_clk   (pix_y_clock)
    );

    always @(posedge pix_y_clock) begin
        pix_y <= next_pix_y;
    end

    always @(posedge clk) begin
        pix_data <= pix_data_q;
        pix_x <= start_accepted ? 12'd0 : x;
        pix_slot <= start_accepted ? 3'd0 : slot;
        pix_inside <= frame_pixel
                    && x >= 12'd19 && x <= pending_x_limit
                    && y >= 12'd19 && y <= pending_y_limit;
        release_band <= normal_end ? band : band - 4'd1;
        frame_truncated <= truncate;
        flag_tag <= frame_tag;
        flag_bits <= {6'd0, truncate, ~truncate & line_error};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pix_valid <= 1'b0;
            frame_start <= 1'b0;
            band_release <= 1'b0;
            frame_end <= 1'b0;
            alloc <= 1'b0;
            flag_set <= 1'b0;
        end else begin
            pix_valid <= start_accepted | frame_pixel;
            frame_start <= start_accepted;
            band_release <= frame_pixel & (row_release | last_x & last_y);
            frame_end <= truncate | normal_end;
            alloc <= start_accepted;
            flag_set <= truncate | frame_pixel & line_error;
        end
    end

    assign alloc_tag    = frame_tag;
    assign alloc_base   = {pending_base, 6'd0};
    assign alloc_stride = {pending_stride, 6'd0};
    assign alloc_ratio  = pending_ratio;

    assign busy = frame_active | packet_open | pix_valid | frame_end | alloc | flag_set;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (packet_count <= 4'd13);
            assert (!(frame_active && packet_open));
            assert (!(accept && start_byte));
        end
    end

endmodule
