`timescale 1ns/1ps

module workload_activity_tb;

    gme_tb bench ();

    // the window is given in clock cycles, at the bench's period of 0.909 ns
    initial begin
        string path;
        int from_cycle;
        int cycles;

        if (!$value$plusargs("activity=%s", path) || !$value$plusargs("from_cycle=%d", from_cycle)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $display("ACTIVITY FAIL: +activity=FILE, +from_cycle=N and +cycles=N are needed");
            $fatal(1);
        end
        #(from_cycle * 0.909);
        $display("activity window from %0t for %0d cycles", $time, cycles);
        $dumpfile(path);
        $dumpvars(0, bench.dut);
        #(cycles * 0.909);
        $display("ACTIVITY DONE");
        $finish;
    end

endmodule
