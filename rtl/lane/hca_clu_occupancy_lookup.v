// ==========================================================================
// hca_clu_occupancy_lookup.v  occupancy of three columns around one hit
// ==========================================================================

module hca_clu_occupancy_lookup (
    input  wire [511:0] row,
    input  wire [8:0]   col,
    output wire [2:0]   up
);

    // Window g holds columns 16g-1 to 16g+16, zero beyond the row ends
    wire [32*18-1:0] windows;

    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : window
            if (g == 0) begin : first
                assign windows[g*18 +: 18] = {row[16], row[15:0], 1'b0};
            end else if (g == 31) begin : last
                assign windows[g*18 +: 18] = {1'b0, row[511:496], row[495]};
            end else begin : inner
                assign windows[g*18 +: 18] = {row[16*g+16], row[16*g+15 -: 16], row[16*g-1]};
            end
        end
    endgenerate

    wire [17:0] window_bits;

    hca_clu_select #(.COUNT(32), .INDEX(5), .BITS(18)) u_window (
        .data  (windows),
        .index (col[8:4]),
        .field (window_bits)
    );

    // Bits col-1, col and col+1 sit at window positions k, k+1 and k+2
    wire [17:0] shifted = window_bits >> col[3:0];

    assign up = shifted[2:0];

endmodule
