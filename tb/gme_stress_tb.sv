`timescale 1ns/1ps

module gme_stress_tb;

    localparam int PROGRAM_SIZE = 4096;
    localparam int WORD_SIZE = 16384;
    localparam int FETCH_SIZE = 8192;
    localparam int STORE_SIZE = 32;
    localparam int QUEUE_SIZE = 256;
    localparam int ERROR_LIMIT = 10;

    // program opcodes
    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_LIMIT = 8'h01;
    localparam logic [7:0] OP_IDLE = 8'h02;
    localparam logic [7:0] OP_BYTE = 8'h03;
    localparam logic [7:0] OP_FRAME = 8'h04;
    localparam logic [7:0] OP_RESET = 8'h05;
    localparam logic [7:0] OP_WAIT_DONE = 8'h06;
    localparam logic [7:0] OP_WAIT_EVENT = 8'h07;
    localparam logic [7:0] OP_AXI = 8'h08;
    localparam logic [7:0] OP_TREADY = 8'h09;
    localparam logic [7:0] OP_FIGURE_START = 8'h0a;
    localparam logic [7:0] OP_FIGURE_END = 8'h0b;

    // events for OP_WAIT_EVENT
    localparam int EVENT_AR_STALLED = 1;
    localparam int EVENT_MID_BURST = 2;
    localparam int EVENT_WORDS = 3;

    // record kinds in the word and fetch files
    localparam logic [7:0] KIND_RESULT = 8'h00;
    localparam logic [7:0] KIND_TRAILER = 8'h01;
    localparam logic [7:0] KIND_SEGMENT_END = 8'h02;
    localparam logic [7:0] KIND_RUN_END = 8'h03;
    localparam logic [7:0] KIND_LOOSE = 8'h04;

    // opcodes of this testbench only
    localparam logic [7:0] OP_WALK = 8'h0c;
    localparam logic [7:0] OP_GAPS = 8'h0d;

    // events of this testbench only
    localparam int EVENT_BURSTS = 4;
    localparam int EVENT_STALLED = 5;
    localparam int EVENT_OUTSTANDING = 6;

    // handshake walk channels
    localparam int WALK_TREADY = 0;
    localparam int WALK_ARREADY = 1;

    // ports
    logic         clk;
    logic         rst_n;
    logic [7:0]   pix_tdata;
    logic         pix_tvalid;
    logic [1:0]   pix_tuser;
    logic         pix_tlast;
    logic [7:0]   scan_out;
    logic [31:0]  araddr;
    logic [7:0]   arlen;
    logic [2:0]   arsize;
    logic [1:0]   arburst;
    logic         arvalid;
    logic         arready;
    logic [255:0] rdata;
    logic [1:0]   rresp;
    logic         rlast;
    logic         rvalid;
    logic         rready;
    logic [63:0]  match_tdata;
    logic         match_tvalid;
    logic         match_tready;
    logic         match_tlast;

    // values for the next edge, driven onto the inputs between edges
    logic         rst_q;
    logic [7:0]   pix_tdata_q;
    logic         pix_tvalid_q;
    logic [1:0]   pix_tuser_q;
    logic         pix_tlast_q;
    logic         arready_q;
    logic [255:0] rdata_q;
    logic [1:0]   rresp_q;
    logic         rlast_q;
    logic         rvalid_q;
    logic         tready_q;

    gme dut (
        .clk                (clk),
        .rst_n              (rst_n),
        .s_axis_pix_tdata   (pix_tdata),
        .s_axis_pix_tvalid  (pix_tvalid),
        .s_axis_pix_tuser   (pix_tuser),
        .s_axis_pix_tlast   (pix_tlast),
        .scan_en            (1'b0),
        .scan_in            (8'd0),
        .scan_out           (scan_out),
        .m_axi_fs_araddr    (araddr),
        .m_axi_fs_arlen     (arlen),
        .m_axi_fs_arsize    (arsize),
        .m_axi_fs_arburst   (arburst),
        .m_axi_fs_arvalid   (arvalid),
        .m_axi_fs_arready   (arready),
        .m_axi_fs_rdata     (rdata),
        .m_axi_fs_rresp     (rresp),
        .m_axi_fs_rlast     (rlast),
        .m_axi_fs_rvalid    (rvalid),
        .m_axi_fs_rready    (rready),
        .m_axis_match_tdata (match_tdata),
        .m_axis_match_tvalid(match_tvalid),
        .m_axis_match_tready(match_tready),
        .m_axis_match_tlast (match_tlast)
    );

    // run records
    logic [127:0] program_memory [0:PROGRAM_SIZE-1];
    logic [71:0]  word_memory [0:WORD_SIZE-1];
    logic [79:0]  fetch_memory [0:FETCH_SIZE-1];
    logic [159:0] store_memory [0:STORE_SIZE-1];

    logic [31:0]  store_base [0:STORE_SIZE-1];
    logic [31:0]  store_stride [0:STORE_SIZE-1];
    logic [31:0]  store_width [0:STORE_SIZE-1];
    logic [31:0]  store_height [0:STORE_SIZE-1];
    logic [31:0]  store_seed [0:STORE_SIZE-1];
    logic [31:0]  store_dx [0:STORE_SIZE-1];
    logic [31:0]  store_dy [0:STORE_SIZE-1];
    logic         store_noise [0:STORE_SIZE-1];
    logic         store_texture [0:STORE_SIZE-1];
    int           store_count;

    string        test_name;
    int           seed;
    real          period_ns;
    real          half_low_ns;
    real          half_high_ns;
    int           flip_word;
    logic         glitch;
    logic         trace;

    // shared state
    longint       cycle;
    int           error_count;
    longint       last_progress;
    longint       progress_match;
    longint       progress_read;
    longint       cycle_limit;
    longint       stall_limit;

    int           segment;
    int           segment_frames_done;
    int           segment_words;
    int           segment_bursts;
    int           frame_words;
    longint       last_trailer_cycle;
    int           ar_stalled_run;
    int           match_stalled_run;
    int           beats_outstanding;
    logic         mid_burst_seen;

    logic         armed;
    int           low_edges;
    int           high_edges;
    int           resets_seen;
    logic         rready_reported;
    longint       reset_end_cycle;
    logic         first_ar_pending;
    logic         first_beat_pending;
    logic         first_word_pending;
    // image and frame store
    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] u;
        u = value;
        u = u ^ (u >> 15);
        u = u * 32'h2C1B3C6D;
        u = u ^ (u >> 12);
        u = u * 32'h297A2D39;
        u = u ^ (u >> 15);
        return u;
    endfunction

    function automatic logic [7:0] pixel(input logic [31:0] image_seed, input logic [31:0] dx,
                                         input logic [31:0] dy, input logic [31:0] x,
                                         input logic [31:0] y);
        logic [31:0] column;
        logic [31:0] row;
        logic [31:0] block;
        logic [31:0] pattern;
        column = x + dx + 32'd1024;
        row = y + dy + 32'd1024;
        block = mix((column >> 4) * 32'h9E3779B1 + (row >> 4) * 32'h85EBCA77 + image_seed * 32'hC2B2AE3D);
        pattern = (column * 32'd3 + row * 32'd5) & 32'd3;
        return block[31:24] ^ pattern[7:0];
    endfunction

    // per-pixel noise, its amplitude in bits set for each of eight cell columns
    function automatic logic [7:0] texel(input logic [31:0] image_seed, input logic [31:0] amplitudes,
                                         input logic [31:0] x, input logic [31:0] y);
        logic [31:0] hash;
        logic [3:0]  bits;
        logic [8:0]  mask;
        logic [8:0]  level;
        bits = amplitudes[4 * ((x / 32'd192) % 32'd8) +: 4];
        if (bits > 4'd8) bits = 4'd8;
        mask = (9'd1 << bits) - 9'd1;
        level = 9'd128 - ((mask + 9'd1) >> 1);
        hash = mix(x * 32'h9E3779B1 + y * 32'h85EBCA77 + image_seed * 32'hC2B2AE3D);
        return 8'(level + ({1'b0, hash[31:24]} & mask));
    endfunction

    function automatic logic [31:0] amplitudes_of(input int index);
        return {store_dy[index][15:0], store_dx[index][15:0]};
    endfunction

    function automatic logic [7:0] background(input logic [31:0] address);
        logic [31:0] fill;
        fill = address * 32'h9E3779B1;
        return fill[31:24];
    endfunction

    // a noise frame is not stored: it streams the background of its addresses
    function automatic logic [7:0] store_byte(input logic [31:0] address);
        logic [31:0] offset;
        logic [63:0] size;
        logic [31:0] column;
        logic [31:0] row;
        for (int i = 0; i < store_count; i++) begin
            offset = address - store_base[i];
            size = 64'(store_height[i]) * 64'(store_stride[i]);
            if (!store_noise[i] && address >= store_base[i] && 64'(offset) < size) begin
                column = offset % store_stride[i];
                row = offset / store_stride[i];
                if (column < store_width[i] && store_texture[i]) begin
                    return texel(store_seed[i], amplitudes_of(i), column, row);
                end else if (column < store_width[i]) begin
                    return pixel(store_seed[i], store_dx[i], store_dy[i], column, row);
                end
            end
        end
        return background(address);
    endfunction

    // errors
    task automatic fail(input string message);
        $display("error at cycle %0d: %s", cycle, message);
        error_count = error_count + 1;
        if (error_count >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d errors in test %s, first listed above", error_count, test_name);
            $fatal(1, "stopped after %0d errors", error_count);
        end
    endtask

    task automatic finish_run();
        if (error_count == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors in test %s, first listed above", error_count, test_name);
            $fatal(1, "test %s failed", test_name);
        end
    endtask

    // set-up
    initial begin
        clk = 1'b0;
        rst_n = 1'b0;
        pix_tdata = 8'd0;
        pix_tvalid = 1'b0;
        pix_tuser = 2'd0;
        pix_tlast = 1'b0;
        arready = 1'b0;
        rvalid = 1'b0;
        rdata = 256'd0;
        rresp = 2'd0;
        rlast = 1'b0;
        match_tready = 1'b0;
        rst_q = 1'b0;
        pix_tdata_q = 8'd0;
        pix_tvalid_q = 1'b0;
        pix_tuser_q = 2'd0;
        pix_tlast_q = 1'b0;
        arready_q = 1'b0;
        rvalid_q = 1'b0;
        rdata_q = 256'd0;
        rresp_q = 2'd0;
        rlast_q = 1'b0;
        tready_q = 1'b0;
        cycle = 0;
        error_count = 0;
        last_progress = 0;
        progress_match = 0;
        progress_read = 0;
        cycle_limit = 64'd50000000;
        stall_limit = 64'd1000000;
        segment = 0;
        segment_frames_done = 0;
        segment_words = 0;
        segment_bursts = 0;
        frame_words = 0;
        last_trailer_cycle = 0;
        ar_stalled_run = 0;
        match_stalled_run = 0;
        beats_outstanding = 0;
        mid_burst_seen = 1'b0;
        armed = 1'b0;
        low_edges = 0;
        high_edges = 0;
        resets_seen = 0;
        rready_reported = 1'b0;
        reset_end_cycle = 0;
        first_ar_pending = 1'b0;
        first_beat_pending = 1'b0;
        first_word_pending = 1'b0;
        seed = 1;
        period_ns = 0.909;
        flip_word = -1;
        glitch = 1'b1;
        trace = 1'b0;

        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=NAME given");
            $fatal(1, "no test");
        end
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        // inverts the expected word at this index of the word file, to show that the compare fails
        if ($value$plusargs("flip_word=%d", flip_word)) begin
        end
        if ($test$plusargs("no_glitch")) glitch = 1'b0;
        if ($test$plusargs("trace")) trace = 1'b1;
        half_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        half_high_ns = period_ns - half_low_ns;

        for (int i = 0; i < PROGRAM_SIZE; i++) program_memory[i] = '0;
        for (int i = 0; i < WORD_SIZE; i++) word_memory[i] = {KIND_RUN_END, 64'd0};
        for (int i = 0; i < FETCH_SIZE; i++) fetch_memory[i] = {KIND_RUN_END, 72'd0};
        for (int i = 0; i < STORE_SIZE; i++) store_memory[i] = '0;
        $readmemh($sformatf("tests/cases/%0s.program", test_name), program_memory);
        $readmemh($sformatf("tests/cases/%0s.words", test_name), word_memory);
        $readmemh($sformatf("tests/cases/%0s.fetch", test_name), fetch_memory);
        $readmemh($sformatf("tests/cases/%0s.store", test_name), store_memory);

        if (program_memory[0][127:120] != OP_LIMIT) begin
            $display("BENCH FAIL: tests/cases/%0s.program is missing or does not start with a limit", test_name);
            $fatal(1, "no program");
        end

        store_count = 0;
        for (int i = 0; i < STORE_SIZE; i++) begin
            store_base[i] = store_memory[i][31:0];
            store_stride[i] = {16'd0, store_memory[i][47:32]};
            store_width[i] = {16'd0, store_memory[i][63:48]};
            store_height[i] = {16'd0, store_memory[i][79:64]};
            store_seed[i] = store_memory[i][111:80];
            store_dx[i] = {{16{store_memory[i][127]}}, store_memory[i][127:112]};
            store_dy[i] = {{16{store_memory[i][143]}}, store_memory[i][143:128]};
            store_noise[i] = store_memory[i][153];
            store_texture[i] = store_memory[i][154];
            if (store_memory[i][159:152] != 8'd0) store_count = i + 1;
        end
        $display("test %s, seed %0d, clock period %0.3f ns, %0d stored frames",
                 test_name, seed, period_ns, store_count);
    end

    always begin
        #(half_low_ns) clk = 1'b1;
        #(half_high_ns) clk = 1'b0;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle > cycle_limit) begin
            $display("error at cycle %0d: watchdog, run limit of %0d cycles reached", cycle, cycle_limit);
            $display("BENCH FAIL: watchdog in test %s", test_name);
            $fatal(1, "watchdog");
        end
    end

    // inputs between edges
    // Every input changes only between edges, and the control inputs first take
    // the opposite value and the data inputs noise. An output that follows an
    // input through logic then changes away from an edge, which the check below
    // reports.
    realtime     edge_time;
    logic [31:0] glitch_random;

    initial glitch_random = 32'h13579bd;

    always @(posedge clk) begin
        edge_time = $realtime;
        #(period_ns * 0.15);
        if (glitch && armed) begin
            glitch_random = next_random(glitch_random);
            arready = ~arready;
            rvalid = ~rvalid;
            match_tready = ~match_tready;
            pix_tvalid = ~pix_tvalid;
            pix_tuser = pix_tuser ^ glitch_random[1:0];
            pix_tlast = ~pix_tlast;
            pix_tdata = glitch_random[15:8];
            rdata = {8{glitch_random}};
            rresp = glitch_random[17:16];
            rlast = ~rlast;
        end
        #(period_ns * 0.15);
        rst_n = rst_q;
        pix_tdata = pix_tdata_q;
        pix_tvalid = pix_tvalid_q;
        pix_tuser = pix_tuser_q;
        pix_tlast = pix_tlast_q;
        arready = arready_q & rst_q;
        rvalid = rvalid_q & rst_q;
        rdata = rdata_q;
        rresp = rresp_q;
        rlast = rlast_q;
        match_tready = tready_q;
    end

    always @(araddr, arlen, arsize, arburst, arvalid, rready, match_tdata, match_tvalid, match_tlast) begin
        if (armed && $realtime != edge_time) begin
            fail($sformatf("an AXI output changed at %0.3f ns, %0.3f ns after the rising edge",
                           $realtime, $realtime - edge_time));
        end
    end

    // random streams
    function automatic logic [31:0] next_random(input logic [31:0] state);
        logic [31:0] value;
        value = state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        return value;
    endfunction

    // reset checks
    always @(posedge clk) begin
        if (!rst_n) begin
            if (low_edges >= 1) begin
                if (arvalid !== 1'b0) fail("m_axi_fs_arvalid not low during reset");
                if (rready !== 1'b0) fail("m_axi_fs_rready not low during reset");
                if (match_tvalid !== 1'b0) fail("m_axis_match_tvalid not low during reset");
            end
            if (low_edges == 0 && armed) resets_seen <= resets_seen + 1;
            low_edges <= low_edges + 1;
            high_edges <= 0;
            rready_reported <= 1'b0;
        end else begin
            if (high_edges == 0 && armed && low_edges < 4) begin
                fail($sformatf("reset held for %0d edges, less than 4", low_edges));
            end
            // the units leave reset at E0 + 2, so these are first sampled high at E0 + 3
            if (high_edges < 3) begin
                if (arvalid !== 1'b0) fail($sformatf("m_axi_fs_arvalid high at E0+%0d", high_edges));
                if (match_tvalid !== 1'b0) fail($sformatf("m_axis_match_tvalid high at E0+%0d", high_edges));
                if (rready !== 1'b0) fail($sformatf("m_axi_fs_rready high at E0+%0d", high_edges));
            end else if (rready !== 1'b1 && !rready_reported) begin
                fail($sformatf("m_axi_fs_rready low at E0+%0d, reported once a reset", high_edges));
                rready_reported <= 1'b1;
            end
            if ($isunknown({arvalid, rready, match_tvalid})) fail("a valid or ready output is unknown");
            if (high_edges == 0) begin
                reset_end_cycle <= cycle;
                first_ar_pending <= 1'b1;
                first_beat_pending <= 1'b1;
                first_word_pending <= 1'b1;
            end
            low_edges <= 0;
            if (high_edges < 1000) high_edges <= high_edges + 1;
            armed <= 1'b1;
        end
    end

    // first transfers after a reset
    always @(posedge clk) begin
        if (rst_n && armed && resets_seen > 0) begin
            if (first_ar_pending && arvalid === 1'b1) begin
                first_ar_pending <= 1'b0;
                if (arready === 1'b1 && trace) begin
                    $display("reset %0d: first read address at E0+%0d, accepted in its first cycle",
                             resets_seen, cycle - reset_end_cycle);
                end
            end
            if (first_beat_pending && rvalid === 1'b1 && rready === 1'b1) begin
                first_beat_pending <= 1'b0;
                if (trace) $display("reset %0d: first read beat at E0+%0d", resets_seen, cycle - reset_end_cycle);
            end
            if (first_word_pending && match_tvalid === 1'b1) begin
                first_word_pending <= 1'b0;
                if (trace) begin
                    $display("reset %0d: first match word valid at E0+%0d, tready %0d", resets_seen,
                             cycle - reset_end_cycle, match_tready);
                end
            end
        end
    end

    // handshake walks
    // A low pulse of ready is placed at an offset from the edge at which valid
    // is first seen high. Rise r takes offset start + r mod count and the width
    // (r div count) mod n of the n widths given, and every long_every-th rise a
    // stall of long_width. With offset 0 ready is already low while valid is low.
    int          walk_count [0:1];
    int          walk_start [0:1];
    logic [31:0] walk_widths [0:1];
    int          walk_long_width [0:1];
    int          walk_long_every [0:1];
    int          walk_rises [0:1];
    logic        walk_window [0:1];
    logic        walk_valid_before [0:1];
    int          walk_position [0:1];
    int          walk_offset [0:1];
    int          walk_width [0:1];
    logic [63:0] walk_hits [0:1];
    int          walk_long_stalls [0:1];

    initial begin
        for (int c = 0; c < 2; c++) begin
            walk_count[c] = 0;
            walk_start[c] = 0;
            walk_widths[c] = 32'd1;
            walk_long_width[c] = 0;
            walk_long_every[c] = 0;
            walk_rises[c] = 0;
            walk_window[c] = 1'b0;
            walk_valid_before[c] = 1'b0;
            walk_position[c] = 0;
            walk_offset[c] = 0;
            walk_width[c] = 1;
            walk_hits[c] = 64'd0;
            walk_long_stalls[c] = 0;
        end
    end

    function automatic void walk_pick(input int c);
        int widths;
        int r;
        widths = 0;
        for (int k = 0; k < 4; k++) if (walk_widths[c][8*k +: 8] != 8'd0) widths = k + 1;
        if (widths == 0) widths = 1;
        r = walk_rises[c];
        walk_offset[c] = walk_start[c] + r % walk_count[c];
        walk_width[c] = int'(walk_widths[c][8 * ((r / walk_count[c]) % widths) +: 8]);
        if (walk_width[c] == 0) walk_width[c] = 1;
        if (walk_long_every[c] != 0 && r % walk_long_every[c] == walk_long_every[c] - 1) begin
            walk_width[c] = walk_long_width[c];
        end
    endfunction

    // one edge of a walk: valid and ready as sampled, and the ready for the next edge
    function automatic logic walk_step(input int c, input logic valid, input logic ready);
        int next;
        if (!walk_window[c] && valid && !walk_valid_before[c]) begin
            walk_window[c] = 1'b1;
            walk_position[c] = 0;
        end else if (walk_window[c]) begin
            walk_position[c] = walk_position[c] + 1;
        end
        if (walk_window[c] && valid && !ready && walk_position[c] == walk_offset[c] && walk_offset[c] < 64) begin
            walk_hits[c][walk_offset[c]] = 1'b1;
            if (walk_width[c] > 8) walk_long_stalls[c] = walk_long_stalls[c] + 1;
        end
        walk_valid_before[c] = valid;
        // ready waits low for an offset of 0 only while valid is low, so a valid
        // that is already high when the walk starts is not held for ever
        if (!walk_window[c]) return walk_offset[c] != 0 || valid;
        next = walk_position[c] + 1;
        if (next >= walk_offset[c] + walk_width[c]) begin
            walk_window[c] = 1'b0;
            walk_rises[c] = walk_rises[c] + 1;
            walk_pick(c);
            return 1'b1;
        end
        return !(next >= walk_offset[c]);
    endfunction

    function automatic void walk_clear(input int c);
        walk_window[c] = 1'b0;
        walk_valid_before[c] = 1'b0;
    endfunction

    // match stream checker
    int          word_pointer;
    logic        hold_pending;
    logic [63:0] hold_data;
    logic        hold_last;
    logic [31:0] tready_random;
    int          tready_probability;
    longint      tready_period;
    longint      tready_length;
    int          results_checked;
    int          trailers_checked;
    longint      frame_first_cycle;

    initial begin
        word_pointer = 0;
        hold_pending = 1'b0;
        hold_data = 64'd0;
        hold_last = 1'b0;
        tready_random = 32'h1234567;
        tready_probability = 255;
        tready_period = 0;
        tready_length = 0;
        results_checked = 0;
        trailers_checked = 0;
        frame_first_cycle = -1;
    end

    function automatic int skip_segment(input int pointer);
        int next;
        next = pointer;
        while (word_memory[next][71:64] != KIND_SEGMENT_END && word_memory[next][71:64] != KIND_RUN_END) begin
            next = next + 1;
        end
        if (word_memory[next][71:64] == KIND_SEGMENT_END) next = next + 1;
        return next;
    endfunction

    always @(posedge clk) begin
        logic [7:0]  kind;
        logic [63:0] expected;
        logic        ready_next;

        if (!rst_n) begin
            if (armed && low_edges == 0) begin
                if (trace && segment_words != 0) begin
                    $display("reset at cycle %0d cuts segment %0d after %0d words, %0d frames done",
                             cycle, segment, segment_words, segment_frames_done);
                end
                word_pointer <= skip_segment(word_pointer);
                segment <= segment + 1;
                segment_frames_done <= 0;
                segment_words <= 0;
                frame_words <= 0;
                frame_first_cycle <= -1;
            end
            hold_pending <= 1'b0;
            match_stalled_run <= 0;
            walk_clear(WALK_TREADY);
        end else if (armed) begin
            if (hold_pending) begin
                if (match_tvalid !== 1'b1 || match_tdata !== hold_data || match_tlast !== hold_last) begin
                    fail($sformatf("match stream changed while stalled: held %016h last %0d, now valid %0d %016h last %0d",
                                   hold_data, hold_last, match_tvalid, match_tdata, match_tlast));
                end
            end
            hold_pending <= match_tvalid === 1'b1 && match_tready === 1'b0;
            hold_data <= match_tdata;
            hold_last <= match_tlast;
            match_stalled_run <= (match_tvalid === 1'b1 && match_tready === 1'b0) ? match_stalled_run + 1 : 0;

            if (match_tvalid === 1'b1 && match_tready === 1'b1) begin
                kind = word_memory[word_pointer][71:64];
                expected = word_memory[word_pointer][63:0];
                if (word_pointer == flip_word) expected = ~expected;
                progress_match <= cycle;
                if (frame_first_cycle < 0) frame_first_cycle <= cycle;
                if (kind == KIND_SEGMENT_END || kind == KIND_RUN_END) begin
                    fail($sformatf("segment %0d: word %016h last %0d after the last expected frame",
                                   segment, match_tdata, match_tlast));
                end else if (kind == KIND_LOOSE) begin
                    if (match_tlast === 1'b1) begin
                        if ((match_tdata & expected) !== (word_memory[word_pointer + 1][63:0] & expected)) begin
                            fail($sformatf("segment %0d frame %0d trailer: expected %016h under mask %016h, got %016h",
                                           segment, segment_frames_done, word_memory[word_pointer + 1][63:0],
                                           expected, match_tdata));
                        end
                        word_pointer <= word_pointer + 2;
                    end
                end else begin
                    if (match_tdata !== expected || match_tlast !== (kind == KIND_TRAILER)) begin
                        fail($sformatf("segment %0d frame %0d word %0d: expected %016h last %0d, got %016h last %0d",
                                       segment, segment_frames_done, frame_words, expected,
                                       kind == KIND_TRAILER, match_tdata, match_tlast));
                    end
                    word_pointer <= word_pointer + 1;
                end
                segment_words <= segment_words + 1;
                if (match_tlast === 1'b1) begin
                    if (trace) begin
                        $display("segment %0d frame %0d: %0d words from cycle %0d, trailer %016h at cycle %0d",
                                 segment, segment_frames_done, frame_words + 1,
                                 frame_first_cycle < 0 ? cycle : frame_first_cycle, match_tdata, cycle);
                    end
                    segment_frames_done <= segment_frames_done + 1;
                    frame_words <= 0;
                    frame_first_cycle <= -1;
                    last_trailer_cycle <= cycle;
                    trailers_checked <= trailers_checked + 1;
                end else begin
                    frame_words <= frame_words + 1;
                    results_checked <= results_checked + 1;
                end
            end
        end

        tready_random = next_random(tready_random);
        if (walk_count[WALK_TREADY] != 0) begin
            ready_next = walk_step(WALK_TREADY, rst_n && match_tvalid === 1'b1, match_tready);
        end else if (tready_period != 0 && (cycle % tready_period) < tready_length) begin
            ready_next = 1'b0;
        end else if (tready_probability >= 255) begin
            ready_next = 1'b1;
        end else begin
            ready_next = int'(tready_random[15:8]) < tready_probability;
        end
        tready_q <= ready_next;
    end

    // frame-store read slave
    logic [31:0] queue_address [0:QUEUE_SIZE-1];
    logic [7:0]  queue_length [0:QUEUE_SIZE-1];
    longint      queue_time [0:QUEUE_SIZE-1];
    int          queue_head;
    int          queue_tail;
    int          head_beat;
    int          beats_presented;
    logic [31:0] axi_random;
    int          arready_probability;
    int          rvalid_probability;
    longint      read_latency;
    longint      error_beat;
    logic        ar_hold_pending;
    logic [31:0] ar_hold_address;
    logic [7:0]  ar_hold_length;
    logic [2:0]  ar_hold_size;
    logic [1:0]  ar_hold_burst;
    int          fetch_pointer;
    int          fetch_row;
    int          fetch_part;
    int          bursts_checked;
    int          beats_checked;
    int          error_beats_sent;
    logic        stop_mid_burst;
    logic        read_stopped;
    int          rgap_every;
    int          rgap_step;
    logic [31:0] rgap_widths;
    int          rgap_beat;
    int          rgap_left;
    logic        rgap_taken;
    int          rgaps_sent;
    int          rgaps_mid_burst;

    initial begin
        queue_head = 0;
        queue_tail = 0;
        head_beat = 0;
        beats_presented = 0;
        axi_random = 32'h7654321;
        arready_probability = 255;
        rvalid_probability = 255;
        read_latency = 8;
        error_beat = -1;
        ar_hold_pending = 1'b0;
        ar_hold_address = 32'd0;
        ar_hold_length = 8'd0;
        ar_hold_size = 3'd0;
        ar_hold_burst = 2'd0;
        fetch_pointer = 0;
        fetch_row = 0;
        fetch_part = 0;
        bursts_checked = 0;
        beats_checked = 0;
        error_beats_sent = 0;
        stop_mid_burst = 1'b0;
        read_stopped = 1'b0;
        rgap_every = 0;
        rgap_step = 0;
        rgap_widths = 32'd0;
        rgap_beat = 0;
        rgap_left = 0;
        rgap_taken = 1'b0;
        rgaps_sent = 0;
        rgaps_mid_burst = 0;
    end

    // a keypoint that may have been dropped is passed over when the read is not its first row
    function automatic int skip_dropped(input int pointer, input logic [31:0] address);
        int next;
        next = pointer;
        while (fetch_memory[next][79:72] == KIND_LOOSE && address !== patch_row_address(fetch_memory[next], 0)) begin
            next = next + 1;
        end
        return next;
    endfunction

    function automatic int skip_fetch_segment(input int pointer);
        int next;
        next = pointer;
        while (fetch_memory[next][79:72] != KIND_SEGMENT_END && fetch_memory[next][79:72] != KIND_RUN_END) begin
            next = next + 1;
        end
        if (fetch_memory[next][79:72] == KIND_SEGMENT_END) next = next + 1;
        return next;
    endfunction

    // entry is {kind, y, x, stride, base}
    function automatic logic [31:0] patch_row_address(input logic [79:0] entry, input int row);
        logic [31:0] base;
        logic [31:0] stride;
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] address;
        base = entry[31:0];
        stride = {16'd0, entry[47:32]};
        x = {20'd0, entry[59:48]};
        y = {20'd0, entry[71:60]};
        address = base + (y - 32'd16 + 32'(row)) * stride + (x - 32'd16);
        return {address[31:5], 5'd0};
    endfunction

    // gap before beat j of the walk: group j div every puts it at beat (group * step) mod every
    function automatic int rgap_width(input int beat);
        int group;
        int widths;
        if (rgap_every == 0) return 0;
        group = beat / rgap_every;
        if (beat % rgap_every != (group * rgap_step) % rgap_every) return 0;
        widths = 0;
        for (int k = 0; k < 4; k++) if (rgap_widths[8*k +: 8] != 8'd0) widths = k + 1;
        if (widths == 0) return 0;
        return int'(rgap_widths[8 * (group % widths) +: 8]);
    endfunction

    always @(posedge clk) begin
        logic [7:0]   kind;
        logic [31:0]  row_address;
        logic [31:0]  expected_address;
        logic [7:0]   expected_length;
        logic         split;
        logic [31:0]  beat_address;
        logic [255:0] beat_data;
        logic         presented;
        logic [11:0]  page_offset;
        logic         ready_next;
        int           entry;
        int           accepted_beats;

        if (!rst_n) begin
            if (armed && low_edges == 0) begin
                if (trace && beats_outstanding != 0) begin
                    $display("reset at cycle %0d with %0d beats outstanding, %0d bursts accepted in segment %0d",
                             cycle, beats_outstanding, segment_bursts, segment);
                end
                fetch_pointer <= skip_fetch_segment(fetch_pointer);
                fetch_row <= 0;
                fetch_part <= 0;
            end
            queue_head <= 0;
            queue_tail <= 0;
            head_beat <= 0;
            beats_presented <= 0;
            rvalid_q <= 1'b0;
            read_stopped <= 1'b0;
            ar_hold_pending <= 1'b0;
            ar_stalled_run <= 0;
            segment_bursts <= 0;
            beats_outstanding <= 0;
            rgap_left <= 0;
            rgap_taken <= 1'b0;
            walk_clear(WALK_ARREADY);
        end else if (armed) begin
            // address channel
            if (ar_hold_pending) begin
                if (arvalid !== 1'b1 || araddr !== ar_hold_address || arlen !== ar_hold_length
                    || arsize !== ar_hold_size || arburst !== ar_hold_burst) begin
                    fail($sformatf("read address withdrawn or changed while stalled: held %08h len %0d size %0d burst %0d, now valid %0d %08h len %0d size %0d burst %0d",
                                   ar_hold_address, ar_hold_length, ar_hold_size, ar_hold_burst,
                                   arvalid, araddr, arlen, arsize, arburst));
                end
            end
            ar_hold_pending <= arvalid === 1'b1 && arready === 1'b0;
            ar_hold_address <= araddr;
            ar_hold_length <= arlen;
            ar_hold_size <= arsize;
            ar_hold_burst <= arburst;
            ar_stalled_run <= (arvalid === 1'b1 && arready === 1'b0) ? ar_stalled_run + 1 : 0;

            if (arvalid === 1'b1) begin
                page_offset = araddr[11:0];
                if (arsize !== 3'd5) fail($sformatf("arsize %0d, not 5", arsize));
                if (arburst !== 2'd1) fail($sformatf("arburst %0d, not INCR", arburst));
                if (arlen > 8'd1) fail($sformatf("arlen %0d, not 0 or 1", arlen));
                if (araddr[4:0] != 5'd0) fail($sformatf("araddr %08h not aligned to 32 bytes", araddr));
                if (13'(page_offset) + 13'(arlen) * 13'd32 + 13'd32 > 13'd4096) begin
                    fail($sformatf("burst at %08h len %0d crosses a 4 KB boundary", araddr, arlen));
                end
            end

            accepted_beats = 0;
            if (arvalid === 1'b1 && arready === 1'b1) begin
                progress_read <= cycle;
                bursts_checked <= bursts_checked + 1;
                segment_bursts <= segment_bursts + 1;
                accepted_beats = int'(arlen) + 1;
                entry = fetch_pointer;
                if (fetch_row == 0 && fetch_part == 0) entry = skip_dropped(fetch_pointer, araddr);
                kind = fetch_memory[entry][79:72];
                if (kind == KIND_SEGMENT_END || kind == KIND_RUN_END) begin
                    fail($sformatf("segment %0d: read %08h len %0d after the last expected patch",
                                   segment, araddr, arlen));
                end else begin
                    row_address = patch_row_address(fetch_memory[entry], fetch_row);
                    split = row_address[11:0] == 12'd4064;
                    expected_address = (fetch_part == 1) ? row_address + 32'd32 : row_address;
                    expected_length = split ? 8'd0 : 8'd1;
                    if (araddr !== expected_address || arlen !== expected_length) begin
                        fail($sformatf("segment %0d patch %0d (x %0d y %0d) row %0d: expected read %08h len %0d, got %08h len %0d",
                                       segment, entry, fetch_memory[entry][59:48],
                                       fetch_memory[entry][71:60], fetch_row,
                                       expected_address, expected_length, araddr, arlen));
                    end
                    fetch_pointer <= entry;
                    if (split && fetch_part == 0) begin
                        fetch_part <= 1;
                    end else begin
                        fetch_part <= 0;
                        if (fetch_row == 31) begin
                            fetch_row <= 0;
                            fetch_pointer <= entry + 1;
                        end else begin
                            fetch_row <= fetch_row + 1;
                        end
                    end
                end
                if ((queue_tail - queue_head) >= QUEUE_SIZE) begin
                    fail("more than 256 read bursts outstanding");
                end
                queue_address[queue_tail % QUEUE_SIZE] <= araddr;
                queue_length[queue_tail % QUEUE_SIZE] <= arlen;
                queue_time[queue_tail % QUEUE_SIZE] <= cycle + read_latency;
                queue_tail <= queue_tail + 1;
            end

            // data channel
            presented = rvalid_q;
            if (rvalid_q && rready === 1'b1) begin
                presented = 1'b0;
                progress_read <= cycle;
                beats_checked <= beats_checked + 1;
                accepted_beats = accepted_beats - 1;
                mid_burst_seen <= !rlast_q;
                // a reset is to follow, so the rest of the burst is held back
                if (!rlast_q && stop_mid_burst) read_stopped <= 1'b1;
            end else begin
                mid_burst_seen <= 1'b0;
            end
            beats_outstanding <= beats_outstanding + accepted_beats;
            axi_random = next_random(axi_random);
            if (!presented && !read_stopped && !(stop_mid_burst && rvalid_q && rready === 1'b1 && !rlast_q)
                && queue_head != queue_tail && queue_time[queue_head % QUEUE_SIZE] <= cycle
                && (rvalid_probability >= 255 || int'(axi_random[23:16]) < rvalid_probability)) begin
                if (!rgap_taken && rgap_width(rgap_beat) != 0) begin
                    rgap_taken <= 1'b1;
                    rgap_left <= rgap_width(rgap_beat) - 1;
                    rgaps_sent <= rgaps_sent + 1;
                    if (head_beat != 0) rgaps_mid_burst <= rgaps_mid_burst + 1;
                    rvalid_q <= 1'b0;
                end else if (rgap_left != 0) begin
                    rgap_left <= rgap_left - 1;
                    rvalid_q <= 1'b0;
                end else begin
                    beat_address = queue_address[queue_head % QUEUE_SIZE] + 32'(head_beat) * 32'd32;
                    for (int k = 0; k < 32; k++) begin
                        beat_data[8*k +: 8] = store_byte(beat_address + 32'(k));
                    end
                    rdata_q <= beat_data;
                    rvalid_q <= 1'b1;
                    rlast_q <= head_beat == int'(queue_length[queue_head % QUEUE_SIZE]);
                    if (longint'(beats_presented) == error_beat) begin
                        rresp_q <= 2'b10;
                        error_beats_sent <= error_beats_sent + 1;
                    end else begin
                        rresp_q <= 2'b00;
                    end
                    beats_presented <= beats_presented + 1;
                    rgap_beat <= rgap_beat + 1;
                    rgap_taken <= 1'b0;
                    if (head_beat == int'(queue_length[queue_head % QUEUE_SIZE])) begin
                        head_beat <= 0;
                        queue_head <= queue_head + 1;
                    end else begin
                        head_beat <= head_beat + 1;
                    end
                end
            end else if (!presented) begin
                rvalid_q <= 1'b0;
            end
        end

        axi_random = next_random(axi_random);
        if (walk_count[WALK_ARREADY] != 0) begin
            ready_next = walk_step(WALK_ARREADY, rst_n && arvalid === 1'b1, arready);
        end else begin
            ready_next = arready_probability >= 255 || int'(axi_random[7:0]) < arready_probability;
        end
        arready_q <= ready_next;
    end

    // stimulus sequencer
    logic [127:0] command;
    logic [7:0]   opcode;
    logic         command_active;
    int           program_counter;
    longint       remaining;
    logic [31:0]  pixel_random;
    int           gap_probability;
    int           gap_maximum;
    longint       gap_left;
    logic         gap_decided;
    int           frame_image;
    int           frame_width;
    int           frame_height;
    int           frame_x;
    int           frame_y;
    longint       frame_sent;
    longint       frame_limit;
    int           fault_kind;
    int           fault_line;
    logic         figure_armed;
    logic         figure_started;
    longint       figure_pixels;
    longint       figure_first_cycle;
    longint       figure_last_pixel_cycle;
    int           drain_left;
    logic         finishing;

    initial begin
        command = '0;
        opcode = OP_END;
        command_active = 1'b0;
        program_counter = 0;
        remaining = 0;
        pixel_random = 32'h2468ace;
        gap_probability = 0;
        gap_maximum = 1;
        gap_left = 0;
        gap_decided = 1'b0;
        frame_image = 0;
        frame_width = 0;
        frame_height = 0;
        frame_x = 0;
        frame_y = 0;
        frame_sent = 0;
        frame_limit = 0;
        fault_kind = 0;
        fault_line = 0;
        figure_armed = 1'b0;
        figure_started = 1'b0;
        figure_pixels = 0;
        figure_first_cycle = 0;
        figure_last_pixel_cycle = 0;
        drain_left = 0;
        finishing = 1'b0;
    end

    initial begin
        #0;
        pixel_random = pixel_random ^ 32'(seed);
        tready_random = tready_random ^ (32'(seed) * 32'd7919);
        axi_random = axi_random ^ (32'(seed) * 32'd104729);
        if (pixel_random == 0) pixel_random = 1;
        if (tready_random == 0) tready_random = 1;
        if (axi_random == 0) axi_random = 1;
    end

    function automatic longint idle_cycles();
        longint latest;
        latest = last_progress;
        if (progress_match > latest) latest = progress_match;
        if (progress_read > latest) latest = progress_read;
        return cycle - latest;
    endfunction

    function automatic logic event_reached(input int kind, input longint count);
        case (kind)
            EVENT_AR_STALLED: return longint'(ar_stalled_run) >= count;
            EVENT_MID_BURST: return mid_burst_seen;
            EVENT_WORDS: return longint'(segment_words) >= count;
            EVENT_BURSTS: return longint'(segment_bursts) >= count;
            EVENT_STALLED: return longint'(match_stalled_run) >= count;
            EVENT_OUTSTANDING: return longint'(beats_outstanding) >= count;
            default: return 1'b1;
        endcase
    endfunction

    always @(posedge clk) begin
        logic        busy;
        logic [7:0]  data;
        logic [1:0]  user;
        logic        last;
        int          steps;

        pix_tvalid_q <= 1'b0;
        pix_tdata_q <= 8'd0;
        pix_tuser_q <= 2'd0;
        pix_tlast_q <= 1'b0;

        busy = 1'b0;
        steps = 0;
        while (!busy && !finishing) begin
            steps = steps + 1;
            if (steps > 64) begin
                busy = 1'b1;
            end else if (!command_active) begin
                command = program_memory[program_counter];
                opcode = command[127:120];
                program_counter = program_counter + 1;
                command_active = 1'b1;
                remaining = longint'(command[95:64]);
                gap_left = 0;
                gap_decided = 1'b0;
                case (opcode)
                    OP_FRAME: begin
                        frame_image = int'(command[103:96]);
                        fault_line = int'(command[119:104]);
                        frame_width = int'(command[79:64]);
                        frame_height = int'(command[95:80]);
                        frame_limit = longint'(command[63:32]);
                        if (frame_limit == 0) frame_limit = longint'(frame_width) * longint'(frame_height);
                        gap_probability = int'(command[7:0]);
                        gap_maximum = int'(command[15:8]);
                        if (gap_maximum == 0) gap_maximum = 1;
                        fault_kind = int'(command[19:16]);
                        frame_x = 0;
                        frame_y = 0;
                        frame_sent = 0;
                    end
                    OP_RESET: begin
                        remaining = longint'(command[119:96]);
                        rst_q <= 1'b0;
                        stop_mid_burst = 1'b0;
                        busy = 1'b1;
                    end
                    OP_WAIT_EVENT: begin
                        if (int'(command[103:96]) == EVENT_MID_BURST) stop_mid_burst = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end else begin
                case (opcode)
                    OP_LIMIT: begin
                        cycle_limit = longint'(command[95:64]);
                        stall_limit = longint'(command[63:32]);
                        command_active = 1'b0;
                    end

                    OP_IDLE: begin
                        if (remaining == 0) begin
                            command_active = 1'b0;
                        end else begin
                            remaining = remaining - 1;
                            busy = 1'b1;
                        end
                    end

                    OP_BYTE: begin
                        if (remaining != 0) begin
                            remaining = remaining - 1;
                        end else begin
                            pix_tvalid_q <= 1'b1;
                            pix_tdata_q <= command[103:96];
                            pix_tuser_q <= command[105:104];
                            pix_tlast_q <= command[106];
                            command_active = 1'b0;
                            last_progress = cycle;
                        end
                        busy = 1'b1;
                    end

                    OP_FRAME: begin
                        if (!gap_decided) begin
                            gap_decided = 1'b1;
                            if (gap_probability != 0 && frame_sent != 0) begin
                                pixel_random = next_random(pixel_random);
                                if (int'(pixel_random[15:8]) < gap_probability) begin
                                    gap_left = 1 + longint'(pixel_random[31:16]) % longint'(gap_maximum);
                                end
                            end
                        end
                        if (gap_left != 0) begin
                            gap_left = gap_left - 1;
                        end else begin
                            if (store_noise[frame_image]) begin
                                data = background(store_base[frame_image] + 32'(frame_y) * store_stride[frame_image]
                                                  + 32'(frame_x));
                            end else if (store_texture[frame_image]) begin
                                data = texel(store_seed[frame_image], amplitudes_of(frame_image), 32'(frame_x),
                                             32'(frame_y));
                            end else begin
                                data = pixel(store_seed[frame_image], store_dx[frame_image], store_dy[frame_image],
                                             32'(frame_x), 32'(frame_y));
                            end
                            user = (frame_sent == 0) ? 2'b01 : 2'b00;
                            if (trace && frame_sent == 0) $display("frame start at cycle %0d", cycle + 1);
                            last = frame_x == frame_width - 1;
                            if (fault_kind == 1 && frame_y == fault_line) last = 1'b0;
                            if (fault_kind == 2 && frame_y == fault_line && frame_x == frame_width / 2) last = 1'b1;
                            pix_tvalid_q <= 1'b1;
                            pix_tdata_q <= data;
                            pix_tuser_q <= user;
                            pix_tlast_q <= last;
                            last_progress = cycle;
                            if (figure_armed) begin
                                if (!figure_started) begin
                                    figure_started = 1'b1;
                                    figure_first_cycle = cycle + 1;
                                end
                                figure_pixels = figure_pixels + 1;
                                figure_last_pixel_cycle = cycle + 1;
                            end
                            gap_decided = 1'b0;
                            frame_sent = frame_sent + 1;
                            if (frame_x == frame_width - 1) begin
                                frame_x = 0;
                                frame_y = frame_y + 1;
                            end else begin
                                frame_x = frame_x + 1;
                            end
                            if (frame_sent >= frame_limit) command_active = 1'b0;
                        end
                        busy = 1'b1;
                    end

                    OP_RESET: begin
                        remaining = remaining - 1;
                        if (remaining <= 0) begin
                            rst_q <= 1'b1;
                            command_active = 1'b0;
                        end else begin
                            busy = 1'b1;
                        end
                    end

                    OP_WAIT_DONE: begin
                        if (segment_frames_done >= int'(command[95:64])) begin
                            command_active = 1'b0;
                        end else begin
                            if (idle_cycles() > stall_limit) begin
                                fail($sformatf("no progress for %0d cycles while waiting for %0d frames of segment %0d, %0d done (tvalid %0d tready %0d arvalid %0d arready %0d, %0d beats outstanding)",
                                               stall_limit, command[95:64], segment, segment_frames_done,
                                               match_tvalid, match_tready, arvalid, arready, beats_outstanding));
                                finish_run();
                            end
                            busy = 1'b1;
                        end
                    end

                    OP_WAIT_EVENT: begin
                        if (event_reached(int'(command[103:96]), longint'(command[95:64]))) begin
                            command_active = 1'b0;
                        end else begin
                            if (idle_cycles() > stall_limit) begin
                                fail($sformatf("no progress for %0d cycles while waiting for event %0d",
                                               stall_limit, command[103:96]));
                                finish_run();
                            end
                            busy = 1'b1;
                        end
                    end

                    OP_AXI: begin
                        arready_probability = int'(command[103:96]);
                        rvalid_probability = int'(command[111:104]);
                        read_latency = longint'(command[95:64]);
                        error_beat = (command[63:32] == 32'hffffffff) ? -1 : longint'(command[63:32]);
                        command_active = 1'b0;
                    end

                    OP_TREADY: begin
                        tready_probability = int'(command[103:96]);
                        tready_period = longint'(command[95:64]);
                        tready_length = longint'(command[63:32]);
                        command_active = 1'b0;
                    end

                    OP_WALK: begin
                        if (walk_rises[int'(command[103:96])] != 0) begin
                            $display("%0s walk: %0d rises, valid stalled at offsets %b (bit 0 right)",
                                     command[103:96] == WALK_TREADY ? "tready" : "arready",
                                     walk_rises[int'(command[103:96])], walk_hits[int'(command[103:96])]);
                        end
                        walk_hits[int'(command[103:96])] = 64'd0;
                        walk_count[int'(command[103:96])] = int'(command[111:104]);
                        walk_start[int'(command[103:96])] = int'(command[119:112]);
                        walk_widths[int'(command[103:96])] = command[95:64];
                        walk_long_width[int'(command[103:96])] = int'(command[47:32]);
                        walk_long_every[int'(command[103:96])] = int'(command[63:48]);
                        walk_rises[int'(command[103:96])] = 0;
                        walk_window[int'(command[103:96])] = 1'b0;
                        if (command[111:104] != 8'd0) walk_pick(int'(command[103:96]));
                        command_active = 1'b0;
                    end

                    OP_GAPS: begin
                        rgap_every = int'(command[103:96]);
                        rgap_step = int'(command[111:104]);
                        rgap_widths = command[95:64];
                        rgap_beat = 0;
                        command_active = 1'b0;
                    end

                    OP_FIGURE_START: begin
                        figure_armed = 1'b1;
                        figure_started = 1'b0;
                        figure_pixels = 0;
                        command_active = 1'b0;
                    end

                    OP_FIGURE_END: begin
                        figure_armed = 1'b0;
                        $display("FIGURE stream_pixels %0d", figure_pixels);
                        $display("FIGURE stream_cycles %0d", last_trailer_cycle - figure_first_cycle + 1);
                        $display("FIGURE match_cycles %0d", last_trailer_cycle - figure_last_pixel_cycle);
                        $display("pixel rate %0.4f pixels a cycle",
                                 real'(figure_pixels) / real'(last_trailer_cycle - figure_first_cycle + 1));
                        command_active = 1'b0;
                    end

                    OP_END: begin
                        if (word_memory[word_pointer][71:64] == KIND_RUN_END
                            && fetch_memory[skip_dropped(fetch_pointer, 32'hFFFFFFFF)][79:72] == KIND_RUN_END
                            && queue_head == queue_tail && !rvalid_q) begin
                            finishing = 1'b1;
                            drain_left = 500;
                        end else if (idle_cycles() > stall_limit) begin
                            fail($sformatf("no progress for %0d cycles at the end: %0d frames of segment %0d done, expected word %016h next, patch %0d next",
                                           stall_limit, segment_frames_done, segment,
                                           word_memory[word_pointer][63:0], fetch_pointer));
                            finish_run();
                        end
                        busy = 1'b1;
                    end

                    default: begin
                        fail($sformatf("unknown opcode %02h at program entry %0d", opcode, program_counter - 1));
                        finish_run();
                    end
                endcase
            end
        end

        if (finishing) begin
            if (drain_left == 0) begin
                if (walk_rises[WALK_TREADY] != 0) begin
                    $display("tready walk: %0d rises, valid stalled at offsets %b (bit 0 right)",
                             walk_rises[WALK_TREADY], walk_hits[WALK_TREADY]);
                end
                if (walk_rises[WALK_ARREADY] != 0) begin
                    $display("arready walk: %0d rises, %0d of them long stalls, valid stalled at offsets %b (bit 0 right)",
                             walk_rises[WALK_ARREADY], walk_long_stalls[WALK_ARREADY], walk_hits[WALK_ARREADY]);
                end
                if (rgaps_sent != 0) $display("rvalid gaps: %0d, %0d of them between the beats of a burst", rgaps_sent, rgaps_mid_burst);
                $display("resets: %0d", resets_seen);
                $display("checked %0d result words, %0d trailers, %0d read bursts, %0d beats (%0d with an error response) in %0d cycles",
                         results_checked, trailers_checked, bursts_checked, beats_checked, error_beats_sent, cycle);
                finish_run();
            end
            drain_left = drain_left - 1;
        end
    end

endmodule
