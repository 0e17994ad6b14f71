`timescale 1ns/1ps

module workload_activity_tb;

    gme_tb bench ();

    // the window is given in clock cycles, at the bench's period (+period_ns,
    // 0.909 ns unless given)
    initial begin
        string path;
        int from_cycle;
        int cycles;
        real period_ns = 0.909;

        if (!$value$plusargs("activity=%s", path) || !$value$plusargs("from_cycle=%d", from_cycle)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $display("ACTIVITY FAIL: +activity=FILE, +from_cycle=N and +cycles=N are needed");
            $fatal(1);
        end
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        #(from_cycle * period_ns);
        $display("activity window from %0t for %0d cycles", $time, cycles);
        $dumpfile(path);
        $dumpvars(0, bench.dut);
        #(cycles * period_ns);
        $display("ACTIVITY DONE");
        $finish;
    end

endmodule
