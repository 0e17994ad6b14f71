module gme #(
    parameter LANES = 13
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [7:0]   s_axis_pix_tdata,
    input  wire         s_axis_pix_tvalid,
    input  wire [1:0]   s_axis_pix_tuser,
    input  wire         s_axis_pix_tlast,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,

    output wire [31:0]  m_axi_fs_araddr,
    output wire [7:0]   m_axi_fs_arlen,
    output wire [2:0]   m_axi_fs_arsize,
    output wire [1:0]   m_axi_fs_arburst,
    output wire         m_axi_fs_arvalid,
    input  wire         m_axi_fs_arready,
    input  wire [255:0] m_axi_fs_rdata,
    input  wire [1:0]   m_axi_fs_rresp,
    input  wire         m_axi_fs_rlast,
    input  wire         m_axi_fs_rvalid,
    output wire         m_axi_fs_rready,

    output wire [63:0]  m_axis_match_tdata,
    output wire         m_axis_match_tvalid,
    input  wire         m_axis_match_tready,
    output wire         m_axis_match_tlast
);

    // scan chains are stitched after placement
    assign scan_out = 8'b0;

    // reset port register and clones
    reg reset_port;
    reg reset_table;
    reg reset_pixel;
    reg reset_line;
    reg reset_score;
    reg reset_select;
    reg reset_queue;
    reg reset_fetch;
    reg reset_descriptor;
    reg reset_matcher;
    reg reset_output;
    reg reset_front_gate;
    reg reset_describe_gate;
    reg reset_match_gate;
    reg reset_output_gate;
    reg reset_settle;

    always @(posedge clk) begin
        reset_port <= rst_n;
    end

    always @(posedge clk) begin
        reset_table <= reset_port;
        reset_pixel <= reset_port;
        reset_line <= reset_port;
        reset_score <= reset_port;
        reset_select <= reset_port;
        reset_queue <= reset_port;
        reset_fetch <= reset_port;
        reset_descriptor <= reset_port;
        reset_matcher <= reset_port;
        reset_output <= reset_port;
        reset_front_gate <= reset_port;
        reset_describe_gate <= reset_port;
        reset_match_gate <= reset_port;
        reset_output_gate <= reset_port;
    end

    // the gates stay open for the units' first edge out of reset
    always @(posedge clk) begin
        reset_settle <= reset_front_gate;
    end

    // pixel port registers
    reg       pix_valid_q;
    reg [7:0] pix_data_q;
    reg [1:0] pix_user_q;
    reg       pix_last_q;

    // the transfer sampled at the first edge out of reset is dropped here
    always @(posedge clk) begin
        pix_valid_q <= s_axis_pix_tvalid & reset_port;
    end

    always @(posedge clk) begin
        pix_data_q <= s_axis_pix_tdata;
        pix_user_q <= s_axis_pix_tuser;
        pix_last_q <= s_axis_pix_tlast;
    end

    // front-end drain
    // the line buffer, window and scoring stages have no busy flag, so the front
    // gate stays open for 15 cycles after the last registered transfer
    reg [3:0] front_drain;

    always @(posedge clk) begin
        if (!reset_front_gate) begin
            front_drain <= 4'd0;
        end else if (pix_valid_q) begin
            front_drain <= 4'd15;
        end else if (front_drain != 4'd0) begin
            front_drain <= front_drain - 4'd1;
        end
    end

    // group clock gates
    wire pixel_busy;
    wire nms_busy;
    wire grid_busy;
    wire queue_busy;
    wire fetch_busy;
    wire descriptor_busy;
    wire matcher_busy;
    wire output_busy;
    wire table_busy;

    wire push_valid;
    wire write_valid;
    wire result_valid;
    wire done_valid;
    wire list_release;

    wire front_clk;
    wire describe_clk;
    wire match_clk;
    wire output_clk;

    // the describe and output gates also open on the reset pin, since the
    // arvalid, rready and tvalid flops behind them clear on its first low
    // edge; the matcher has no such flop and is covered by its registered reset
    wire front_enable = pixel_busy | nms_busy | grid_busy | (front_drain != 4'd0) | pix_valid_q | ~reset_front_gate | ~reset_settle;
    wire describe_enable = queue_busy | fetch_busy | descriptor_busy | push_valid | ~reset_describe_gate | ~reset_settle | ~rst_n;
    wire match_enable = matcher_busy | write_valid | list_release | ~reset_match_gate | ~reset_settle;
    wire output_enable = output_busy | result_valid | done_valid | ~reset_output_gate | ~reset_settle | ~rst_n;

    clock_gate u_front_gate (
        .clk         (clk),
        .enable      (front_enable),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    clock_gate u_describe_gate (
        .clk         (clk),
        .enable      (describe_enable),
        .test_enable (scan_en),
        .gated_clk   (describe_clk)
    );

    clock_gate u_match_gate (
        .clk         (clk),
        .enable      (match_enable),
        .test_enable (scan_en),
        .gated_clk   (match_clk)
    );

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (output_enable),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    // frame table
    wire        slot_available;
    wire [1:0]  slot_tag;
    wire        alloc;
    wire [1:0]  alloc_tag;
    wire [31:0] alloc_base;
    wire [15:0] alloc_stride;
    wire [3:0]  alloc_ratio;
    wire [7:0]  alloc_flags;
    wire        flag_set_a;
    wire [1:0]  flag_tag_a;
    wire [7:0]  flag_bits_a;
    wire        flag_set_b;
    wire [1:0]  flag_tag_b;
    wire [7:0]  flag_bits_b;
    wire        flag_set_c;
    wire [1:0]  flag_tag_c;
    wire [7:0]  flag_bits_c;
    wire [1:0]  fetch_tag;
    wire [31:0] fetch_base;
    wire [15:0] fetch_stride;
    wire [1:0]  match_tag;
    wire [3:0]  match_ratio;
    wire [7:0]  match_flags;
    wire [7:0]  match_number;
    wire        slot_release;
    wire [1:0]  release_tag;

    frame_table u_frame_table (
        .clk            (clk),
        .rst_n          (reset_table),
        .test_enable    (scan_en),
        .slot_available (slot_available),
        .slot_tag       (slot_tag),
        .alloc          (alloc),
        .alloc_tag      (alloc_tag),
        .alloc_base     (alloc_base),
        .alloc_stride   (alloc_stride),
        .alloc_ratio    (alloc_ratio),
        .alloc_flags    (alloc_flags),
        .flag_set_a     (flag_set_a),
        .flag_tag_a     (flag_tag_a),
        .flag_bits_a    (flag_bits_a),
        .flag_set_b     (flag_set_b),
        .flag_tag_b     (flag_tag_b),
        .flag_bits_b    (flag_bits_b),
        .flag_set_c     (flag_set_c),
        .flag_tag_c     (flag_tag_c),
        .flag_bits_c    (flag_bits_c),
        .fetch_tag      (fetch_tag),
        .fetch_base     (fetch_base),
        .fetch_stride   (fetch_stride),
        .match_tag      (match_tag),
        .match_ratio    (match_ratio),
        .match_flags    (match_flags),
        .match_number   (match_number),
        .release_slot   (slot_release),
        .release_tag    (release_tag),
        .busy           (table_busy)
    );

    // pixel input
    wire        pix_valid;
    wire [7:0]  pix_data;
    wire [11:0] pix_x;
    wire [11:0] pix_y;
    wire [2:0]  pix_slot;
    wire        pix_inside;
    wire [6:0]  line_words;
    wire [7:0]  fast_threshold;
    wire [7:0]  score_threshold;
    wire        frame_start;
    wire [1:0]  frame_tag;
    wire        band_release;
    wire [3:0]  release_band;
    wire        frame_end;
    wire        frame_truncated;

    pixel_in u_pixel_in (
        .clk             (front_clk),
        .rst_n           (reset_pixel),
        .test_enable     (scan_en),
        .pix_valid_q     (pix_valid_q),
        .pix_data_q      (pix_data_q),
        .pix_user_q      (pix_user_q),
        .pix_last_q      (pix_last_q),
        .slot_available  (slot_available),
        .slot_tag        (slot_tag),
        .alloc           (alloc),
        .alloc_tag       (alloc_tag),
        .alloc_base      (alloc_base),
        .alloc_stride    (alloc_stride),
        .alloc_ratio     (alloc_ratio),
        .alloc_flags     (alloc_flags),
        .flag_set        (flag_set_a),
        .flag_tag        (flag_tag_a),
        .flag_bits       (flag_bits_a),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_x           (pix_x),
        .pix_y           (pix_y),
        .pix_slot        (pix_slot),
        .pix_inside      (pix_inside),
        .line_words      (line_words),
        .fast_threshold  (fast_threshold),
        .score_threshold (score_threshold),
        .frame_start     (frame_start),
        .frame_tag       (frame_tag),
        .band_release    (band_release),
        .release_band    (release_band),
        .frame_end       (frame_end),
        .frame_truncated (frame_truncated),
        .busy            (pixel_busy)
    );

    // line buffers and their RAMs
    wire         line_ram0_enable;
    wire         line_ram0_write;
    wire [7:0]   line_ram0_address;
    wire [255:0] line_ram0_write_data;
    wire [255:0] line_ram0_read_data;
    wire         line_ram1_enable;
    wire         line_ram1_write;
    wire [7:0]   line_ram1_address;
    wire [255:0] line_ram1_write_data;
    wire [255:0] line_ram1_read_data;
    wire         line_ram2_enable;
    wire         line_ram2_write;
    wire [7:0]   line_ram2_address;
    wire [255:0] line_ram2_write_data;
    wire [255:0] line_ram2_read_data;
    wire         column_valid;
    wire [55:0]  column_data;
    wire [11:0]  column_x;
    wire [11:0]  column_y;
    wire         column_inside;

    line_buffer u_line_buffer (
        .clk                  (front_clk),
        .rst_n                (reset_line),
        .test_enable          (scan_en),
        .pix_valid            (pix_valid),
        .pix_data             (pix_data),
        .pix_x                (pix_x),
        .pix_y                (pix_y),
        .pix_slot             (pix_slot),
        .pix_inside           (pix_inside),
        .line_words           (line_words),
        .line_ram0_enable     (line_ram0_enable),
        .line_ram0_write      (line_ram0_write),
        .line_ram0_address    (line_ram0_address),
        .line_ram0_write_data (line_ram0_write_data),
        .line_ram0_read_data  (line_ram0_read_data),
        .line_ram1_enable     (line_ram1_enable),
        .line_ram1_write      (line_ram1_write),
        .line_ram1_address    (line_ram1_address),
        .line_ram1_write_data (line_ram1_write_data),
        .line_ram1_read_data  (line_ram1_read_data),
        .line_ram2_enable     (line_ram2_enable),
        .line_ram2_write      (line_ram2_write),
        .line_ram2_address    (line_ram2_address),
        .line_ram2_write_data (line_ram2_write_data),
        .line_ram2_read_data  (line_ram2_read_data),
        .column_valid         (column_valid),
        .column_data          (column_data),
        .column_x             (column_x),
        .column_y             (column_y),
        .column_inside        (column_inside)
    );

    sram_256x256 u_line_ram0 (
        .clk        (front_clk),
        .enable     (line_ram0_enable),
        .write      (line_ram0_write),
        .address    (line_ram0_address),
        .write_data (line_ram0_write_data),
        .read_data  (line_ram0_read_data)
    );

    sram_256x256 u_line_ram1 (
        .clk        (front_clk),
        .enable     (line_ram1_enable),
        .write      (line_ram1_write),
        .address    (line_ram1_address),
        .write_data (line_ram1_write_data),
        .read_data  (line_ram1_read_data)
    );

    sram_256x256 u_line_ram2 (
        .clk        (front_clk),
        .enable     (line_ram2_enable),
        .write      (line_ram2_write),
        .address    (line_ram2_address),
        .write_data (line_ram2_write_data),
        .read_data  (line_ram2_read_data)
    );

    // window and scoring
    wire         window_valid;
    wire [391:0] window_pixels;
    wire [11:0]  window_x;
    wire [11:0]  window_y;
    wire         window_inside;
    wire         score_valid;
    wire [7:0]   score;
    wire [11:0]  score_x;
    wire [11:0]  score_y;

    window u_window (
        .clk           (front_clk),
        .rst_n         (reset_score),
        .test_enable   (scan_en),
        .column_valid  (column_valid),
        .column_data   (column_data),
        .column_x      (column_x),
        .column_y      (column_y),
        .column_inside (column_inside),
        .window_valid  (window_valid),
        .window_pixels (window_pixels),
        .window_x      (window_x),
        .window_y      (window_y),
        .window_inside (window_inside)
    );

    score_pipe u_score_pipe (
        .clk             (front_clk),
        .rst_n           (reset_score),
        .test_enable     (scan_en),
        .window_valid    (window_valid),
        .window_pixels   (window_pixels),
        .window_x        (window_x),
        .window_y        (window_y),
        .window_inside   (window_inside),
        .fast_threshold  (fast_threshold),
        .score_threshold (score_threshold),
        .score_valid     (score_valid),
        .score           (score),
        .score_x         (score_x),
        .score_y         (score_y)
    );

    // suppression and its RAM
    wire         score_ram_enable;
    wire         score_ram_write;
    wire [7:0]   score_ram_address;
    wire [255:0] score_ram_write_data;
    wire [255:0] score_ram_read_data;
    wire         centre_valid;
    wire         centre_first;
    wire [11:0]  centre_x;
    wire [11:0]  centre_y;
    wire [7:0]   centre_score;

    nms u_nms (
        .clk                  (front_clk),
        .rst_n                (reset_select),
        .test_enable          (scan_en),
        .score_valid          (score_valid),
        .score                (score),
        .score_x              (score_x),
        .score_y              (score_y),
        .line_words           (line_words),
        .score_ram_enable     (score_ram_enable),
        .score_ram_write      (score_ram_write),
        .score_ram_address    (score_ram_address),
        .score_ram_write_data (score_ram_write_data),
        .score_ram_read_data  (score_ram_read_data),
        .centre_valid         (centre_valid),
        .centre_first         (centre_first),
        .centre_x             (centre_x),
        .centre_y             (centre_y),
        .centre_score         (centre_score),
        .busy                 (nms_busy)
    );

    sram_256x256 u_score_ram (
        .clk        (front_clk),
        .enable     (score_ram_enable),
        .write      (score_ram_write),
        .address    (score_ram_address),
        .write_data (score_ram_write_data),
        .read_data  (score_ram_read_data)
    );

    // grid selection
    wire        push_ready;
    wire        push_end;
    wire [11:0] push_x;
    wire [11:0] push_y;
    wire [1:0]  push_tag;

    grid_select u_grid_select (
        .clk             (front_clk),
        .rst_n           (reset_select),
        .test_enable     (scan_en),
        .centre_valid    (centre_valid),
        .centre_first    (centre_first),
        .centre_x        (centre_x),
        .centre_y        (centre_y),
        .centre_score    (centre_score),
        .frame_start     (frame_start),
        .frame_tag       (frame_tag),
        .band_release    (band_release),
        .release_band    (release_band),
        .frame_end       (frame_end),
        .frame_truncated (frame_truncated),
        .push_valid      (push_valid),
        .push_ready      (push_ready),
        .push_end        (push_end),
        .push_x          (push_x),
        .push_y          (push_y),
        .push_tag        (push_tag),
        .flag_set_b      (flag_set_b),
        .flag_tag_b      (flag_tag_b),
        .flag_bits_b     (flag_bits_b),
        .busy            (grid_busy)
    );

    // keypoint queue
    wire        kp_valid;
    wire        kp_ready;
    wire        kp_end;
    wire [11:0] kp_x;
    wire [11:0] kp_y;
    wire [1:0]  kp_tag;

    keypoint_queue u_keypoint_queue (
        .clk         (describe_clk),
        .rst_n       (reset_queue),
        .test_enable (scan_en),
        .push_valid  (push_valid),
        .push_ready  (push_ready),
        .push_end    (push_end),
        .push_x      (push_x),
        .push_y      (push_y),
        .push_tag    (push_tag),
        .kp_valid    (kp_valid),
        .kp_ready    (kp_ready),
        .kp_end      (kp_end),
        .kp_x        (kp_x),
        .kp_y        (kp_y),
        .kp_tag      (kp_tag),
        .busy        (queue_busy)
    );

    // patch fetch and its RAM
    wire         patch_ram_enable;
    wire         patch_ram_write;
    wire [5:0]   patch_ram_address;
    wire [255:0] patch_ram_write_data;
    wire [255:0] patch_ram_read_data;
    wire         patch_ready;
    wire         patch_end;
    wire [11:0]  patch_x;
    wire [11:0]  patch_y;
    wire [1:0]   patch_tag;
    wire         patch_read;
    wire [4:0]   patch_row;
    wire         patch_row_valid;
    wire [255:0] patch_row_data;
    wire         patch_done;

    patch_fetch u_patch_fetch (
        .clk                  (describe_clk),
        .rst_n                (reset_fetch),
        .port_rst_n           (rst_n),
        .test_enable          (scan_en),
        .kp_valid             (kp_valid),
        .kp_ready             (kp_ready),
        .kp_end               (kp_end),
        .kp_x                 (kp_x),
        .kp_y                 (kp_y),
        .kp_tag               (kp_tag),
        .fetch_tag            (fetch_tag),
        .fetch_base           (fetch_base),
        .fetch_stride         (fetch_stride),
        .flag_set_c           (flag_set_c),
        .flag_tag_c           (flag_tag_c),
        .flag_bits_c          (flag_bits_c),
        .m_axi_fs_araddr      (m_axi_fs_araddr),
        .m_axi_fs_arlen       (m_axi_fs_arlen),
        .m_axi_fs_arsize      (m_axi_fs_arsize),
        .m_axi_fs_arburst     (m_axi_fs_arburst),
        .m_axi_fs_arvalid     (m_axi_fs_arvalid),
        .m_axi_fs_arready     (m_axi_fs_arready),
        .m_axi_fs_rdata       (m_axi_fs_rdata),
        .m_axi_fs_rresp       (m_axi_fs_rresp),
        .m_axi_fs_rlast       (m_axi_fs_rlast),
        .m_axi_fs_rvalid      (m_axi_fs_rvalid),
        .m_axi_fs_rready      (m_axi_fs_rready),
        .patch_ram_enable     (patch_ram_enable),
        .patch_ram_write      (patch_ram_write),
        .patch_ram_address    (patch_ram_address),
        .patch_ram_write_data (patch_ram_write_data),
        .patch_ram_read_data  (patch_ram_read_data),
        .patch_ready          (patch_ready),
        .patch_end            (patch_end),
        .patch_x              (patch_x),
        .patch_y              (patch_y),
        .patch_tag            (patch_tag),
        .patch_read           (patch_read),
        .patch_row            (patch_row),
        .patch_row_valid      (patch_row_valid),
        .patch_row_data       (patch_row_data),
        .patch_done           (patch_done),
        .busy                 (fetch_busy)
    );

    sram_64x256 u_patch_ram (
        .clk        (describe_clk),
        .enable     (patch_ram_enable),
        .write      (patch_ram_write),
        .address    (patch_ram_address),
        .write_data (patch_ram_write_data),
        .read_data  (patch_ram_read_data)
    );

    // descriptor
    wire         write_ready;
    wire         write_end;
    wire [255:0] write_descriptor;
    wire [23:0]  write_position;
    wire [1:0]   write_tag;

    descriptor u_descriptor (
        .clk              (describe_clk),
        .rst_n            (reset_descriptor),
        .test_enable      (scan_en),
        .patch_ready      (patch_ready),
        .patch_end        (patch_end),
        .patch_x          (patch_x),
        .patch_y          (patch_y),
        .patch_tag        (patch_tag),
        .patch_read       (patch_read),
        .patch_row        (patch_row),
        .patch_row_valid  (patch_row_valid),
        .patch_row_data   (patch_row_data),
        .patch_done       (patch_done),
        .write_valid      (write_valid),
        .write_ready      (write_ready),
        .write_end        (write_end),
        .write_descriptor (write_descriptor),
        .write_position   (write_position),
        .write_tag        (write_tag),
        .busy             (descriptor_busy)
    );

    // matcher and the list RAMs
    wire         desc_ram0_enable;
    wire         desc_ram0_write;
    wire [7:0]   desc_ram0_address;
    wire [255:0] desc_ram0_write_data;
    wire [255:0] desc_ram0_read_data;
    wire         desc_ram1_enable;
    wire         desc_ram1_write;
    wire [7:0]   desc_ram1_address;
    wire [255:0] desc_ram1_write_data;
    wire [255:0] desc_ram1_read_data;
    wire         pos_ram0_enable;
    wire         pos_ram0_write;
    wire [7:0]   pos_ram0_address;
    wire [31:0]  pos_ram0_write_data;
    wire [31:0]  pos_ram0_read_data;
    wire         pos_ram1_enable;
    wire         pos_ram1_write;
    wire [7:0]   pos_ram1_address;
    wire [31:0]  pos_ram1_write_data;
    wire [31:0]  pos_ram1_read_data;
    wire         result_ready;
    wire [7:0]   result_index;
    wire [7:0]   result_best_index;
    wire [8:0]   result_best;
    wire [8:0]   result_second;
    wire         result_pass;
    wire         done_ready;
    wire [7:0]   done_n_cur;
    wire [7:0]   done_n_prev;
    wire [1:0]   done_tag;
    wire         pos_read;
    wire [7:0]   pos_read_current_address;
    wire [7:0]   pos_read_previous_address;
    wire [31:0]  pos_read_current_data;
    wire [31:0]  pos_read_previous_data;

    matcher #(
        .LANES (LANES)
    ) u_matcher (
        .clk                       (match_clk),
        .rst_n                     (reset_matcher),
        .test_enable               (scan_en),
        .write_valid               (write_valid),
        .write_ready               (write_ready),
        .write_end                 (write_end),
        .write_descriptor          (write_descriptor),
        .write_position            (write_position),
        .write_tag                 (write_tag),
        .match_tag                 (match_tag),
        .match_ratio               (match_ratio),
        .desc_ram0_enable          (desc_ram0_enable),
        .desc_ram0_write           (desc_ram0_write),
        .desc_ram0_address         (desc_ram0_address),
        .desc_ram0_write_data      (desc_ram0_write_data),
        .desc_ram0_read_data       (desc_ram0_read_data),
        .desc_ram1_enable          (desc_ram1_enable),
        .desc_ram1_write           (desc_ram1_write),
        .desc_ram1_address         (desc_ram1_address),
        .desc_ram1_write_data      (desc_ram1_write_data),
        .desc_ram1_read_data       (desc_ram1_read_data),
        .pos_ram0_enable           (pos_ram0_enable),
        .pos_ram0_write            (pos_ram0_write),
        .pos_ram0_address          (pos_ram0_address),
        .pos_ram0_write_data       (pos_ram0_write_data),
        .pos_ram0_read_data        (pos_ram0_read_data),
        .pos_ram1_enable           (pos_ram1_enable),
        .pos_ram1_write            (pos_ram1_write),
        .pos_ram1_address          (pos_ram1_address),
        .pos_ram1_write_data       (pos_ram1_write_data),
        .pos_ram1_read_data        (pos_ram1_read_data),
        .result_valid              (result_valid),
        .result_ready              (result_ready),
        .result_index              (result_index),
        .result_best_index         (result_best_index),
        .result_best               (result_best),
        .result_second             (result_second),
        .result_pass               (result_pass),
        .done_valid                (done_valid),
        .done_ready                (done_ready),
        .done_n_cur                (done_n_cur),
        .done_n_prev               (done_n_prev),
        .done_tag                  (done_tag),
        .pos_read                  (pos_read),
        .pos_read_current_address  (pos_read_current_address),
        .pos_read_previous_address (pos_read_previous_address),
        .pos_read_current_data     (pos_read_current_data),
        .pos_read_previous_data    (pos_read_previous_data),
        .list_release              (list_release),
        .busy                      (matcher_busy)
    );

    sram_256x256 u_desc_ram0 (
        .clk        (match_clk),
        .enable     (desc_ram0_enable),
        .write      (desc_ram0_write),
        .address    (desc_ram0_address),
        .write_data (desc_ram0_write_data),
        .read_data  (desc_ram0_read_data)
    );

    sram_256x256 u_desc_ram1 (
        .clk        (match_clk),
        .enable     (desc_ram1_enable),
        .write      (desc_ram1_write),
        .address    (desc_ram1_address),
        .write_data (desc_ram1_write_data),
        .read_data  (desc_ram1_read_data)
    );

    sram_256x32 u_pos_ram0 (
        .clk        (match_clk),
        .enable     (pos_ram0_enable),
        .write      (pos_ram0_write),
        .address    (pos_ram0_address),
        .write_data (pos_ram0_write_data),
        .read_data  (pos_ram0_read_data)
    );

    sram_256x32 u_pos_ram1 (
        .clk        (match_clk),
        .enable     (pos_ram1_enable),
        .write      (pos_ram1_write),
        .address    (pos_ram1_address),
        .write_data (pos_ram1_write_data),
        .read_data  (pos_ram1_read_data)
    );

    // match output
    match_out u_match_out (
        .clk                       (output_clk),
        .rst_n                     (reset_output),
        .port_rst_n                (rst_n),
        .test_enable               (scan_en),
        .result_valid              (result_valid),
        .result_ready              (result_ready),
        .result_index              (result_index),
        .result_best_index         (result_best_index),
        .result_best               (result_best),
        .result_second             (result_second),
        .result_pass               (result_pass),
        .done_valid                (done_valid),
        .done_ready                (done_ready),
        .done_n_cur                (done_n_cur),
        .done_n_prev               (done_n_prev),
        .done_tag                  (done_tag),
        .pos_read                  (pos_read),
        .pos_read_current_address  (pos_read_current_address),
        .pos_read_previous_address (pos_read_previous_address),
        .pos_read_current_data     (pos_read_current_data),
        .pos_read_previous_data    (pos_read_previous_data),
        .match_flags               (match_flags),
        .match_number              (match_number),
        .m_axis_match_tdata        (m_axis_match_tdata),
        .m_axis_match_tvalid       (m_axis_match_tvalid),
        .m_axis_match_tready       (m_axis_match_tready),
        .m_axis_match_tlast        (m_axis_match_tlast),
        .list_release              (list_release),
        .slot_release              (slot_release),
        .release_tag               (release_tag),
        .busy                      (output_busy)
    );

endmodule
