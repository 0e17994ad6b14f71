`timescale 1ns/1ps

module idle_activity_tb;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg  [7:0]  tdata = 8'd0;
    reg         tvalid = 1'b0;
    reg  [1:0]  tuser = 2'd0;
    reg         tlast = 1'b0;

    wire [7:0]   scan_out;
    wire [31:0]  araddr;
    wire [7:0]   arlen;
    wire [2:0]   arsize;
    wire [1:0]   arburst;
    wire         arvalid;
    wire         rready;
    wire [63:0]  match_tdata;
    wire         match_tvalid;
    wire         match_tlast;

    // the clock of the part under test (+period_ns, 0.909 ns unless given),
    // split as the testbench splits it
    real period_ns = 0.909;
    real half_low_ns;
    real half_high_ns;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        half_low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        half_high_ns = period_ns - half_low_ns;
        forever begin
            #(half_low_ns) clk = 1'b1;
            #(half_high_ns) clk = 1'b0;
        end
    end

    gme dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .s_axis_pix_tdata    (tdata),
        .s_axis_pix_tvalid   (tvalid),
        .s_axis_pix_tuser    (tuser),
        .s_axis_pix_tlast    (tlast),
        .scan_en             (1'b0),
        .scan_in             (8'd0),
        .scan_out            (scan_out),
        .m_axi_fs_araddr     (araddr),
        .m_axi_fs_arlen      (arlen),
        .m_axi_fs_arsize     (arsize),
        .m_axi_fs_arburst    (arburst),
        .m_axi_fs_arvalid    (arvalid),
        .m_axi_fs_arready    (1'b1),
        .m_axi_fs_rdata      (256'd0),
        .m_axi_fs_rresp      (2'd0),
        .m_axi_fs_rlast      (1'b0),
        .m_axi_fs_rvalid     (1'b0),
        .m_axi_fs_rready     (rready),
        .m_axis_match_tdata  (match_tdata),
        .m_axis_match_tvalid (match_tvalid),
        .m_axis_match_tready (1'b1),
        .m_axis_match_tlast  (match_tlast)
    );

    // 1920x64 frame at 0x00100000, stride 1920, FAST 20, score 60, ratio 7
    reg [7:0] packet [13] = '{8'd20, 8'd60, 8'h80, 8'h07, 8'h40, 8'h00,
                              8'h00, 8'h00, 8'h10, 8'h00, 8'h80, 8'h07, 8'd7};

    task automatic send(input [7:0] data, input [1:0] user, input last);
        @(negedge clk);
        tdata = data;
        tuser = user;
        tlast = last;
        tvalid = 1'b1;
        @(negedge clk);
        tvalid = 1'b0;
        tuser = 2'd0;
        tlast = 1'b0;
    endtask

    // nothing may leave the block after its configuration
    int cycle = 0;
    int sent = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && (arvalid !== 1'b0 || match_tvalid !== 1'b0)) sent <= sent + 1;
    end

    initial begin
        string path;
        int from_cycle;
        int cycles;

        if (!$value$plusargs("activity=%s", path) || !$value$plusargs("from_cycle=%d", from_cycle)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $display("ACTIVITY FAIL: +activity=FILE, +from_cycle=N and +cycles=N are needed");
            $fatal(1);
        end

        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (16) @(posedge clk);
        for (int i = 0; i < 13; i++) begin
            send(packet[i], 2'b10, i == 12);
        end
        if (cycle >= from_cycle) begin
            $display("ACTIVITY FAIL: configured at cycle %0d, after the window starts", cycle);
            $fatal(1);
        end

        // the idle window alone
        wait (cycle == from_cycle);
        $display("activity window from %0t for %0d cycles", $time, cycles);
        $dumpfile(path);
        $dumpvars(0, dut);
        wait (cycle == from_cycle + cycles);
        if (sent != 0) begin
            $display("ACTIVITY FAIL: %0d cycles with arvalid or tvalid set", sent);
            $fatal(1);
        end
        $display("ACTIVITY DONE");
        $finish;
    end

endmodule
