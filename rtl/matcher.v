module matcher #(
    parameter integer LANES = 8,
    parameter integer BROADCAST_COPIES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         write_valid,
    output wire         write_ready,
    input  wire         write_end,
    input  wire [255:0] write_descriptor,
    input  wire [23:0]  write_position,
    input  wire [1:0]   write_tag,

    output wire [1:0]   match_tag,
    input  wire [3:0]   match_ratio,

    output wire         desc_ram0_enable,
    output wire         desc_ram0_write,
    output wire [7:0]   desc_ram0_address,
    output wire [255:0] desc_ram0_write_data,
    input  wire [255:0] desc_ram0_read_data,

    output wire         desc_ram1_enable,
    output wire         desc_ram1_write,
    output wire [7:0]   desc_ram1_address,
    output wire [255:0] desc_ram1_write_data,
    input  wire [255:0] desc_ram1_read_data,

    output wire         pos_ram0_enable,
    output wire         pos_ram0_write,
    output wire [7:0]   pos_ram0_address,
    output wire [31:0]  pos_ram0_write_data,
    input  wire [31:0]  pos_ram0_read_data,

    output wire         pos_ram1_enable,
    output wire         pos_ram1_write,
    output wire [7:0]   pos_ram1_address,
    output wire [31:0]  pos_ram1_write_data,
    input  wire [31:0]  pos_ram1_read_data,

    output wire         result_valid,
    input  wire         result_ready,
    output wire [7:0]   result_index,
    output wire [7:0]   result_best_index,
    output wire [8:0]   result_best,
    output wire [8:0]   result_second,
    output wire         result_pass,

    output wire         done_valid,
    input  wire         done_ready,
    output wire [7:0]   done_n_cur,
    output wire [7:0]   done_n_prev,
    output wire [1:0]   done_tag,

    input  wire         pos_read,
    input  wire [7:0]   pos_read_current_address,
    input  wire [7:0]   pos_read_previous_address,
    output wire [31:0]  pos_read_current_data,
    output wire [31:0]  pos_read_previous_data,

    input  wire         list_release,
    output wire         busy
);

    localparam [2:0] ACCEPT = 3'd0;
    localparam [2:0] START = 3'd1;
    localparam [2:0] PRELOAD = 3'd2;
    localparam [2:0] PASS = 3'd3;
    localparam [2:0] FINISH = 3'd4;
    localparam [2:0] DRAIN = 3'd5;
    localparam [2:0] DONE = 3'd6;
    localparam [2:0] RELEASE = 3'd7;

    localparam [8:0] WIDTH = LANES[8:0];
    localparam [4:0] EMPTY = LANES[4:0];

    reg  [2:0] phase;
    reg        accepting;
    reg        list_current;
    reg  [7:0] write_count;
    reg  [7:0] n_cur;
    reg  [7:0] n_prev;
    reg  [1:0] frame_tag;
    reg  [3:0] ratio;
    reg        run;
    reg  [7:0] pass_length;
    reg  [7:0] pass_base;
    reg  [7:0] step;
    reg        replay;

    // list stream
    wire write_take;
    wire write_cur;

    assign write_ready = accepting;
    assign write_take = write_valid & write_ready;
    assign write_cur = write_take & ~write_end;
    assign match_tag = frame_tag;

    // broadcast issue, from the pass counters
    wire       issue_valid;
    wire       issue_first;
    wire       issue_copy;
    wire       issue_end;
    wire       issue_load;
    wire       last_step;
    wire [8:0] next_base;

    assign issue_valid = (phase == PASS) & (step < n_prev);
    assign issue_first = (phase == PASS) & (step == 8'd0);
    assign issue_end = (phase == FINISH) & (step == 8'd0);
    assign issue_copy = (issue_first & (pass_base != 8'd0)) | issue_end;
    assign issue_load = issue_first & ~replay;
    assign last_step = step == pass_length - 8'd1;
    assign next_base = {1'b0, pass_base} + WIDTH;

    // shadow loads for the pass after the one being issued
    wire       shadow_request;
    wire [8:0] shadow_target;
    reg        shadow_valid;
    reg  [7:0] shadow_address;
    reg  [3:0] shadow_lane;
    reg        shadow_arrive;
    reg  [3:0] shadow_arrive_lane;

    assign shadow_target = (phase == PRELOAD) ? {1'b0, step} : next_base + {1'b0, step};
    assign shadow_request = (((phase == PRELOAD) & run) | (phase == PASS)) & (step < WIDTH[7:0]) & (shadow_target < {1'b0, n_cur});

    // pipeline to the lanes: ram read, read register, broadcast register,
    // group counts, distance
    reg        ram_valid;
    reg        ram_first;
    reg        ram_copy;
    reg        ram_end;
    reg        ram_load;
    reg        read_valid;
    reg        read_first;
    reg        read_copy;
    reg        read_end;
    reg        read_load;
    reg        broadcast_valid;
    reg        broadcast_first;
    reg        broadcast_copy;
    reg        broadcast_end;
    reg        count_valid;
    reg        count_first;
    reg        count_copy;
    reg        count_end;
    reg        distance_valid;
    reg        distance_first;
    reg        distance_copy;
    reg        distance_end;
    reg  [7:0] distance_index;

    // result buffer state
    reg  [4:0] pointer;
    reg        head_occupied;
    reg        head_real;
    reg  [7:0] result_counter;
    reg        buffer_real;
    reg  [7:0] lane_base;
    reg        lanes_real;
    wire       real_result;
    wire       head_open;
    wire       move;
    wire       buffer_free;
    wire       squash;
    wire       commit;
    wire       copy;

    assign real_result = buffer_real & (result_counter < n_cur);
    assign head_open = ~head_occupied | ~head_real | result_ready;
    assign move = (pointer != EMPTY) & head_open;
    assign buffer_free = (pointer == EMPTY) | ((pointer == EMPTY - 5'd1) & move);
    // A pass whose first distance reaches the lanes before the buffer has
    // room for the results of the pass before it is dropped and issued again,
    // so the lanes keep those results and no pipeline stage has to stall. The
    // active registers were loaded on the first issue and are not loaded again.
    assign squash = distance_copy & ~buffer_free;
    assign commit = (distance_first | distance_copy) & ~squash;
    assign copy = distance_copy & buffer_free;

    // control
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= ACCEPT;
            accepting <= 1'b0;
            list_current <= 1'b0;
            write_count <= 8'd0;
            n_prev <= 8'd0;
            frame_tag <= 2'd0;
            step <= 8'd0;
            replay <= 1'b0;
        end else if (squash) begin
            phase <= distance_end ? FINISH : PASS;
            step <= 8'd0;
            replay <= 1'b1;
        end else begin
            if (issue_first | issue_end) begin
                replay <= 1'b0;
            end
            case (phase)
                ACCEPT: begin
                    accepting <= ~(write_take & write_end);
                    if (write_take) begin
                        frame_tag <= write_tag;
                    end
                    if (write_cur) begin
                        write_count <= write_count + 8'd1;
                    end
                    if (write_take & write_end) begin
                        phase <= START;
                    end
                end
                START: begin
                    step <= 8'd0;
                    phase <= PRELOAD;
                end
                PRELOAD: begin
                    step <= step + 8'd1;
                    if (step == WIDTH[7:0] - 8'd1) begin
                        step <= 8'd0;
                        phase <= run ? PASS : FINISH;
                    end
                end
                PASS: begin
                    step <= step + 8'd1;
                    if (last_step) begin
                        step <= 8'd0;
                        if (next_base >= {1'b0, n_cur}) begin
                            phase <= FINISH;
                        end
                    end
                end
                FINISH: begin
                    step <= 8'd1;
                    if (commit & distance_end) begin
                        phase <= DRAIN;
                    end
                end
                DRAIN: begin
                    if ((pointer == EMPTY) & ~head_occupied) begin
                        phase <= DONE;
                    end
                end
                DONE: begin
                    if (done_ready) begin
                        phase <= RELEASE;
                    end
                end
                default: begin
                    if (list_release) begin
                        list_current <= ~list_current;
                        n_prev <= n_cur;
                        write_count <= 8'd0;
                        accepting <= 1'b1;
                        phase <= ACCEPT;
                    end
                end
            endcase
        end
    end

    // frame figures and pass base
    always @(posedge clk) begin
        if (write_take & write_end) begin
            n_cur <= write_count;
        end
        if (phase == START) begin
            ratio <= match_ratio;
            run <= (n_prev >= 8'd2) & (n_cur != 8'd0);
            pass_length <= (n_prev > WIDTH[7:0]) ? n_prev : WIDTH[7:0];
        end
        if (squash) begin
            pass_base <= lane_base + WIDTH[7:0];
        end else if (phase == PRELOAD) begin
            pass_base <= 8'd0;
        end else if ((phase == PASS) & last_step) begin
            pass_base <= next_base[7:0];
        end
    end

    // shadow load pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            shadow_valid <= 1'b0;
            shadow_arrive <= 1'b0;
        end else begin
            shadow_valid <= shadow_request & ~squash;
            shadow_arrive <= shadow_valid & ~squash;
        end
    end

    always @(posedge clk) begin
        shadow_address <= shadow_target[7:0];
        shadow_lane <= step[3:0];
        shadow_arrive_lane <= shadow_lane;
    end

    // broadcast pipeline control
    always @(posedge clk) begin
        if (!rst_n || squash) begin
            ram_valid <= 1'b0;
            ram_first <= 1'b0;
            ram_copy <= 1'b0;
            ram_end <= 1'b0;
            ram_load <= 1'b0;
            read_valid <= 1'b0;
            read_first <= 1'b0;
            read_copy <= 1'b0;
            read_end <= 1'b0;
            read_load <= 1'b0;
            broadcast_valid <= 1'b0;
            broadcast_first <= 1'b0;
            broadcast_copy <= 1'b0;
            broadcast_end <= 1'b0;
            count_valid <= 1'b0;
            count_first <= 1'b0;
            count_copy <= 1'b0;
            count_end <= 1'b0;
            distance_valid <= 1'b0;
            distance_first <= 1'b0;
            distance_copy <= 1'b0;
            distance_end <= 1'b0;
        end else begin
            ram_valid <= issue_valid;
            ram_first <= issue_first;
            ram_copy <= issue_copy;
            ram_end <= issue_end;
            ram_load <= issue_load;
            read_valid <= ram_valid;
            read_first <= ram_first;
            read_copy <= ram_copy;
            read_end <= ram_end;
            read_load <= ram_load;
            broadcast_valid <= read_valid;
            broadcast_first <= read_first;
            broadcast_copy <= read_copy;
            broadcast_end <= read_end;
            count_valid <= broadcast_valid;
            count_first <= broadcast_first;
            count_copy <= broadcast_copy;
            count_end <= broadcast_end;
            distance_valid <= count_valid;
            distance_first <= count_first;
            distance_copy <= count_copy;
            distance_end <= count_end;
        end
    end

    always @(posedge clk) begin
        if (count_valid) begin
            distance_index <= count_first ? 8'd0 : distance_index + 8'd1;
        end
    end

    // read and broadcast registers
    wire         read_clock;
    wire         broadcast_clock;
    reg  [255:0] read_data;
    wire [255:0] broadcast_complement [0:BROADCAST_COPIES-1];

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (ram_valid),
        .test_enable (test_enable),
        .gated_clk   (read_clock)
    );

    clock_gate u_broadcast_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (test_enable),
        .gated_clk   (broadcast_clock)
    );

    always @(posedge read_clock) begin
        read_data <= list_current ? desc_ram0_read_data : desc_ram1_read_data;
    end

    // the broadcast holds the complement, so that it loads from the read
    // register's inverted flop output. It is kept in equal copies, each
    // driving its own group of lanes, so that a bit's load of one input per
    // lane is divided between them. The copies survive only because synthesis
    // keeps every register.
    genvar copy_index;
    generate
        for (copy_index = 0; copy_index < BROADCAST_COPIES; copy_index = copy_index + 1) begin : broadcast
            reg [255:0] complement;

            always @(posedge broadcast_clock) begin
                complement <= ~read_data;
            end

            assign broadcast_complement[copy_index] = complement;
        end
    endgenerate

    // lanes
    wire [255:0] shadow_data;
    wire [8:0]   lane_best [0:LANES-1];
    wire [8:0]   lane_second [0:LANES-1];
    wire [7:0]   lane_index [0:LANES-1];
    wire         update;
    wire         active_load;

    // The shadows load from the current list's ram through the list
    // multiplexer alone, without a read register, because that path has more
    // than half a period to spare.
    assign shadow_data = list_current ? desc_ram1_read_data : desc_ram0_read_data;
    assign update = distance_valid & ~squash;
    assign active_load = read_valid & read_first & read_load;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            match_lane u_lane (
                .clk                  (clk),
                .test_enable          (test_enable),
                .shadow_load          (shadow_arrive & (shadow_arrive_lane == lane[3:0])),
                .shadow_data          (shadow_data),
                .active_load          (active_load),
                .broadcast_complement (broadcast_complement[lane * BROADCAST_COPIES / LANES]),
                .count_enable         (broadcast_valid),
                .update               (update),
                .first                (distance_first),
                .index                (distance_index),
                .best                 (lane_best[lane]),
                .second               (lane_second[lane]),
                .best_index           (lane_index[lane])
            );
        end
    endgenerate

    // result buffer
    wire       buffer_clock;
    wire [12:0] scaled_second;
    reg  [8:0] slot_best [0:LANES-1];
    reg  [8:0] slot_second [0:LANES-1];
    reg  [7:0] slot_index [0:LANES-1];
    integer    slot;
    integer    entry;

    clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (copy),
        .test_enable (test_enable),
        .gated_clk   (buffer_clock)
    );

    always @(posedge buffer_clock) begin
        for (slot = 0; slot < LANES; slot = slot + 1) begin
            slot_best[slot] <= lane_best[slot];
            slot_second[slot] <= lane_second[slot];
            slot_index[slot] <= lane_index[slot];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer <= EMPTY;
            lanes_real <= 1'b0;
        end else begin
            if (copy) begin
                pointer <= 5'd0;
            end else if (move) begin
                pointer <= pointer + 5'd1;
            end
            if (commit & distance_first) begin
                lanes_real <= 1'b1;
            end else if (commit & distance_end) begin
                lanes_real <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (copy) begin
            result_counter <= lane_base;
            buffer_real <= lanes_real;
        end else if (move) begin
            result_counter <= result_counter + 8'd1;
        end
        if (commit & distance_first) begin
            lane_base <= distance_copy ? lane_base + WIDTH[7:0] : 8'd0;
        end
    end

    // head of the buffer, the result offered to the match output
    wire      head_clock;
    reg [8:0] slot_best_at;
    reg [8:0] slot_second_at;
    reg [7:0] slot_index_at;
    reg [7:0] head_index;
    reg [8:0] head_best;
    reg [8:0] head_second;
    reg [7:0] head_best_index;

    always @(*) begin
        slot_best_at = 9'd0;
        slot_second_at = 9'd0;
        slot_index_at = 8'd0;
        for (entry = 0; entry < LANES; entry = entry + 1) begin
            if (pointer == entry[4:0]) begin
                slot_best_at = slot_best[entry];
                slot_second_at = slot_second[entry];
                slot_index_at = slot_index[entry];
            end
        end
    end

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (move),
        .test_enable (test_enable),
        .gated_clk   (head_clock)
    );

    always @(posedge head_clock) begin
        head_real <= real_result;
        head_index <= result_counter;
        head_best <= slot_best_at;
        head_second <= slot_second_at;
        head_best_index <= slot_index_at;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_occupied <= 1'b0;
        end else if (head_open) begin
            head_occupied <= pointer != EMPTY;
        end
    end

    assign result_valid = head_occupied & head_real;
    assign result_index = head_index;
    assign result_best = head_best;
    assign result_second = head_second;
    assign result_best_index = head_best_index;
    assign scaled_second = ratio * result_second;
    assign result_pass = {1'b0, result_best, 3'd0} < scaled_second;

    // frame done
    assign done_valid = phase == DONE;
    assign done_n_cur = n_cur;
    assign done_n_prev = n_prev;
    assign done_tag = frame_tag;
    assign busy = phase != ACCEPT;

    // descriptor rams, the current list written and loaded into the shadows,
    // the previous one broadcast
    wire       cur_enable;
    wire [7:0] cur_address;

    assign cur_enable = write_cur | shadow_valid;
    assign cur_address = (phase == ACCEPT) ? write_count : shadow_address;

    assign desc_ram0_enable = list_current ? issue_valid : cur_enable;
    assign desc_ram0_write = ~list_current & write_cur;
    assign desc_ram0_address = list_current ? step : cur_address;
    assign desc_ram0_write_data = write_descriptor;

    assign desc_ram1_enable = list_current ? cur_enable : issue_valid;
    assign desc_ram1_write = list_current & write_cur;
    assign desc_ram1_address = list_current ? cur_address : step;
    assign desc_ram1_write_data = write_descriptor;

    // position rams, written with the list and read by the match output
    wire       position_enable;
    wire [7:0] position_address;

    assign position_enable = write_cur | pos_read;
    assign position_address = (phase == ACCEPT) ? write_count : pos_read_current_address;

    assign pos_ram0_enable = list_current ? pos_read : position_enable;
    assign pos_ram0_write = ~list_current & write_cur;
    assign pos_ram0_address = list_current ? pos_read_previous_address : position_address;
    assign pos_ram0_write_data = {8'd0, write_position};

    assign pos_ram1_enable = list_current ? position_enable : pos_read;
    assign pos_ram1_write = list_current & write_cur;
    assign pos_ram1_address = list_current ? position_address : pos_read_previous_address;
    assign pos_ram1_write_data = {8'd0, write_position};

    assign pos_read_current_data = list_current ? pos_ram1_read_data : pos_ram0_read_data;
    assign pos_read_previous_data = list_current ? pos_ram0_read_data : pos_ram1_read_data;

    // rules relied on
    reg [7:0] pass_cycles;
    reg       pass_clean;

    always @(posedge clk) begin
        if (!rst_n) begin
            pass_clean <= 1'b0;
        end else if (squash) begin
            pass_clean <= 1'b0;
        end else if (commit) begin
            pass_clean <= ~distance_end;
        end
        if (commit) begin
            pass_cycles <= 8'd1;
        end else begin
            pass_cycles <= pass_cycles + 8'd1;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(write_cur && shadow_valid));
            assert (!(write_cur && pos_read));
            assert (!(issue_valid && phase == ACCEPT));
            assert (!(write_ready && phase != ACCEPT));
            assert (!(list_release && phase != RELEASE));
            assert (!(write_cur && write_count == 8'd240));
            assert (!(copy && pass_clean && pass_cycles != pass_length));
        end
    end

endmodule
