// ==========================================================================
// fakeregfile_128x64.v  behavioural model of the kit's 1R1W register file
// ==========================================================================

// The kit ships this macro's model with other ports than its LEF and
// Liberty. This one follows the LEF: separate read and write ports, a bit
// mask on writes, and a registered read that returns the old word when the
// same entry is written at the same edge.
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [6:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

    reg [63:0] mem [0:127];

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= mem[raddr_in];
        else
            rdata_out <= {64{1'bx}};
    end

endmodule
