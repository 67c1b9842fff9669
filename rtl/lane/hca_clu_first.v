// ==========================================================================
// hca_clu_first.v  lowest set bit of a request vector
// ==========================================================================

module hca_clu_first #(
    parameter WIDTH = 128,
    parameter INDEX = 7
) (
    input  wire [WIDTH-1:0] request,
    output wire             found,
    output wire [INDEX-1:0] index
);

    // Heap-ordered tree: node n has children 2n and 2n+1, leaves sit at
    // WIDTH to 2*WIDTH-1, so the left child always covers the lower bits.
    wire [2*WIDTH-1:0]       node_found;
    wire [2*WIDTH*INDEX-1:0] node_index;

    genvar n;

    // Leaves
    generate
        for (n = 0; n < WIDTH; n = n + 1) begin : leaf
            assign node_found[WIDTH+n]                  = request[n];
            assign node_index[(WIDTH+n)*INDEX +: INDEX] = n;
        end
    endgenerate

    // Inner nodes
    generate
        for (n = 1; n < WIDTH; n = n + 1) begin : inner
            assign node_found[n]                  = node_found[2*n] | node_found[2*n+1];
            assign node_index[n*INDEX +: INDEX]   = node_found[2*n] ? node_index[2*n*INDEX +: INDEX] : node_index[(2*n+1)*INDEX +: INDEX];
        end
    endgenerate

    assign node_found[0]         = 1'b0;
    assign node_index[0 +: INDEX] = {INDEX{1'b0}};

    assign found = node_found[1];
    assign index = node_index[INDEX +: INDEX];

endmodule
