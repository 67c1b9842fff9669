// ==========================================================================
// hca_clu_alias.v  one-level alias table of absorbed clusters
// ==========================================================================

module hca_clu_alias (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         merge_valid,
    input  wire [6:0]   merge_absorbed,
    input  wire [6:0]   merge_survivor,
    input  wire         free_valid,
    input  wire [6:0]   free_id,
    input  wire [6:0]   lookup_a,
    output wire [6:0]   resolved_a,
    input  wire [6:0]   lookup_b,
    output wire [6:0]   resolved_b,
    input  wire [6:0]   member_of,
    output wire [127:0] members,
    output wire         members_valid
);

    reg [127:0] aliased;
    reg [895:0] target;

    // Lookups
    wire [6:0] target_a;
    wire [6:0] target_b;
    wire       aliased_a;
    wire       aliased_b;

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(7)) u_target_a (
        .data  (target),
        .index (lookup_a),
        .field (target_a)
    );

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(7)) u_target_b (
        .data  (target),
        .index (lookup_b),
        .field (target_b)
    );

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(1)) u_aliased_a (
        .data  (aliased),
        .index (lookup_a),
        .field (aliased_a)
    );

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(1)) u_aliased_b (
        .data  (aliased),
        .index (lookup_b),
        .field (aliased_b)
    );

    assign resolved_a = aliased_a ? target_a : lookup_a;
    assign resolved_b = aliased_b ? target_b : lookup_b;

    // One comparator per entry serves the merge and, in cycles without a
    // merge, the member search of the readout
    wire [6:0]   compare_id = merge_valid ? merge_absorbed : member_of;
    wire [127:0] same_target;
    wire [127:0] absorbed_mask;
    wire [127:0] free_mask;

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : entry
            assign same_target[i] = target[i*7 +: 7] == compare_id;
            assign members[i]     = aliased[i] & same_target[i];
        end
    endgenerate

    assign members_valid = !merge_valid;

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_absorbed (
        .valid  (merge_valid),
        .index  (merge_absorbed),
        .onehot (absorbed_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_free (
        .valid  (free_valid),
        .index  (free_id),
        .onehot (free_mask)
    );

    // Merge and free. Every alias that names the absorbed entry moves to
    // the survivor, so a lookup never needs a second level.
    always @(posedge clk) begin
        if (!rst_n)
            aliased <= 128'd0;
        else
            aliased <= (aliased | absorbed_mask) & ~free_mask;
    end

    generate
        for (i = 0; i < 128; i = i + 1) begin : redirect
            always @(posedge clk) begin
                if (absorbed_mask[i] | (merge_valid & same_target[i]))
                    target[i*7 +: 7] <= merge_survivor;
            end
        end
    endgenerate

endmodule
