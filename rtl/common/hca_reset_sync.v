// ==========================================================================
// hca_reset_sync.v  reset synchronizer with scan bypass
// ==========================================================================

// Both edges of the reset are synchronized, so the clock must run while the
// reset is asserted. Every flop behind it uses synchronous reset.
module hca_reset_sync (
    input  wire clk,
    input  wire scan_mode,
    input  wire rst_n_raw,
    output wire rst_n
);

    reg rst_meta_n;
    reg rst_last_n;

    always @(posedge clk) begin
        rst_meta_n <= rst_n_raw;
        rst_last_n <= rst_meta_n;
    end

    // scan bypass
    assign rst_n = scan_mode ? rst_n_raw : rst_last_n;

endmodule
