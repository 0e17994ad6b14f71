`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 512;
    localparam int MAX_CYCLES = 8192;

    reg clk = 1'b0;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    wire [31:0]  araddr;
    wire [7:0]   arlen;
    wire [2:0]   arsize;
    wire [1:0]   arburst;
    wire         arvalid;
    wire         rready;
    wire [63:0]  tdata;
    wire         tvalid;
    wire         tlast;

    always #2 clk = ~clk;

    gme dut (
        .clk                 (clk),
        .rst_n               (1'b1),
        .s_axis_pix_tdata    (8'd0),
        .s_axis_pix_tvalid   (1'b0),
        .s_axis_pix_tuser    (2'd0),
        .s_axis_pix_tlast    (1'b0),
        .scan_en             (scan_en),
        .scan_in             (scan_in),
        .scan_out            (scan_out),
        .m_axi_fs_araddr     (araddr),
        .m_axi_fs_arlen      (arlen),
        .m_axi_fs_arsize     (arsize),
        .m_axi_fs_arburst    (arburst),
        .m_axi_fs_arvalid    (arvalid),
        .m_axi_fs_arready    (1'b0),
        .m_axi_fs_rdata      (256'd0),
        .m_axi_fs_rresp      (2'd0),
        .m_axi_fs_rlast      (1'b0),
        .m_axi_fs_rvalid     (1'b0),
        .m_axi_fs_rready     (rready),
        .m_axis_match_tdata  (tdata),
        .m_axis_match_tvalid (tvalid),
        .m_axis_match_tready (1'b0),
        .m_axis_match_tlast  (tlast)
    );

    int length [CHAINS];
    int cycles;
    reg [CHAINS-1:0] sent [MAX_CYCLES];
    reg [CHAINS-1:0] seen [MAX_CYCLES];
    reg [31:0] lfsr [CHAINS];

    function automatic reg [31:0] step(input reg [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    // delay at which scan_out follows scan_in as a whole, with either polarity, or -1
    function automatic int follows(input int chain);
        for (int delay = 0; delay + MARGIN <= cycles; delay++) begin
            int same = 0;
            int inverted = 0;
            for (int t = delay; t < cycles; t++) begin
                if (seen[t][chain] === sent[t - delay][chain]) same++;
                if (seen[t][chain] === ~sent[t - delay][chain]) inverted++;
            end
            if (same == cycles - delay || inverted == cycles - delay) return delay;
        end
        return -1;
    endfunction

    initial begin
        int longest;
        int failures;

        longest = 0;
        failures = 0;

        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
                $fatal(1);
            end
            if (length[chain] > longest) longest = length[chain];
            lfsr[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
        end
        cycles = longest + MARGIN;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: chains of %0d flops exceed the %0d cycles of the bench", longest, MAX_CYCLES);
            $fatal(1);
        end

        // drive on the falling edge, sample just before it
        for (int t = 0; t < cycles; t++) begin
            @(negedge clk);
            seen[t] = scan_out;
            for (int chain = 0; chain < CHAINS; chain++) begin
                lfsr[chain] = step(lfsr[chain]);
                sent[t][chain] = lfsr[chain][0];
            end
            scan_in = sent[t];
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            int same;
            int inverted;
            int delay;

            same = 0;
            inverted = 0;
            for (int t = length[chain]; t < cycles; t++) begin
                if (seen[t][chain] === sent[t - length[chain]][chain]) same++;
                if (seen[t][chain] === ~sent[t - length[chain]][chain]) inverted++;
            end
            if (same == cycles - length[chain]) begin
                $display("chain %0d: %0d flops, %0d bits out as sent", chain, length[chain], same);
            end else if (inverted == cycles - length[chain]) begin
                $display("chain %0d: %0d flops, %0d bits out inverted", chain, length[chain], inverted);
            end else begin
                failures++;
                delay = follows(chain);
                if (delay >= 0) begin
                    $display("chain %0d: scan_out follows scan_in %0d cycles late, not %0d", chain, delay, length[chain]);
                end else begin
                    $display("chain %0d: scan_out does not follow scan_in (%0d of %0d bits as sent, %0d inverted)",
                             chain, same, cycles - length[chain], inverted);
                end
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $finish;
    end

endmodule
