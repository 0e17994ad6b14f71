`timescale 1ns/1ps

// Cycles in which each RAM is clocked against those in which it is enabled,
// over a whole bench run and over the window that the power check uses
// (+from_cycle, +cycles, as in workload_activity_tb). A RAM is clocked when a
// rising edge reaches its clock pin, that is when its group's clock gate is
// open, and enabled when its chip enable is high at that edge.
module ram_enable_tb;

    gme_tb bench ();

    // with RAM_HALVES, each 256x256 is two 256x128 macros, counted apart
`ifdef RAM_HALVES
    localparam int RAMS = 15;
    localparam int NAME_WIDTH = 20;
    string names [RAMS] = '{"u_line_ram0.u_low", "u_line_ram0.u_high", "u_line_ram1.u_low", "u_line_ram1.u_high",
                            "u_line_ram2.u_low", "u_line_ram2.u_high", "u_score_ram.u_low", "u_score_ram.u_high",
                            "u_patch_ram", "u_desc_ram0.u_low", "u_desc_ram0.u_high", "u_desc_ram1.u_low",
                            "u_desc_ram1.u_high", "u_pos_ram0", "u_pos_ram1"};
`else
    localparam int RAMS = 9;
    localparam int NAME_WIDTH = 12;
    string names [RAMS] = '{"u_line_ram0", "u_line_ram1", "u_line_ram2", "u_score_ram", "u_patch_ram",
                            "u_desc_ram0", "u_desc_ram1", "u_pos_ram0", "u_pos_ram1"};
`endif
    longint clocked [RAMS];
    longint enabled [RAMS];
    longint window_clocked [RAMS];
    longint window_enabled [RAMS];
    longint cycles;
    longint from_cycle;
    longint window_cycles;

    initial begin
        int value;
        from_cycle = 40000;
        window_cycles = 5000;
        if ($value$plusargs("from_cycle=%d", value)) from_cycle = value;
        if ($value$plusargs("cycles=%d", value)) window_cycles = value;
        cycles = 0;
        for (int i = 0; i < RAMS; i++) begin
            clocked[i] = 0;
            enabled[i] = 0;
            window_clocked[i] = 0;
            window_enabled[i] = 0;
        end
    end

    always @(posedge bench.dut.clk) cycles <= cycles + 1;

    function automatic bit in_window();
        return cycles >= from_cycle && cycles < from_cycle + window_cycles;
    endfunction

    task automatic count(int index, logic enable);
        clocked[index]++;
        if (enable === 1'b1) enabled[index]++;
        if (in_window()) begin
            window_clocked[index]++;
            if (enable === 1'b1) window_enabled[index]++;
        end
    endtask

    // the row format is kept as it was, so longer names are padded here
    function automatic string padded(string text);
        string result = text;
        while (result.len() < NAME_WIDTH) result = {result, " "};
        return result;
    endfunction

`define COUNT_RAM(index, macro) \
    always @(posedge bench.dut.macro.clk) count(index, bench.dut.macro.ce_in);

`ifdef RAM_HALVES
    `COUNT_RAM(0, u_line_ram0.u_low)
    `COUNT_RAM(1, u_line_ram0.u_high)
    `COUNT_RAM(2, u_line_ram1.u_low)
    `COUNT_RAM(3, u_line_ram1.u_high)
    `COUNT_RAM(4, u_line_ram2.u_low)
    `COUNT_RAM(5, u_line_ram2.u_high)
    `COUNT_RAM(6, u_score_ram.u_low)
    `COUNT_RAM(7, u_score_ram.u_high)
    `COUNT_RAM(8, u_patch_ram.u_macro)
    `COUNT_RAM(9, u_desc_ram0.u_low)
    `COUNT_RAM(10, u_desc_ram0.u_high)
    `COUNT_RAM(11, u_desc_ram1.u_low)
    `COUNT_RAM(12, u_desc_ram1.u_high)
    `COUNT_RAM(13, u_pos_ram0.u_macro)
    `COUNT_RAM(14, u_pos_ram1.u_macro)
`else
    `COUNT_RAM(0, u_line_ram0.u_macro)
    `COUNT_RAM(1, u_line_ram1.u_macro)
    `COUNT_RAM(2, u_line_ram2.u_macro)
    `COUNT_RAM(3, u_score_ram.u_macro)
    `COUNT_RAM(4, u_patch_ram.u_macro)
    `COUNT_RAM(5, u_desc_ram0.u_macro)
    `COUNT_RAM(6, u_desc_ram1.u_macro)
    `COUNT_RAM(7, u_pos_ram0.u_macro)
    `COUNT_RAM(8, u_pos_ram1.u_macro)
`endif
`undef COUNT_RAM

    final begin
        $display("RAM ENABLES over %0d cycles, window from cycle %0d for %0d", cycles, from_cycle, window_cycles);
        $display("%-12s %10s %10s %7s %10s %10s %7s", padded("ram"), "clocked", "enabled", "share", "w_clocked", "w_enabled", "w_share");
        for (int i = 0; i < RAMS; i++) begin
            $display("%-12s %10d %10d %6.1f%% %10d %10d %6.1f%%", padded(names[i]), clocked[i], enabled[i],
                clocked[i] ? 100.0 * enabled[i] / clocked[i] : 0.0, window_clocked[i], window_enabled[i],
                window_clocked[i] ? 100.0 * window_enabled[i] / window_clocked[i] : 0.0);
        end
        if (window_clocked[0] == 0) $display("RAM ENABLES FAIL: the window saw no clock at the line RAMs");
        else $display("RAM ENABLES DONE");
    end

endmodule
