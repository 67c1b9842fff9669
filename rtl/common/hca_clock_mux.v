// ==========================================================================
// hca_clock_mux.v  scan clock multiplexer at a clock root
// ==========================================================================

module hca_clock_mux (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire scan_mode,
    output wire clk_out
);

    assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
