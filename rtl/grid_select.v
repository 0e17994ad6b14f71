module grid_select (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        centre_valid,
    input  wire        centre_first,
    input  wire [11:0] centre_x,
    input  wire [11:0] centre_y,
    input  wire [7:0]  centre_score,

    input  wire        frame_start,
    input  wire [1:0]  frame_tag,
    input  wire        band_release,
    input  wire [3:0]  release_band,
    input  wire        frame_end,
    input  wire        frame_truncated,

    output reg         push_valid,
    input  wire        push_ready,
    output reg         push_end,
    output reg  [11:0] push_x,
    output reg  [11:0] push_y,
    output reg  [1:0]  push_tag,

    output reg         flag_set_b,
    output reg  [1:0]  flag_tag_b,
    output wire [7:0]  flag_bits_b,

    output wire        busy
);

    localparam CELLS = 20;
    localparam CELL_INDEXES = 32;

    // frame at the pixel input, and whether the centre stream belongs to it
    reg          pixel_active;
    reg  [1:0]   pixel_tag;
    reg          live;

    // survivor waiting for its cell
    reg          survivor_valid;
    reg  [7:0]   survivor_score;
    reg  [7:0]   survivor_x;
    reg  [7:0]   survivor_y;
    reg  [4:0]   survivor_cell;
    reg  [3:0]   survivor_band;

    // two band registers: a band held and not released is still selecting or
    // waiting for its release, and a band held and released is moving to the queue
    reg  [1:0]   held;
    reg  [1:0]   released;
    reg          newest;
    reg  [1:0]   bank_tag  [0:1];
    reg  [3:0]   bank_band [0:1];
    reg  [CELLS-1:0] cell_valid [0:1];
    wire [23:0]  data0 [0:CELL_INDEXES-1];
    wire [23:0]  data1 [0:CELL_INDEXES-1];

    // frame ends waiting for their frame's bands
    reg  [1:0]   end_tag [0:3];
    reg  [1:0]   end_read;
    reg  [1:0]   end_write;
    reg  [2:0]   end_count;

    wire         survivor_load;
    wire         survivor_clock;
    wire [5:0]   cell_of_x;
    wire [5:0]   band_of_y;
    wire [5:0]   x_in_cell;
    wire [5:0]   y_in_band;

    wire         survive;
    wire         hit;
    wire         target;
    wire         allocate;
    wire [7:0]   stored_score;
    wire         stored_valid;
    wire         better;
    wire         write_cell;
    wire [CELLS-1:0] survivor_mask;

    wire [1:0]   move;
    wire         candidate;
    wire         candidate_valid;
    wire         end_pending;
    wire [1:0]   end_head;
    wire         candidate_first;
    wire         output_free;
    wire         take_bank;
    wire         take_end;
    reg  [4:0]   lowest0;
    reg  [4:0]   lowest1;
    wire [CELLS-1:0] first [0:1];
    wire [1:0]   pop;
    wire [1:0]   emptied;
    wire [23:0]  candidate_data;
    wire [4:0]   candidate_cell;
    wire [5:0]   cell_start;
    wire [5:0]   band_start;

    wire [1:0]   owned;
    wire [1:0]   release_hit;
    wire [1:0]   discard;
    wire [1:0]   allocated;
    wire [CELLS-1:0] remaining [0:1];
    wire [1:0]   drop;

    wire         output_clock;

    integer      i;
    genvar       b;
    genvar       c;

    // pixel side
    always @(posedge clk) begin
        if (!rst_n) begin
            pixel_active <= 1'b0;
            live <= 1'b0;
        end else begin
            if (frame_start) begin
                pixel_active <= 1'b1;
            end else if (frame_end) begin
                pixel_active <= 1'b0;
            end

            if (frame_end) begin
                live <= 1'b0;
            end else if (centre_valid && centre_first) begin
                live <= pixel_active;
            end
        end
    end

    always @(posedge clk) begin
        if (frame_start) begin
            pixel_tag <= frame_tag;
        end
    end

    // survivor stage
    assign survivor_load = centre_valid & live & ~frame_end & (centre_score != 8'd0);
    // a cell is three 64-pixel columns, so a position within it is kept in 8 bits
    assign cell_of_x = centre_x[11:6] / 6'd3;
    assign band_of_y = centre_y[11:6] / 6'd3;
    assign x_in_cell = centre_x[11:6] % 6'd3;
    assign y_in_band = centre_y[11:6] % 6'd3;

    always @(posedge clk) begin
        if (!rst_n) begin
            survivor_valid <= 1'b0;
        end else begin
            survivor_valid <= survivor_load;
        end
    end

    clock_gate u_survivor_gate (
        .clk         (clk),
        .enable      (survivor_load),
        .test_enable (test_enable),
        .gated_clk   (survivor_clock)
    );

    always @(posedge survivor_clock) begin
        survivor_score <= centre_score;
        survivor_x <= {x_in_cell[1:0], centre_x[5:0]};
        survivor_y <= {y_in_band[1:0], centre_y[5:0]};
        survivor_cell <= cell_of_x[4:0];
        survivor_band <= band_of_y[3:0];
    end

    // selection: a new band takes the register that does not hold the previous band
    assign survive  = survivor_valid & ~frame_end;
    assign hit      = held[newest] & ~released[newest] & (bank_band[newest] == survivor_band);
    assign target   = hit ? newest : held[newest] ? ~newest : newest;
    assign allocate = survive & ~hit;

    assign stored_score = newest ? data1[survivor_cell][23:16] : data0[survivor_cell][23:16];
    assign stored_valid = |(cell_valid[newest] & survivor_mask);
    assign better       = ~stored_valid | (survivor_score > stored_score);
    assign write_cell   = survive & (allocate | better);

    assign survivor_mask = {{(CELLS-1){1'b0}}, 1'b1} << survivor_cell;

    // queue order: older moving band, then the oldest frame end once its bands are gone
    assign move            = held & released;
    assign candidate       = move[~newest] ? ~newest : newest;
    assign candidate_valid = |move;
    assign end_pending     = end_count != 3'd0;
    assign end_head        = end_tag[end_read];
    assign candidate_first = candidate_valid & (~end_pending | bank_tag[candidate] == end_head);
    assign output_free     = ~push_valid | push_ready;
    assign take_bank       = output_free & candidate_first;
    assign take_end        = output_free & end_pending & ~candidate_first;

    // first cell of each register, chosen between them after the search
    always @(*) begin
        lowest0 = 5'd0;
        lowest1 = 5'd0;
        for (i = CELLS - 1; i >= 0; i = i - 1) begin
            if (cell_valid[0][i]) begin
                lowest0 = i[4:0];
            end
            if (cell_valid[1][i]) begin
                lowest1 = i[4:0];
            end
        end
    end

    assign candidate_data = candidate ? data1[lowest1] : data0[lowest0];
    assign candidate_cell = candidate ? lowest1 : lowest0;
    assign cell_start     = {1'b0, candidate_cell} * 6'd3;
    assign band_start     = {2'b00, bank_band[candidate]} * 6'd3;

    // band register state
    generate
        for (b = 0; b < 2; b = b + 1) begin : band_register

            assign owned[b] = held[b] & ~released[b] & (bank_tag[b] == pixel_tag);
            assign release_hit[b] = owned[b]
                                  & (band_release & (bank_band[b] <= release_band)
                                    | frame_end & ~frame_truncated);
            assign discard[b]   = owned[b] & frame_end & frame_truncated;
            assign allocated[b] = allocate & (target == b);
            // the popped cell is the lowest valid one, and the register empties with its last cell
            assign first[b]     = cell_valid[b] & ~(cell_valid[b] - {{(CELLS-1){1'b0}}, 1'b1});
            assign pop[b]       = take_bank & (candidate == b);
            assign remaining[b] = cell_valid[b] & ~(first[b] & {CELLS{pop[b]}});
            assign emptied[b]   = (cell_valid[b] & ~first[b]) == {CELLS{1'b0}}
                                & (pop[b] | first[b] == {CELLS{1'b0}});
            assign drop[b]      = allocated[b] & held[b] & ~emptied[b];

            always @(posedge clk) begin
                if (!rst_n) begin
                    held[b] <= 1'b0;
                    released[b] <= 1'b0;
                    cell_valid[b] <= {CELLS{1'b0}};
                end else if (allocated[b]) begin
                    held[b] <= 1'b1;
                    released[b] <= 1'b0;
                    cell_valid[b] <= survivor_mask;
                end else if (discard[b]) begin
                    held[b] <= 1'b0;
                    released[b] <= 1'b0;
                    cell_valid[b] <= {CELLS{1'b0}};
                end else begin
                    if (released[b] && emptied[b]) begin
                        held[b] <= 1'b0;
                    end
                    if (release_hit[b]) begin
                        released[b] <= 1'b1;
                    end
                    if (write_cell && target == b) begin
                        cell_valid[b] <= remaining[b] | survivor_mask;
                    end else begin
                        cell_valid[b] <= remaining[b];
                    end
                end
            end

            always @(posedge clk) begin
                if (allocated[b]) begin
                    bank_tag[b] <= pixel_tag;
                    bank_band[b] <= survivor_band;
                end
            end

            // one gated register per cell: score and the position within the cell
            for (c = 0; c < CELLS; c = c + 1) begin : cell_register

                reg  [23:0] data;
                wire        data_clock;

                clock_gate u_cell_gate (
                    .clk         (clk),
                    .enable      (write_cell && target == b && survivor_cell == c),
                    .test_enable (test_enable),
                    .gated_clk   (data_clock)
                );

                always @(posedge data_clock) begin
                    data <= {survivor_score, survivor_y, survivor_x};
                end

                if (b == 0) begin : first
                    assign data0[c] = data;
                end else begin : second
                    assign data1[c] = data;
                end

            end

        end

        // cell indexes past the last read as empty registers, so that the
        // five-bit survivor cell never selects an unknown value
        for (c = CELLS; c < CELL_INDEXES; c = c + 1) begin : cell_absent
            assign data0[c] = 24'd0;
            assign data1[c] = 24'd0;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            newest <= 1'b0;
        end else if (allocate) begin
            newest <= target;
        end
    end

    // frame ends
    always @(posedge clk) begin
        if (!rst_n) begin
            end_read <= 2'd0;
            end_write <= 2'd0;
            end_count <= 3'd0;
        end else begin
            if (frame_end) begin
                end_write <= end_write + 2'd1;
            end
            if (take_end) begin
                end_read <= end_read + 2'd1;
            end
            end_count <= end_count + {2'd0, frame_end} - {2'd0, take_end};
        end
    end

    always @(posedge clk) begin
        if (frame_end) begin
            end_tag[end_write] <= pixel_tag;
        end
    end

    // queue push register
    always @(posedge clk) begin
        if (!rst_n) begin
            push_valid <= 1'b0;
        end else if (output_free) begin
            push_valid <= take_bank | take_end;
        end
    end

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (take_bank | take_end),
        .test_enable (test_enable),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        push_end <= take_end;
        push_tag <= take_end ? end_head : bank_tag[candidate];
        push_y <= {band_start + {4'd0, candidate_data[15:14]}, candidate_data[13:8]};
        push_x <= {cell_start + {4'd0, candidate_data[7:6]}, candidate_data[5:0]};
    end

    // overflow of the dropped band's frame
    always @(posedge clk) begin
        if (!rst_n) begin
            flag_set_b <= 1'b0;
        end else begin
            flag_set_b <= |drop;
        end
    end

    always @(posedge clk) begin
        flag_tag_b <= bank_tag[target];
    end

    assign flag_bits_b = 8'b0000_0100;

    assign busy = (|held) | end_pending | push_valid | survivor_valid | flag_set_b;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(survivor_valid && frame_end && !frame_truncated));
            assert (!(survivor_load && (cell_of_x[5] || band_of_y[5:4] != 2'd0)));
            assert (!(survivor_load && (x_in_cell[5:2] != 4'd0 || y_in_band[5:2] != 4'd0)));
            assert (!(survive && held[newest] && released[newest] && bank_band[newest] == survivor_band
                      && bank_tag[newest] == pixel_tag));
            assert (!(allocated[0] && held[0] && !released[0]));
            assert (!(allocated[1] && held[1] && !released[1]));
            assert (!(move[0] && cell_valid[0] == {CELLS{1'b0}}));
            assert (!(move[1] && cell_valid[1] == {CELLS{1'b0}}));
            assert (!(frame_end && end_count == 3'd4 && !take_end));
            assert (!(release_hit[0] && allocated[0]));
            assert (!(release_hit[1] && allocated[1]));
        end
    end

endmodule
