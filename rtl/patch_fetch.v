module patch_fetch #(
    parameter ROWS_OUTSTANDING = 32
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         test_enable,

    input  wire         kp_valid,
    output wire         kp_ready,
    input  wire         kp_end,
    input  wire [11:0]  kp_x,
    input  wire [11:0]  kp_y,
    input  wire [1:0]   kp_tag,

    output wire [1:0]   fetch_tag,
    input  wire [31:0]  fetch_base,
    input  wire [15:0]  fetch_stride,

    output reg          flag_set_c,
    output reg  [1:0]   flag_tag_c,
    output wire [7:0]   flag_bits_c,

    output wire [31:0]  m_axi_fs_araddr,
    output wire [7:0]   m_axi_fs_arlen,
    output wire [2:0]   m_axi_fs_arsize,
    output wire [1:0]   m_axi_fs_arburst,
    output reg          m_axi_fs_arvalid,
    input  wire         m_axi_fs_arready,
    input  wire [255:0] m_axi_fs_rdata,
    input  wire [1:0]   m_axi_fs_rresp,
    input  wire         m_axi_fs_rlast,
    input  wire         m_axi_fs_rvalid,
    output reg          m_axi_fs_rready,

    output reg          patch_ram_enable,
    output reg          patch_ram_write,
    output reg  [5:0]   patch_ram_address,
    output wire [255:0] patch_ram_write_data,
    input  wire [255:0] patch_ram_read_data,

    output wire         patch_ready,
    output wire         patch_end,
    output wire [11:0]  patch_x,
    output wire [11:0]  patch_y,
    output wire [1:0]   patch_tag,
    input  wire         patch_read,
    input  wire [4:0]   patch_row,
    output reg          patch_row_valid,
    output wire [255:0] patch_row_data,
    input  wire         patch_done,

    output wire         busy
);

    localparam FREE = 2'd0;
    localparam FILLING = 2'd1;
    localparam FULL = 2'd2;

    // half states and keypoints
    reg  [1:0]  half_state [0:1];
    reg         half_end [0:1];
    reg  [11:0] half_x [0:1];
    reg  [11:0] half_y [0:1];
    reg  [1:0]  half_tag [0:1];
    reg  [4:0]  half_offset [0:1];
    reg         allocate_half;
    reg         head_half;

    // prepare stage
    localparam LOOKUP = 2'd0;
    localparam OFFSET = 2'd1;
    localparam MULTIPLY = 2'd2;

    reg         prepare_valid;
    reg  [1:0]  prepare_step;
    reg         prepare_end;
    reg  [11:0] prepare_x;
    reg  [11:0] prepare_y;
    reg  [1:0]  prepare_tag;
    reg  [11:0] prepare_multiplier;
    reg  [26:0] prepare_multiplicand;
    reg  [15:0] prepare_stride;
    reg  [31:0] prepare_address;

    wire prepare_done = prepare_valid & (prepare_end | ((prepare_step == MULTIPLY) & (prepare_multiplier == 12'd0)));

    // issue stage
    reg         issue_active;
    reg  [4:0]  issue_row;
    reg         issue_second;
    reg  [26:0] issue_address;
    reg  [10:0] issue_stride;

    // address staging and port
    reg  [26:0] request_address [0:1];
    reg         request_single [0:1];
    reg         request_write_pointer;
    reg         request_read_pointer;
    reg  [1:0]  request_count;
    reg  [26:0] address_high;
    reg         length_two;
    reg  [5:0]  rows_pending;

    // receive side
    reg         beat_valid;
    reg  [255:0] beat_data;
    reg  [1:0]  beat_response;
    reg         beat_last;
    reg         receive_active;
    reg         receive_half;
    reg  [4:0]  receive_offset;
    reg  [1:0]  receive_tag;
    reg  [5:0]  beat_count;

    // row reads
    reg  [4:0]  read_row [0:3];
    reg  [1:0]  read_write_pointer;
    reg  [1:0]  read_read_pointer;
    reg  [2:0]  read_count;

    // allocation of a free half in queue order, also as the descriptor frees it
    wire allocate_free = (half_state[allocate_half] == FREE) | (patch_done & (head_half == allocate_half));
    wire allocate = prepare_done & allocate_free & (prepare_end | ~issue_active);
    wire allocate_patch = allocate & ~prepare_end;

    assign kp_ready = ~prepare_valid;
    assign fetch_tag = prepare_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            prepare_valid <= 1'b0;
        end else if (kp_valid & ~prepare_valid) begin
            prepare_valid <= 1'b1;
        end else if (allocate) begin
            prepare_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            prepare_step <= LOOKUP;
        end else if (kp_valid & ~prepare_valid) begin
            prepare_step <= LOOKUP;
        end else if (prepare_valid & (prepare_step != MULTIPLY)) begin
            prepare_step <= prepare_step + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (kp_valid & ~prepare_valid) begin
            prepare_end <= kp_end;
            prepare_x <= kp_x;
            prepare_y <= kp_y;
            prepare_tag <= kp_tag;
            prepare_multiplier <= kp_y - 12'd16;
        end else if (prepare_valid & (prepare_step == MULTIPLY)) begin
            prepare_multiplier <= prepare_multiplier >> 1;
        end
    end

    // row 0 address: base, then x - 16, then shift and add over the bits of
    // y - 16, one bit a cycle, all through the one adder input
    always @(posedge clk) begin
        if (prepare_valid & (prepare_step == LOOKUP)) begin
            prepare_address <= fetch_base;
            prepare_stride <= fetch_stride;
            prepare_multiplicand <= {15'd0, prepare_x - 12'd16};
        end else if (prepare_valid & (prepare_step == OFFSET)) begin
            prepare_address <= prepare_address + {5'd0, prepare_multiplicand};
            prepare_multiplicand <= {11'd0, prepare_stride};
        end else if (prepare_valid & (prepare_step == MULTIPLY)) begin
            if (prepare_multiplier[0]) begin
                prepare_address <= prepare_address + {5'd0, prepare_multiplicand};
            end
            prepare_multiplicand <= prepare_multiplicand << 1;
        end
    end

    // half bookkeeping
    wire receive_finish = beat_valid & (beat_count == 6'd63);

    genvar half;
    generate
        for (half = 0; half < 2; half = half + 1) begin : halves
            always @(posedge clk) begin
                if (!rst_n) begin
                    half_state[half] <= FREE;
                end else if (allocate & (allocate_half == half)) begin
                    half_state[half] <= prepare_end ? FULL : FILLING;
                end else if (receive_finish & (receive_half == half)) begin
                    half_state[half] <= FULL;
                end else if (patch_done & (head_half == half)) begin
                    half_state[half] <= FREE;
                end
            end

            always @(posedge clk) begin
                if (allocate & (allocate_half == half)) begin
                    half_end[half] <= prepare_end;
                    half_x[half] <= prepare_x;
                    half_y[half] <= prepare_y;
                    half_tag[half] <= prepare_tag;
                    half_offset[half] <= prepare_address[4:0];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            allocate_half <= 1'b0;
            head_half <= 1'b0;
        end else begin
            if (allocate) begin
                allocate_half <= ~allocate_half;
            end
            if (patch_done) begin
                head_half <= ~head_half;
            end
        end
    end

    // bursts of one patch, in row order, addressed in beats since the
    // stride is a multiple of 64
    wire issue_split = &issue_address[6:0];
    wire issue_push = issue_active & (request_count != 2'd2) & (rows_pending != ROWS_OUTSTANDING);
    wire issue_row_end = issue_push & (~issue_split | issue_second);
    wire [19:0] issue_page_next = issue_address[26:7] + 20'd1;
    wire row_received = beat_valid & beat_count[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
        end else if (allocate_patch) begin
            issue_active <= 1'b1;
        end else if (issue_row_end & (issue_row == 5'd31)) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (allocate_patch) begin
            issue_row <= 5'd0;
            issue_second <= 1'b0;
            issue_address <= prepare_address[31:5];
            issue_stride <= prepare_stride[15:5];
        end else if (issue_push) begin
            if (issue_row_end) begin
                issue_row <= issue_row + 5'd1;
                issue_second <= 1'b0;
                issue_address <= issue_address + {16'd0, issue_stride};
            end else begin
                issue_second <= 1'b1;
            end
        end
    end

    // rows in flight, counted from their first burst to their second beat
    always @(posedge clk) begin
        if (!rst_n) begin
            rows_pending <= 6'd0;
        end else begin
            rows_pending <= rows_pending + {5'd0, issue_push & ~issue_second} - {5'd0, row_received};
        end
    end

    always @(posedge clk) begin
        if (issue_push) begin
            request_address[request_write_pointer] <= issue_second ? {issue_page_next, 7'd0} : issue_address;
            request_single[request_write_pointer] <= issue_split;
        end
    end

    // arready reaches only the address register load, arvalid and the staging pop
    wire address_load = ~m_axi_fs_arvalid | m_axi_fs_arready;
    wire request_pop = address_load & (request_count != 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            request_write_pointer <= 1'b0;
            request_read_pointer <= 1'b0;
            request_count <= 2'd0;
        end else begin
            if (issue_push) begin
                request_write_pointer <= ~request_write_pointer;
            end
            if (request_pop) begin
                request_read_pointer <= ~request_read_pointer;
            end
            request_count <= request_count + {1'b0, issue_push} - {1'b0, request_pop};
        end
    end

    always @(posedge clk) begin
        if (!port_rst_n) begin
            m_axi_fs_arvalid <= 1'b0;
        end else if (address_load) begin
            m_axi_fs_arvalid <= rst_n & (request_count != 2'd0);
        end
    end

    always @(posedge clk) begin
        if (address_load) begin
            address_high <= request_address[request_read_pointer];
            length_two <= ~request_single[request_read_pointer];
        end
    end

    // fixed fields are tied rather than registered
    assign m_axi_fs_araddr = {address_high, 5'd0};
    assign m_axi_fs_arlen = {7'd0, length_two};
    assign m_axi_fs_arsize = 3'd5;
    assign m_axi_fs_arburst = 2'd1;

    // rready rises with the unit's own reset release, so no beat lands in reset
    always @(posedge clk) begin
        if (!port_rst_n) begin
            m_axi_fs_rready <= 1'b0;
        end else begin
            m_axi_fs_rready <= rst_n;
        end
    end

    // read channel capture
    always @(posedge clk) begin
        beat_valid <= m_axi_fs_rvalid & m_axi_fs_rready;
        beat_data <= m_axi_fs_rdata;
        beat_response <= m_axi_fs_rresp;
        beat_last <= m_axi_fs_rlast;
    end

    // receiving half, oldest filling half first
    always @(posedge clk) begin
        if (!rst_n) begin
            receive_active <= 1'b0;
            receive_half <= 1'b0;
        end else if (receive_finish | ~receive_active) begin
            if (allocate_patch) begin
                receive_active <= 1'b1;
                receive_half <= allocate_half;
            end else if (receive_finish & (half_state[~receive_half] == FILLING)) begin
                receive_half <= ~receive_half;
            end else if (receive_finish) begin
                receive_active <= 1'b0;
            end
        end
    end

    wire [4:0] next_offset = allocate_patch ? prepare_address[4:0] : half_offset[~receive_half];

    always @(posedge clk) begin
        if (receive_finish | ~receive_active) begin
            receive_offset <= next_offset;
            receive_tag <= allocate_patch ? prepare_tag : half_tag[~receive_half];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            beat_count <= 6'd0;
        end else if (beat_valid) begin
            beat_count <= beat_count + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flag_set_c <= 1'b0;
        end else begin
            flag_set_c <= beat_valid & (beat_response != 2'd0);
        end
    end

    always @(posedge clk) begin
        flag_tag_c <= receive_tag;
    end

    assign flag_bits_c = 8'h08;

    // byte alignment: rotate each beat right by the row offset
    wire [255:0] rotate_stage [0:5];

    assign rotate_stage[0] = beat_data;

    genvar level;
    generate
        for (level = 0; level < 5; level = level + 1) begin : rotate
            localparam WIDTH = 8 << level;
            assign rotate_stage[level + 1] = receive_offset[level] ? {rotate_stage[level][WIDTH - 1:0], rotate_stage[level][255:WIDTH]} : rotate_stage[level];
        end
    endgenerate

    // byte n of the row comes from the first beat when n + offset < 32, kept
    // as a mask so that the byte gate enables stay short
    reg  [31:0] receive_first;

    genvar index;
    generate
        for (index = 0; index < 32; index = index + 1) begin : row_byte
            localparam [5:0] FIRST_LIMIT = 32 - index;
            wire load = beat_valid & (beat_count[0] ^ receive_first[index]);
            wire byte_clk;

            always @(posedge clk) begin
                if (receive_finish | ~receive_active) begin
                    receive_first[index] <= {1'b0, next_offset} < FIRST_LIMIT;
                end
            end

            clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (byte_clk)
            );

            reg [7:0] value;

            always @(posedge byte_clk) begin
                value <= rotate_stage[5][8 * index +: 8];
            end

            assign patch_ram_write_data[8 * index +: 8] = value;
        end
    endgenerate

    // row read queue
    always @(posedge clk) begin
        if (patch_read) begin
            read_row[read_write_pointer] <= patch_row;
        end
    end

    // a completed row takes the port ahead of any read
    wire read_start = ~row_received & (read_count != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_write_pointer <= 2'd0;
            read_read_pointer <= 2'd0;
            read_count <= 3'd0;
        end else begin
            if (patch_read) begin
                read_write_pointer <= read_write_pointer + 2'd1;
            end
            if (read_start) begin
                read_read_pointer <= read_read_pointer + 2'd1;
            end
            read_count <= read_count + {2'd0, patch_read} - {2'd0, read_start};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            patch_ram_enable <= 1'b0;
            patch_ram_write <= 1'b0;
            patch_row_valid <= 1'b0;
        end else begin
            patch_ram_enable <= row_received | read_start;
            patch_ram_write <= row_received;
            patch_row_valid <= patch_ram_enable & ~patch_ram_write;
        end
    end

    always @(posedge clk) begin
        if (row_received) begin
            patch_ram_address <= {receive_half, beat_count[5:1]};
        end else begin
            patch_ram_address <= {head_half, read_row[read_read_pointer]};
        end
    end

    assign patch_row_data = patch_ram_read_data;

    // head half to the descriptor
    assign patch_ready = half_state[head_half] == FULL;
    assign patch_end = half_end[head_half];
    assign patch_x = half_x[head_half];
    assign patch_y = half_y[head_half];
    assign patch_tag = half_tag[head_half];

    assign busy = prepare_valid | issue_active | (half_state[0] != FREE) | (half_state[1] != FREE) | (request_count != 2'd0) | m_axi_fs_arvalid | (rows_pending != 6'd0) | beat_valid | patch_ram_enable | patch_row_valid | (read_count != 3'd0) | flag_set_c;

    // checks
    reg [7:0] bursts_accepted;
    reg [8:0] beats_accepted;

    always @(posedge clk) begin
        if (!rst_n) begin
            bursts_accepted <= 8'd0;
            beats_accepted <= 9'd0;
        end else begin
            bursts_accepted <= bursts_accepted + {7'd0, m_axi_fs_arvalid & m_axi_fs_arready} - {7'd0, beat_valid & beat_last};
            beats_accepted <= beats_accepted + ((m_axi_fs_arvalid & m_axi_fs_arready) ? {8'd0, length_two} + 9'd1 : 9'd0) - {8'd0, beat_valid};
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(m_axi_fs_arvalid & length_two & (&address_high[6:0])));
            assert (!beat_valid | (beats_accepted != 9'd0));
            assert (!(beat_valid & beat_last) | (bursts_accepted != 8'd0));
            assert (!row_received | beat_last);
            assert (!beat_valid | receive_active);
            assert (!beat_valid | (half_state[receive_half] == FILLING));
            assert (!(patch_ram_enable & patch_ram_write) | (half_state[patch_ram_address[5]] == FILLING) | ((half_state[patch_ram_address[5]] == FULL) & (&patch_ram_address[4:0])));
            assert (!(patch_ram_enable & ~patch_ram_write) | (half_state[patch_ram_address[5]] == FULL));
            assert (!(row_received & read_start));
            assert (!read_start | (half_state[head_half] == FULL));
            assert (!patch_read | (read_count != 3'd4) | read_start);
            assert (!patch_done | patch_ready);
            assert (!allocate_patch | (prepare_stride[4:0] == 5'd0));
            assert (!(kp_valid & kp_ready & ~kp_end) | ((kp_x >= 12'd16) & (kp_y >= 12'd16)));
        end
    end

endmodule
