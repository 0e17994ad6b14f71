module sram_256x256 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    // two 128-bit halves on one address and enable
    fakeram_256x128 u_low (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data[127:0]),
        .rd_out  (read_data[127:0])
    );

    fakeram_256x128 u_high (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data[255:128]),
        .rd_out  (read_data[255:128])
    );

endmodule
