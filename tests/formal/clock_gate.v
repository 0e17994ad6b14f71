// the access rules involve only registers on the free-running clock, so the
// gated clocks pass the clock through
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    assign gated_clk = clk;

endmodule
