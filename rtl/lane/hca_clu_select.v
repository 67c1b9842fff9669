// ==========================================================================
// hca_clu_select.v  mux tree selecting one field by index
// ==========================================================================

module hca_clu_select #(
    parameter COUNT = 128,
    parameter INDEX = 7,
    parameter BITS  = 7
) (
    input  wire [COUNT*BITS-1:0] data,
    input  wire [INDEX-1:0]      index,
    output wire [BITS-1:0]       field
);

    // Heap-ordered tree as in hca_clu_first: node n at depth d selects
    // with index bit INDEX-1-d between its children 2n and 2n+1.
    wire [2*COUNT*BITS-1:0] node;

    genvar n;
    generate
        for (n = 0; n < COUNT; n = n + 1) begin : leaf
            assign node[(COUNT+n)*BITS +: BITS] = data[n*BITS +: BITS];
        end
        for (n = 1; n < COUNT; n = n + 1) begin : inner
            localparam integer DEPTH = $clog2(n + 1) - 1;
            assign node[n*BITS +: BITS] = index[INDEX-1-DEPTH] ? node[(2*n+1)*BITS +: BITS] : node[2*n*BITS +: BITS];
        end
    endgenerate

    assign node[0 +: BITS] = {BITS{1'b0}};
    assign field = node[BITS +: BITS];

endmodule
