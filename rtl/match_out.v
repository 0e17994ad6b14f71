module match_out (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         test_enable,

    input  wire         result_valid,
    output wire         result_ready,
    input  wire [7:0]   result_index,
    input  wire [7:0]   result_best_index,
    input  wire [8:0]   result_best,
    input  wire [8:0]   result_second,
    input  wire         result_pass,

    input  wire         done_valid,
    output wire         done_ready,
    input  wire [7:0]   done_n_cur,
    input  wire [7:0]   done_n_prev,
    input  wire [1:0]   done_tag,

    output wire         pos_read,
    output wire [7:0]   pos_read_current_address,
    output wire [7:0]   pos_read_previous_address,
    // the top byte of a position word is always zero
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]  pos_read_current_data,
    input  wire [31:0]  pos_read_previous_data,
    /* verilator lint_on UNUSEDSIGNAL */

    input  wire [7:0]   match_flags,
    input  wire [7:0]   match_number,

    output wire [63:0]  m_axis_match_tdata,
    output wire         m_axis_match_tvalid,
    input  wire         m_axis_match_tready,
    output wire         m_axis_match_tlast,

    output wire         list_release,
    output wire         slot_release,
    output wire [1:0]   release_tag,
    output wire         busy
);

    reg        word_valid;
    reg  [8:0] word_best;
    reg  [6:0] word_margin;
    reg  [7:0] word_count;
    reg  [1:0] frame_tag;
    reg        released;

    reg        port_valid;
    reg        port_last;
    reg  [63:0] port_data;
    reg        skid_valid;
    reg        skid_last;
    reg  [63:0] skid_data;
    reg        hold_valid;
    reg        hold_last;
    reg  [63:0] hold_data;

    // results and position look-up
    wire       result_take;
    wire       done_take;
    wire [8:0] margin;

    // A result is taken only while the queue, counting the word whose
    // positions are being read, has room for one more, because ram data
    // can't wait.
    assign result_ready = ~hold_valid & ~(skid_valid & word_valid);
    assign done_ready = ~hold_valid & ~word_valid;
    assign result_take = result_valid & result_ready;
    assign done_take = done_valid & done_ready;

    assign pos_read = result_take;
    assign pos_read_current_address = result_index;
    assign pos_read_previous_address = result_best_index;
    assign margin = result_second - result_best;

    always @(posedge clk) begin
        word_best <= result_best;
        word_margin <= (margin > 9'd127) ? 7'd127 : margin[6:0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_count <= 8'd0;
        end else begin
            word_valid <= result_take & result_pass;
            if (done_take) begin
                word_count <= 8'd0;
            end else if (word_valid) begin
                word_count <= word_count + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (done_take) begin
            frame_tag <= done_tag;
        end
    end

    // next entry, a result word or the trailer
    wire        entry_valid;
    wire [63:0] entry_data;
    wire [63:0] result_word;
    wire [63:0] trailer_word;

    assign entry_valid = word_valid | done_take;
    assign result_word = {word_margin, word_best, pos_read_previous_data[23:0], pos_read_current_data[23:0]};
    assign trailer_word = {24'd0, match_flags, match_number, word_count, done_n_prev, done_n_cur};
    assign entry_data = word_valid ? result_word : trailer_word;

    // output queue, with the port register at its head
    wire sent;
    wire port_load;
    wire skid_load;
    wire hold_load;
    wire skid_from_hold;
    wire port_from_skid;

    assign sent = port_valid & m_axis_match_tready;
    assign port_load = sent | (~port_valid & entry_valid);
    // The data selects do not depend on tready, since an entry behind the
    // head is only loaded when the head moves on. This keeps tready off the
    // wide multiplexers.
    assign port_from_skid = skid_valid;
    assign skid_from_hold = hold_valid;
    assign skid_load = (sent & hold_valid) | (entry_valid & ((sent & skid_valid) | (~sent & port_valid & ~skid_valid)));
    assign hold_load = entry_valid & ~sent & skid_valid;

    always @(posedge clk) begin
        if (!port_rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= (sent ? skid_valid : port_valid) | entry_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_valid <= 1'b0;
            hold_valid <= 1'b0;
            released <= 1'b0;
        end else begin
            skid_valid <= (sent ? hold_valid : skid_valid) | (entry_valid & (sent ? skid_valid : port_valid));
            hold_valid <= (hold_valid & ~sent) | hold_load;
            released <= sent & port_last;
        end
    end

    wire port_clock;
    wire skid_clock;
    wire hold_clock;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load),
        .test_enable (test_enable),
        .gated_clk   (port_clock)
    );

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (skid_load),
        .test_enable (test_enable),
        .gated_clk   (skid_clock)
    );

    clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (hold_load),
        .test_enable (test_enable),
        .gated_clk   (hold_clock)
    );

    always @(posedge port_clock) begin
        port_data <= port_from_skid ? skid_data : entry_data;
    end

    // tlast is reset, so that no output of the port is unknown after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            port_last <= 1'b0;
        end else if (port_load) begin
            port_last <= port_from_skid ? skid_last : ~word_valid;
        end
    end

    always @(posedge skid_clock) begin
        skid_data <= skid_from_hold ? hold_data : entry_data;
        skid_last <= skid_from_hold ? hold_last : ~word_valid;
    end

    always @(posedge hold_clock) begin
        hold_data <= entry_data;
        hold_last <= ~word_valid;
    end

    assign m_axis_match_tdata = port_data;
    assign m_axis_match_tvalid = port_valid;
    assign m_axis_match_tlast = port_last;

    // trailer accepted
    assign list_release = released;
    assign slot_release = released;
    assign release_tag = frame_tag;
    assign busy = word_valid | port_valid | skid_valid | hold_valid | released;

    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(entry_valid && hold_valid));
            assert (!(word_valid && done_take));
        end
    end

endmodule
