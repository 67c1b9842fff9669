// ==========================================================================
// hca_mask.v  pixel mask and window limits for hits
// ==========================================================================

module hca_mask #(
    parameter ENTRIES = 32
) (
    input  wire                 clk,
    input  wire [8:0]           col,
    input  wire [8:0]           row,
    input  wire [ENTRIES-1:0]   mask_valid,
    input  wire [ENTRIES*9-1:0] mask_col,
    input  wire [ENTRIES*9-1:0] mask_row,
    input  wire [8:0]           col_low,
    input  wire [8:0]           col_high,
    input  wire [8:0]           row_low,
    input  wire [8:0]           row_high,
    output reg                  drop
);

    wire [ENTRIES-1:0] match;

    // Mask compare
    genvar i;
    generate
        for (i = 0; i < ENTRIES; i = i + 1) begin : g_entry
            assign match[i] = mask_valid[i] & (mask_col[i*9 +: 9] == col) & (mask_row[i*9 +: 9] == row);
        end
    endgenerate

    // Window limits
    wire outside = (col < col_low) | (col > col_high) | (row < row_low) | (row > row_high);

    // The compare tree takes the whole cycle, so its result goes straight
    // into the flop and the decoder applies it in the next stage.
    always @(posedge clk) begin
        drop <= (|match) | outside;
    end

endmodule
