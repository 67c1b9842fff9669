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
    // 127. The scan lags close_tag by at most 128 bunches, so the window
    // never holds a tag twice and the whole tag names the slot. The scan
    // never passes a pending tag, and a reported bit is cleared when the
    // scan passes its tag.
    reg [255:0] pending;
    reg [255:0] reported;

    // The scan stands at jump_tag instead of scan_tag in a cycle with
    // scan_jump asserted. The pending check, the pass and scan_held use
    // scan_tag alone. That is correct as long as scan_jump is never
    // asserted with holding or advance, and the parent ignores scan_held
    // in a jump cycle.

    // Tag from base to close_tag + 127
    wire [7:0] window_end = close_tag + 8'd127;

    function live;
        input [7:0] tag;
        input [7:0] base;
        input [7:0] last;
        reg   [7:0] offset;
        reg   [7:0] span;
        begin
            offset = tag - base;
            span   = last - base;
            live   = offset <= span;
        end
    endfunction

    // Lowest pending slot, by a prefix OR over the slots below each one
    wire [255:0] below1   = {pending[254:0], 1'b0};
    wire [255:0] below2   = below1   | {below1[254:0], 1'b0};
    wire [255:0] below4   = below2   | {below2[253:0], 2'b0};
    wire [255:0] below8   = below4   | {below4[251:0], 4'b0};
    wire [255:0] below16  = below8   | {below8[247:0], 8'b0};
    wire [255:0] below32  = below16  | {below16[239:0], 16'b0};
    wire [255:0] below64  = below32  | {below32[223:0], 32'b0};
    wire [255:0] below128 = below64  | {below64[191:0], 64'b0};
    wire [255:0] below256 = below128 | {below128[127:0], 128'b0};

    wire [255:0] pick_mask  = pending & ~below256;
    wire         pick_found = |pending;

    // Next report. An empty pick keeps slot 255, as the priority tree
    // gave it, so trunc_tag holds the same value in idle cycles.
    wire [7:0] pick_tag;

    genvar b;
    genvar i;
    generate
        for (b = 0; b < 8; b = b + 1) begin : encode
            wire [255:0] slot_bit;
            for (i = 0; i < 256; i = i + 1) begin : slot
                assign slot_bit[i] = ((i >> b) & 1) ? pick_mask[i] : 1'b0;
            end
            assign pick_tag[b] = !pick_found | (|slot_bit);
        end
    endgenerate

    // Window compares with either scan tag. scan_jump settles late, so it
    // selects the finished compares through an instance of its own, which
    // hierarchical synthesis does not merge back into the compares.
    wire [2:0] jump_compare = {live(flag2_tag, jump_tag, window_end),
                               live(flag1_tag, jump_tag, window_end),
                               live(flag0_tag, jump_tag, window_end)};
    wire [2:0] scan_compare = {live(flag2_tag, scan_tag, window_end),
                               live(flag1_tag, scan_tag, window_end),
                               live(flag0_tag, scan_tag, window_end)};
    wire       range0;
    wire       range1;
    wire       range2;

    hca_clu_select #(.COUNT(2), .INDEX(1), .BITS(3)) u_jump (
        .data  ({jump_compare, scan_compare}),
        .index (scan_jump),
        .field ({range2, range1, range0})
    );

    // Flags in range and not yet reported
    wire       reported0;
    wire       reported1;
    wire       reported2;
    wire       pending_scan;

    hca_clu_select #(.COUNT(256), .INDEX(8), .BITS(1)) u_reported0 (
        .data  (reported),
        .index (flag0_tag),
        .field (reported0)
    );

    hca_clu_select #(.COUNT(256), .INDEX(8), .BITS(1)) u_reported1 (
        .data  (reported),
        .index (flag1_tag),
        .field (reported1)
    );

    hca_clu_select #(.COUNT(256), .INDEX(8), .BITS(1)) u_reported2 (
        .data  (reported),
        .index (flag2_tag),
        .field (reported2)
    );

    hca_clu_select #(.COUNT(256), .INDEX(8), .BITS(1)) u_pending_scan (
        .data  (pending),
        .index (scan_tag),
        .field (pending_scan)
    );

    wire take0 = flag0_valid & range0 & !reported0;
    wire take1 = flag1_valid & range1 & !reported1;
    wire take2 = flag2_valid & range2 & !reported2;

    // Bit updates. A flag for the slot leaving now is dropped by the
    // pick mask, as that tag is reported at this edge.
    wire [255:0] take0_mask;
    wire [255:0] take1_mask;
    wire [255:0] take2_mask;
    wire [255:0] pass_mask;

    hca_clu_decode #(.WIDTH(256), .INDEX(8)) u_take0 (
        .valid  (take0),
        .index  (flag0_tag),
        .onehot (take0_mask)
    );

    hca_clu_decode #(.WIDTH(256), .INDEX(8)) u_take1 (
        .valid  (take1),
        .index  (flag1_tag),
        .onehot (take1_mask)
    );

    hca_clu_decode #(.WIDTH(256), .INDEX(8)) u_take2 (
        .valid  (take2),
        .index  (flag2_tag),
        .onehot (take2_mask)
    );

    hca_clu_decode #(.WIDTH(256), .INDEX(8)) u_pass (
        .valid  (advance),
        .index  (scan_tag),
        .onehot (pass_mask)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 256'd0;
            reported    <= 256'd0;
            trunc_valid <= 1'b0;
            trunc_tag   <= 8'd0;
        end else begin
            pending     <= (pending | take0_mask | take1_mask | take2_mask) & ~pick_mask;
            reported    <= (reported | pick_mask) & ~pass_mask;
            trunc_valid <= pick_found;
            trunc_tag   <= pick_tag;
        end
    end

    // The scan waits on a pending report and on a flag arriving now
    assign scan_held = pending_scan |
                       (flag0_valid & (flag0_tag == scan_tag)) |
                       (flag1_valid & (flag1_tag == scan_tag)) |
                       (flag2_valid & (flag2_tag == scan_tag));
    assign holding   = (|pending) | (|reported);

endmodule
