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

    // The compare_id comparators serve the merge and, in cycles without a
    // merge, the member search of the readout
    wire [6:0]   compare_id = merge_valid ? merge_absorbed : member_of;
    wire [127:0] same_target;
    wire [127:0] moving;
    wire [127:0] absorbed_mask;
    wire [127:0] free_mask;

    // The merge of the last cycle is not yet in the table, so an alias
    // that names the absorbed entry must resolve to the survivor. A second
    // comparator per entry, on merge_absorbed alone, flags those entries
    // ahead of the lookup, to keep the compare out of series with the
    // 128:1 select.
    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : entry
            assign same_target[i] = target[i*7 +: 7] == compare_id;
            assign members[i]     = aliased[i] & same_target[i];
            assign moving[i]      = aliased[i] & (target[i*7 +: 7] == merge_absorbed);
        end
    endgenerate

    assign members_valid = !merge_valid;

    // Lookups
    wire [6:0]   target_a;
    wire [6:0]   target_b;
    wire [127:0] lookup_a_mask;
    wire [127:0] lookup_b_mask;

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

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_lookup_a (
        .valid  (1'b1),
        .index  (lookup_a),
        .onehot (lookup_a_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_lookup_b (
        .valid  (1'b1),
        .index  (lookup_b),
        .onehot (lookup_b_mask)
    );

    wire       aliased_a = |(lookup_a_mask & aliased);
    wire       aliased_b = |(lookup_b_mask & aliased);
    wire       moving_a  = merge_valid & (|(lookup_a_mask & moving));
    wire       moving_b  = merge_valid & (|(lookup_b_mask & moving));
    wire [6:0] direct_a  = (merge_valid & (lookup_a == merge_absorbed)) ? merge_survivor : lookup_a;
    wire [6:0] direct_b  = (merge_valid & (lookup_b == merge_absorbed)) ? merge_survivor : lookup_b;

    assign resolved_a = moving_a ? merge_survivor : (aliased_a ? target_a : direct_a);
    assign resolved_b = moving_b ? merge_survivor : (aliased_b ? target_b : direct_b);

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
