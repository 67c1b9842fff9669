// ==========================================================================
// fakeram_256x128.v  behavioural model of the kit's fakeram_256x128 macro
// ==========================================================================

// The kit's own model ORs each write into the old word. This one writes the
// word, returns the old word in a write cycle, and gives X after a cycle
// without an access, as the kit's model does.
module fakeram_256x128 (
    input  wire         clk,
    input  wire         ce_in,
    input  wire         we_in,
    input  wire [7:0]   addr_in,
    input  wire [127:0]  wd_in,
    output reg  [127:0]  rd_out
);

    reg [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
