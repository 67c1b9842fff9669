// ==========================================================================
// hca_sync.v  two-flop synchronizer with synchronous clear
// ==========================================================================

module hca_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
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

    // Late resolution
    // The design keeps two stages everywhere. A testbench sets STAGES to 3
    // on one instance to let it resolve a cycle after the synchronizers
    // beside it, which is a legal outcome of two independent flop pairs.
    generate
        if (STAGES > 2) begin : g_late
            localparam EXTRA = WIDTH * (STAGES - 2);

            reg [EXTRA-1:0] sync_late;

            always @(posedge clk) begin
                if (clear)
                    sync_late <= {EXTRA{1'b0}};
                else
                    sync_late <= {sync_late, sync_last};
            end

            assign sync_out = sync_late[EXTRA-1 -: WIDTH];
        end else begin : g_two
            assign sync_out = sync_last;
        end
    endgenerate

endmodule
