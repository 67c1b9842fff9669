// ==========================================================================
// hca_ram_256x128.v  single-port 256 x 128 memory, fakeram_256x128
// ==========================================================================

// Read data is registered inside the macro and is valid only in the cycle
// after the read; a write cycle returns the old word.
module hca_ram_256x128 (
    input  wire         clk,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
