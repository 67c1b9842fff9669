// ==========================================================================
// hca_clu_decode.v  one-hot decoder with a valid input
// ==========================================================================

module hca_clu_decode #(
    parameter WIDTH = 128,
    parameter INDEX = 7
) (
    input  wire             valid,
    input  wire [INDEX-1:0] index,
    output wire [WIDTH-1:0] onehot
);

    genvar i;
    generate
        for (i = 0; i < WIDTH; i = i + 1) begin : bit_decode
            assign onehot[i] = valid & (index == i);
        end
    endgenerate

endmodule
