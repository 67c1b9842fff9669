// ==========================================================================
// hca_clu_trunc.v  truncation reports, once per live tag
// ==========================================================================

module hca_clu_trunc (
    input  wire       clk,
    input  wire       rst_n,
    input  wire [7:0] scan_tag,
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

    // A flag counts only for a tag from the scan tag to 127 beyond it, so
    // the low seven bits name the tag. The scan never passes a pending
    // tag, and a bit is cleared when the scan passes its tag, before the
    // tag 128 later can enter the range.
    reg [127:0] pending;
    reg [127:0] reported;

    // Next report
    wire       pick_found;
    wire [6:0] pick_slot;
    wire [6:0] pick_offset = pick_slot - scan_tag[6:0];
    wire [7:0] pick_tag    = scan_tag + {1'b0, pick_offset};

    hca_clu_first #(.WIDTH(128), .INDEX(7)) u_pick (
        .request (pending),
        .found   (pick_found),
        .index   (pick_slot)
    );

    // Flags in range, not yet reported, not the one leaving now
    wire [7:0] offset0 = flag0_tag - scan_tag;
    wire [7:0] offset1 = flag1_tag - scan_tag;
    wire [7:0] offset2 = flag2_tag - scan_tag;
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

    wire take0 = flag0_valid & !offset0[7] & !reported0 & !(pick_found & (pick_slot == flag0_tag[6:0]));
    wire take1 = flag1_valid & !offset1[7] & !reported1 & !(pick_found & (pick_slot == flag1_tag[6:0]));
    wire take2 = flag2_valid & !offset2[7] & !reported2 & !(pick_found & (pick_slot == flag2_tag[6:0]));

    // Bit updates
    wire [127:0] take0_mask;
    wire [127:0] take1_mask;
    wire [127:0] take2_mask;
    wire [127:0] pick_mask;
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

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_pick_decode (
        .valid  (pick_found),
        .index  (pick_slot),
        .onehot (pick_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_pass (
        .valid  (advance),
        .index  (scan_tag[6:0]),
        .onehot (pass_mask)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 128'd0;
            reported    <= 128'd0;
            trunc_valid <= 1'b0;
            trunc_tag   <= 8'd0;
        end else begin
            pending     <= (pending & ~pick_mask) | take0_mask | take1_mask | take2_mask;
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
