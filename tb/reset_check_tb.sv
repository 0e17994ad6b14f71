`timescale 1ns/1ps

module reset_check_tb;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer cycle = 0;
    integer unknown = 0;

    wire [7:0]   scan_out;
    wire [31:0]  araddr;
    wire [7:0]   arlen;
    wire [2:0]   arsize;
    wire [1:0]   arburst;
    wire         arvalid;
    wire         rready;
    wire [63:0]  tdata;
    wire         tvalid;
    wire         tlast;

    always #0.5 clk = ~clk;

    // data inputs stay unknown, so only the valids keep the block quiet
    gme dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .s_axis_pix_tdata    (8'bx),
        .s_axis_pix_tvalid   (1'b0),
        .s_axis_pix_tuser    (2'bx),
        .s_axis_pix_tlast    (1'bx),
        .scan_en             (1'b0),
        .scan_in             (8'b0),
        .scan_out            (scan_out),
        .m_axi_fs_araddr     (araddr),
        .m_axi_fs_arlen      (arlen),
        .m_axi_fs_arsize     (arsize),
        .m_axi_fs_arburst    (arburst),
        .m_axi_fs_arvalid    (arvalid),
        .m_axi_fs_arready    (1'b0),
        .m_axi_fs_rdata      (256'bx),
        .m_axi_fs_rresp      (2'bx),
        .m_axi_fs_rlast      (1'bx),
        .m_axi_fs_rvalid     (1'b0),
        .m_axi_fs_rready     (rready),
        .m_axis_match_tdata  (tdata),
        .m_axis_match_tvalid (tvalid),
        .m_axis_match_tready (1'b1),
        .m_axis_match_tlast  (tlast)
    );

    // control outputs are known from the first reset edge on
    always @(negedge clk) begin
        cycle = cycle + 1;
        if ((^{arvalid, rready, tvalid}) === 1'bx) begin
            unknown = unknown + 1;
            $display("unknown control output at cycle %0d: arvalid %b rready %b tvalid %b", cycle, arvalid, rready, tvalid);
        end
        if (!rst_n && (arvalid !== 1'b0 || rready !== 1'b0 || tvalid !== 1'b0)) begin
            unknown = unknown + 1;
            $display("control output not low in reset at cycle %0d", cycle);
        end
    end

    initial begin
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        repeat (200) @(posedge clk);
        if (unknown == 0) begin
            $display("RESET CHECK PASS");
        end else begin
            $display("RESET CHECK FAIL: %0d unknown or active control outputs", unknown);
            $fatal(1);
        end
        $finish;
    end

endmodule
