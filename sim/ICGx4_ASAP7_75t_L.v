// ==========================================================================
// ICGx4_ASAP7_75t_L.v  behavioural clock gate for the project's own simulations
// ==========================================================================

// signoff builds its own cell models from Liberty; this one serves the
// project's scripts that simulate outside it.
module ICGx4_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enable_latched = ENA | SE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
