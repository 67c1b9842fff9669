// ==========================================================================
// hca_sync.v  two-flop synchronizer with synchronous clear
// ==========================================================================

module hca_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             clear,
    input  wire [WIDTH-1:0] async_in,
    output wire [WIDTH-1:0] sync_out
);

    reg [WIDTH-1:0] sync_meta;
    reg [WIDTH-1:0] sync_last;

    always @(posedge clk) begin
        if (clear) begin
            sync_meta <= {WIDTH{1'b0}};
            sync_last <= {WIDTH{1'b0}};
        end else begin
            sync_meta <= async_in;
            sync_last <= sync_meta;
        end
    end

    assign sync_out = sync_last;

endmodule
