// ==========================================================================
// hca_region_reset.v  core reset held until the region clock sees it
// ==========================================================================

// The regional clock opens some cycles after the core reset is asserted, so
// a short reset could end before any regional edge. The reset is held on
// cclk_aon until a regional edge has taken it, and the region is requested
// until that edge has been answered.
module hca_region_reset (
    input  wire clk_aon,
    input  wire clk,
    input  wire scan_mode,
    input  wire rst_n_sync,
    output wire rst_n,
    output wire region_req
);

    reg reset_pending;
    reg reset_taken;

    always @(posedge clk_aon) begin
        reset_pending <= !rst_n_sync | (reset_pending & !reset_taken);
    end

    always @(posedge clk) begin
        reset_taken <= reset_pending;
    end

    // scan bypass
    assign rst_n      = scan_mode ? rst_n_sync : !reset_pending;
    assign region_req = reset_pending | reset_taken;

endmodule
