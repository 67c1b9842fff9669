// ==========================================================================
// hca_clu_entries.v  cluster table entry states and free list
// ==========================================================================

module hca_clu_entries (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         alloc_valid,
    input  wire [6:0]   alloc_id,
    input  wire [7:0]   tag_write,
    input  wire         create_valid,
    input  wire [6:0]   create_id,
    input  wire         absorb_valid,
    input  wire [6:0]   absorb_id,
    input  wire         touch_valid,
    input  wire [6:0]   touch_id,
    input  wire         close_all,
    input  wire         row_step,
    input  wire         free_valid,
    input  wire [6:0]   free_id,
    input  wire [7:0]   scan_tag,
    output reg          candidate_valid,
    output reg  [6:0]   candidate_id,
    output wire         any_used,
    output wire         scan_held,
    output wire [127:0] scan_closed
);

    reg [127:0]  used;
    reg [127:0]  open;
    reg [127:0]  closed;
    reg [127:0]  absorbed;
    reg [127:0]  touched;
    reg [1023:0] tag;

    // Decoded requests
    wire [127:0] alloc_mask;
    wire [127:0] create_mask;
    wire [127:0] absorb_mask;
    wire [127:0] touch_mask;
    wire [127:0] free_mask;
    wire [127:0] candidate_mask;

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_alloc (
        .valid  (alloc_valid),
        .index  (alloc_id),
        .onehot (alloc_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_create (
        .valid  (create_valid),
        .index  (create_id),
        .onehot (create_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_absorb (
        .valid  (absorb_valid),
        .index  (absorb_id),
        .onehot (absorb_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_touch (
        .valid  (touch_valid),
        .index  (touch_id),
        .onehot (touch_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_free (
        .valid  (free_valid),
        .index  (free_id),
        .onehot (free_mask)
    );

    hca_clu_decode #(.WIDTH(128), .INDEX(7)) u_candidate (
        .valid  (candidate_valid),
        .index  (candidate_id),
        .onehot (candidate_mask)
    );

    // Closing, before the hit of the same slot. A row step closes every
    // open cluster that the finished row did not reach.
    wire [127:0] closing = close_all ? open : (row_step ? (open & ~touched) : 128'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            used     <= 128'd0;
            open     <= 128'd0;
            closed   <= 128'd0;
            absorbed <= 128'd0;
            touched  <= 128'd0;
        end else begin
            used     <= (used | alloc_mask) & ~free_mask;
            open     <= (open & ~closing & ~absorb_mask) | create_mask;
            closed   <= (closed | closing) & ~free_mask;
            absorbed <= (absorbed | absorb_mask) & ~free_mask;
            touched  <= ((close_all | row_step) ? 128'd0 : touched) | touch_mask;
        end
    end

    // Tags and scan compare. The candidate entry is free, so its tag is
    // written in every cycle and the allocation does not gate it.
    wire [127:0] scan_match;

    genvar i;
    generate
        for (i = 0; i < 128; i = i + 1) begin : entry
            always @(posedge clk) begin
                if (candidate_mask[i])
                    tag[i*8 +: 8] <= tag_write;
            end
            assign scan_match[i] = tag[i*8 +: 8] == scan_tag;
        end
    endgenerate

    assign any_used    = |used;
    assign scan_held   = |(used & scan_match);
    assign scan_closed = closed & scan_match;

    // Free candidates. The second one stands ready for a cycle in which
    // the first is taken, so an allocation never waits for the search.
    wire       first_found;
    wire [6:0] first_id;
    wire       second_found;
    wire [6:0] second_id;

    hca_clu_first #(.WIDTH(128), .INDEX(7)) u_first_free (
        .request (~used),
        .found   (first_found),
        .index   (first_id)
    );

    hca_clu_first #(.WIDTH(128), .INDEX(7)) u_second_free (
        .request (~used & ~candidate_mask),
        .found   (second_found),
        .index   (second_id)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            candidate_valid <= 1'b0;
            candidate_id    <= 7'd0;
        end else if (alloc_valid) begin
            candidate_valid <= second_found;
            candidate_id    <= second_id;
        end else begin
            candidate_valid <= first_found;
            candidate_id    <= first_id;
        end
    end

endmodule
