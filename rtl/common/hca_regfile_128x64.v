// ==========================================================================
// hca_regfile_128x64.v  1R1W 128 x 64 register file, fakeregfile_128x64
// ==========================================================================

// Read data is registered inside the macro and is valid only in the cycle
// after the read. A read of the entry written at the same edge returns the
// old word, so the caller forwards it.
module hca_regfile_128x64 (
    input  wire        clk,
    input  wire        read,
    input  wire [6:0]  read_addr,
    output wire [63:0] rdata,
    input  wire        write,
    input  wire [6:0]  write_addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (read),
        .raddr_in  (read_addr),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (write),
        .waddr_in  (write_addr),
        .wdata_in  (wdata),
        .wmask_in  (wmask)
    );

endmodule
