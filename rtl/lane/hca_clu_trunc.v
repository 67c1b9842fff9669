// ==========================================================================
// hca_clu_trunc.v  truncation reports, once per live tag
// ==========================================================================

module hca_clu_trunc (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] close_tag,
    input  wire [7:0] scan_tag,
    input  wire       scan_jump,
    input  wire [7:0] jump_tag,
    input  wire       advance,
    input  wire       flag0_valid,
    input  wire [7:0] flag0_tag,
    input  wire       flag1_valid,
    input  wire [7:0] flag1_tag,
    input  wire       flag2_valid,
    input  wire [7:0] flag2_tag,
    output reg  [7:0] trunc_tag,
    output reg        trunc_valid,
    output wire       scan_held,
    output wire       holding
);

    // A flag counts for every live tag, from the scan tag to close_tag +
    // 127. A tag up to 127 beyond the scan tag is named by its low seven
    // bits in pending and reported. A tag 128 to 191 beyond it, which a
    // scan that lags close_tag leaves, waits in the ahead bit named by its
    // low six bits and moves to pending when the scan passes the tag 128
    // below it. The scan lags close_tag by less than 64 bunches, because
    // records leave within 200 + 8 per record cycles of close_tag reaching
    // their tag, so no live tag lies further ahead. The scan never passes
    // a pending tag, and a reported bit is cleared when the scan passes
    // its tag, before the tag 128 later can enter.
    reg [127:0] pending;
    reg [127:0] reported;
    reg [63:0]  ahead;

    // The scan stands at jump_tag instead of scan_tag in a cycle with
    // scan_jump asserted. The pending check, the pass, the turn of the
    // report tag and scan_held use scan_tag alone. That is correct as long
    // as scan_jump is never asserted with holding or advance, and the
    // parent ignores scan_held in a jump cycle.

    // Tag from base to base + 127
    function near;
        input [7:0] tag;
        input [7:0] base;
        reg   [7:0] offset;
        begin
            offset = tag - base;
            near   = !offset[7];
        end
    endfunction

    // Tag from the scan tag + 128 to close_tag + 127, split at 192. A
    // jumping scan stands at close_tag + 1, which leaves no such tag.
    wire [7:0] span = close_tag + 8'd127 - scan_tag;

    // Bit 0 for a tag from the scan tag + 128 to + 191, bit 1 beyond
    function [1:0] far;
        input [7:0] tag;
        input [7:0] base;
        input [7:0] last;
        reg   [7:0] offset;
        begin
            offset = tag - base;
            far    = (offset[7] & (offset <= last)) ? {offset[6], !offset[6]} : 2'b00;
        end
    endfunction

    wire [1:0] far0 = far(flag0_tag, scan_tag, span);
    wire [1:0] far1 = far(flag1_tag, scan_tag, span);
    wire [1:0] far2 = far(flag2_tag, scan_tag, span);

    // Lowest pending slot, by a prefix OR over the slots below each one
    wire [127:0] below1   = {pending[126:0], 1'b0};
    wire [127:0] below2   = below1  | {below1[126:0], 1'b0};
    wire [127:0] below4   = below2  | {below2[125:0], 2'b0};
    wire [127:0] below8   = below4  | {below4[123:0], 4'b0};
    wire [127:0] below16  = below8  | {below8[119:0], 8'b0};
    wire [127:0] below32  = below16 | {below16[111:0], 16'b0};
    wire [127:0] below64  = below32 | {below32[95:0], 32'b0};
    wire [127:0] below128 = below64 | {below64[63:0], 64'b0};

    wire [127:0] pick_mask  = pending & ~below128;
    wire         pick_found = |pending;

    // Next report. An empty pick keeps slot 127, as the priority tree
    // gave it, so trunc_tag holds the same value in idle cycles. The tag
    // is one turn of 128 past scan_tag's when its slot lies below the scan
    // slot, and that holds for the lowest pending slot whenever it holds
    // for any pending slot.
    wire [6:0]   pick_slot;
    wire [127:0] below_scan;
    wire         tag_top;
    wire         pick_turn = |(pending & below_scan);
    wire [7:0]   pick_tag  = {tag_top ^ pick_turn, pick_slot};

    genvar b;
    genvar i;
    generate
        for (b = 0; b < 7; b = b + 1) begin : encode
            wire [127:0] slot_bit;
            for (i = 0; i < 128; i = i + 1) begin : slot
                assign slot_bit[i] = ((i >> b) & 1) ? pick_mask[i] : 1'b0;
            end
            assign pick_slot[b] = !pick_found | (|slot_bit);
        end
        for (i = 0; i < 128; i = i + 1) begin : scan_slot
            assign below_scan[i] = scan_tag[6:0] > i;
        end
    endgenerate

    // Range compares with either scan tag. scan_jump settles late, so it
    // selects the finished compares through an instance of its own, which
    // hierarchical synthesis does not merge back into the compares.
    wire [6:0] jump_compare = {jump_tag[7], 3'b000,
                               near(flag2_tag, jump_tag),
                               near(flag1_tag, jump_tag),
                               near(flag0_tag, jump_tag)};
    wire [6:0] scan_compare = {scan_tag[7], far2[0], far1[0], far0[0],
                               near(flag2_tag, scan_tag),
                               near(flag1_tag, scan_tag),
                               near(flag0_tag, scan_tag)};
    wire       range0;
    wire       range1;
    wire       range2;
    wire       beyond0;
    wire       beyond1;
    wire       beyond2;

    hca_clu_select #(.COUNT(2), .INDEX(1), .BITS(7)) u_jump (
        .data  ({jump_compare, scan_compare}),
        .index (scan_jump),
        .field ({tag_top, beyond2, beyond1, beyond0, range2, range1, range0})
    );

    // Flags in range and not yet reported
    wire       reported0;
    wire       reported1;
    wire       reported2;
    wire       pending_scan;

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(1)) u_reported0 (
        .data  (reported),
        .index (flag0_tag[6:0]),
        .field (reported0)
    );

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(1)) u_reported1 (
        .data  (reported),
        .index (flag1_tag[6:0]),
        .field (reported1)
    );

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(1)) u_reported2 (
        .data  (reported),
        .index (flag2_tag[6:0]),
        .field (reported2)
    );

    hca_clu_select #(.COUNT(128), .INDEX(7), .BITS(1)) u_pending_scan (
        .data  (pending),
        .index (scan_tag[6:0]),
        .field (pending_scan)
    );

    wire take0 = flag0_valid & range0 & !reported0;
    wire take1 = flag1_valid & range1 & !reported1;
    wire take2 = flag2_valid & range2 & !reported2;

    wire defer0 = flag0_valid & beyond0;
    wire defer1 = flag1_valid & beyond1;
    wire defer2 = flag2_valid & beyond2;

    // Bit updates. A flag for the slot leaving now is dropped by the
    // pick mask, as that tag is reported at this edge.
    wire [127:0] take0_mask;
    wire [127:0] take1_mask;
    wire [127:0] take2_mask;
    wire [63:0]  defer0_mask;
    wire [63:0]  defer1_mask;
    wire [63:0]  defer2_mask;
    wire [127:0] pass_mask;

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_take0 (
        .valid  (take0),
        .index  (flag0_tag[6:0]),
        .onehot (take0_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_take1 (
        .valid  (take1),
        .index  (flag1_tag[6:0]),
        .onehot (take1_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_take2 (
        .valid  (take2),
        .index  (flag2_tag[6:0]),
        .onehot (take2_mask)
    );

    hca_clu_decode #(.WIDTH(64), .INDEX(6)) u_defer0 (
        .valid  (defer0),
        .index  (flag0_tag[5:0]),
        .onehot (defer0_mask)
    );

    hca_clu_decode #(.WIDTH(64), .INDEX(6)) u_defer1 (
        .valid  (defer1),
        .index  (flag1_tag[5:0]),
        .onehot (defer1_mask)
    );

    hca_clu_decode #(.WIDTH(64), .INDEX(6)) u_defer2 (
        .valid  (defer2),
        .index  (flag2_tag[5:0]),
        .onehot (defer2_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_pass (
        .valid  (advance),
        .index  (scan_tag[6:0]),
        .onehot (pass_mask)
    );

    // A deferred flag moves to pending as the scan passes the slot's
    // present tag, also when it arrives in that cycle.
    wire [63:0]  deferred  = ahead | defer0_mask | defer1_mask | defer2_mask;
    wire [63:0]  pass_low  = pass_mask[63:0] | pass_mask[127:64];
    wire [127:0] promote   = {deferred, deferred} & pass_mask;

    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 128'd0;
            reported    <= 128'd0;
            ahead       <= 64'd0;
            trunc_valid <= 1'b0;
            trunc_tag   <= 8'd0;
        end else begin
            pending     <= (pending | take0_mask | take1_mask | take2_mask | promote) & ~pick_mask;
            reported    <= (reported | pick_mask) & ~pass_mask;
            ahead       <= deferred & ~pass_low;
            trunc_valid <= pick_found;
            trunc_tag   <= pick_tag;
        end
    end

    // The scan waits on a pending report and on a flag arriving now
    assign scan_held = pending_scan |
                       (flag0_valid & (flag0_tag == scan_tag)) |
                       (flag1_valid & (flag1_tag == scan_tag)) |
                       (flag2_valid & (flag2_tag == scan_tag));
    assign holding   = (|pending) | (|reported) | (|ahead);

    // No flag of a live tag lies 192 or more beyond the scan tag. The check
    // starts once a reset has been seen, because gate-level runs begin with
    // random register values. Its register serves the check alone, so
    // synthesis does not read it.
`ifndef SYNTHESIS
    reg checks_armed = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            checks_armed <= 1'b1;

    far_reach : assert property (@(posedge clk) disable iff (!rst_n)
        !checks_armed || scan_jump ||
        !((flag0_valid & far0[1]) | (flag1_valid & far1[1]) | (flag2_valid & far2[1])));
`endif

endmodule
