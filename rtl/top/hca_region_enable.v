// ==========================================================================
// hca_region_enable.v  enable register of one far lane region
// ==========================================================================

module hca_region_enable (
    input  wire clk,
    input  wire rst_n,
    input  wire hold_open,
    input  wire region_req,
    input  wire lane_access,
    output reg  enable
);

    always @(posedge clk) begin
        if (!rst_n)
            enable <= 1'b1;
        else
            enable <= region_req | lane_access | hold_open;
    end

endmodule
