// ==========================================================================
// hca_merge_node.v  two-input merge node in bunch-tag order
// ==========================================================================

module hca_merge_node #(
    parameter WIDTH = 64
) (
    input  wire             clk,
    input  wire             clk_aon,
    input  wire             rst_n,
    input  wire [7:0]       close_tag,
    input  wire [WIDTH-1:0] a_data,
    input  wire             a_valid,
    output wire             a_ready,
    input  wire [7:0]       a_next_tag,
    input  wire             a_next_valid,
    input  wire [7:0]       a_done,
    input  wire [WIDTH-1:0] b_data,
    input  wire             b_valid,
    output wire             b_ready,
    input  wire [7:0]       b_next_tag,
    input  wire             b_next_valid,
    input  wire [7:0]       b_done,
    output wire [WIDTH:0]   out_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [7:0]       out_next_tag,
    output wire             out_next_valid,
    output wire [7:0]       out_done,
    output wire             busy
);

    // ------------------------------------------------------------------
    // Tag order relative to close_tag
    // ------------------------------------------------------------------

    // Tags are ordered by their signed offset from close_tag. With the
    // bias at close_tag + 128, the offset order is the plain order of two
    // tags on the same side of the bias, and otherwise the tag below the
    // bias is the later one. This needs compares only, no subtraction.
    reg [7:0] bias;

    always @(posedge clk_aon) begin
        bias <= close_tag ^ 8'h80;
    end

    function at_or_before;
        input [7:0] first;
        input [7:0] second;
        input       first_low;
        input       second_low;
        begin
            at_or_before = (first_low == second_low) ? (first <= second) : second_low;
        end
    endfunction

    // ------------------------------------------------------------------
    // Records seen for the next cycle
    // ------------------------------------------------------------------

    // The choice is made on the record that an input will offer in the
    // next cycle, and the transfer happens then, so both ready outputs
    // come straight from flops. An input never withdraws a record, so an
    // offer not taken now is offered again. An offer taken now is followed
    // by the input's second record, which an upstream node shows on its
    // next outputs. A lane shows none, and then the record taken now only
    // bounds what the lane sends next, because a lane sends in tag order.
    // The other input can then pass a record of the same tag.
    reg accept_a;
    reg accept_b;

    wire       fire_a       = a_valid & accept_a;
    wire       fire_b       = b_valid & accept_b;
    wire       seen_valid_a = fire_a ? a_next_valid : a_valid;
    wire       seen_valid_b = fire_b ? b_next_valid : b_valid;
    wire       bound_a      = fire_a & ~a_next_valid;
    wire       bound_b      = fire_b & ~b_next_valid;
    wire [7:0] seen_tag_a   = (fire_a & a_next_valid) ? a_next_tag : a_data[7:0];
    wire [7:0] seen_tag_b   = (fire_b & b_next_valid) ? b_next_tag : b_data[7:0];

    wire low_a  = seen_tag_a < bias;
    wire low_b  = seen_tag_b < bias;
    wire low_da = a_done < bias;
    wire low_db = b_done < bias;

    wire a_not_after_b = at_or_before(seen_tag_a, seen_tag_b, low_a, low_b);
    wire tags_equal    = seen_tag_a == seen_tag_b;
    wire b_done_covers = at_or_before(seen_tag_a, b_done, low_a, low_db);
    wire a_done_covers = at_or_before(seen_tag_b, a_done, low_b, low_da);

    // ------------------------------------------------------------------
    // Record selection
    // ------------------------------------------------------------------

    // A lone record waits until the other input promises nothing older.
    wire pick_a = seen_valid_a & ((seen_valid_b | bound_b) ? a_not_after_b : b_done_covers);
    wire pick_b = seen_valid_b & (seen_valid_a ? ~a_not_after_b :
                                  bound_a      ? (~a_not_after_b | tags_equal) : a_done_covers);

    // ------------------------------------------------------------------
    // Accept registers
    // ------------------------------------------------------------------

    reg [WIDTH:0] entry0;
    reg [WIDTH:0] entry1;
    reg           valid0;
    reg           valid1;

    wire fire = fire_a | fire_b;
    wire pop  = valid0 & out_ready;

    wire [1:0] count      = {1'b0, valid0} + {1'b0, valid1};
    wire [1:0] count_next = count - {1'b0, pop} + {1'b0, fire};
    wire       room_next  = ~count_next[1];

    always @(posedge clk) begin
        if (!rst_n) begin
            accept_a <= 1'b0;
            accept_b <= 1'b0;
            valid0   <= 1'b0;
            valid1   <= 1'b0;
        end else begin
            accept_a <= pick_a & room_next;
            accept_b <= pick_b & room_next;
            valid0   <= |count_next;
            valid1   <= count_next[1];
        end
    end

    // ------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------

    // Two entries with the oldest always in entry0, so the output leaves
    // straight from a flop.
    wire [WIDTH:0] taken = accept_a ? {1'b0, a_data} : {1'b1, b_data};

    always @(posedge clk) begin
        if (pop & valid1)
            entry0 <= entry1;
        else if (pop | ~valid0)
            entry0 <= taken;
        if (fire)
            entry1 <= taken;
    end

    assign a_ready        = accept_a;
    assign b_ready        = accept_b;
    assign out_data       = entry0;
    assign out_valid      = valid0;
    assign out_next_tag   = entry1[7:0];
    assign out_next_valid = valid1;

    // ------------------------------------------------------------------
    // Done tag
    // ------------------------------------------------------------------

    // Computed on the free-running clock from registers that hold still
    // while the regional clock is stopped, so it follows close_tag then.
    // entry0 holds the oldest record of the node.
    wire [7:0] tag_held       = entry0[7:0];
    wire       low_held       = tag_held < bias;
    wire       inputs_a_older = at_or_before(a_done, b_done, low_da, low_db);
    wire       held_before_a  = at_or_before(tag_held, a_done, low_held, low_da);
    wire       held_before_b  = at_or_before(tag_held, b_done, low_held, low_db);
    wire       held_limits    = valid0 & held_before_a & held_before_b;
    wire [7:0] inputs_done    = inputs_a_older ? a_done : b_done;
    wire [7:0] held_done      = tag_held - 8'd1;

    reg [7:0] done_q;

    always @(posedge clk_aon) begin
        if (!rst_n)
            done_q <= close_tag;
        else if (held_limits)
            done_q <= held_done;
        else
            done_q <= inputs_done;
    end

    assign out_done = done_q;
    assign busy     = valid0;

endmodule
