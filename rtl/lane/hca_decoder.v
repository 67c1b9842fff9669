// ==========================================================================
// hca_decoder.v  link word decoder, tag in progress and loss marks
// ==========================================================================

module hca_decoder (
    input  wire        clk,
    input  wire        clk_aon,
    input  wire        rst_n,
    input  wire [32:0] word,
    input  wire        word_valid,
    input  wire        lane_enable,
    input  wire [7:0]  close_tag,
    input  wire        drop,

    output reg         end_valid,
    output wire [7:0]  end_tag,
    output reg         flag_a_valid,
    output wire [7:0]  flag_a_tag,
    output reg         flag_b_valid,
    output wire [7:0]  flag_b_tag,
    output wire        hit_valid,
    output wire        hit_first,
    output reg  [8:0]  hit_col,
    output reg  [8:0]  hit_row,
    output reg  [4:0]  hit_tot,
    output reg  [7:0]  hit_tag,
    output reg         loss_word,
    output wire        busy
);

    reg  [7:0] close_tag_q;
    reg        current_valid;
    reg  [7:0] current_tag;
    reg  [8:0] last_row;
    reg  [8:0] last_col;
    reg        loss_pending;
    reg  [7:0] previous_tag;
    reg        hit_held;
    reg        first_held;
    reg        first_pending;
    reg        lapse_wake;

    // Word fields
    // A word taken while the lane is disabled is discarded like a drop at
    // the link side, and it marks the next word that is decoded.
    wire       accept     = word_valid & lane_enable;
    wire       discard    = word_valid & !lane_enable;
    wire       is_trailer = word[31];
    wire [8:0] col        = word[30:22];
    wire [8:0] row        = word[21:13];
    wire [4:0] tot        = word[12:8];
    wire [7:0] tag        = word[7:0];
    wire       marked     = word[32] | loss_pending;

    // Tag in progress lapses at close_tag
    wire [7:0] close_distance = close_tag_q - current_tag;
    wire       current_live   = current_valid & close_distance[7];

    // Ends and window breaks
    wire       same_tag     = tag == current_tag;
    wire       row_lower    = row < last_row;
    wire       same_row     = row == last_row;
    wire       col_behind   = col <= last_col;
    wire       out_of_order = row_lower | (same_row & col_behind);
    wire       trailer_end  = is_trailer & current_live & same_tag;
    wire       broken       = !is_trailer & current_live & (!same_tag | out_of_order);
    wire       window_start = !current_live | !same_tag | out_of_order;

    // Loss flags
    wire       flag_current = current_live & (broken | marked);
    wire       flag_own     = marked & !is_trailer & !(current_live & same_tag);

    // ----------------------------------------------------------------------
    // Decode stage
    // ----------------------------------------------------------------------
    // close_tag is registered here because it crosses the spine. The
    // clusterer applies its own late check later, so one cycle of age is
    // safe.
    always @(posedge clk) begin
        close_tag_q <= close_tag;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            loss_pending  <= 1'b0;
            end_valid     <= 1'b0;
            flag_a_valid  <= 1'b0;
            flag_b_valid  <= 1'b0;
            hit_held      <= 1'b0;
            loss_word     <= 1'b0;
        end else begin
            if (accept)
                current_valid <= !is_trailer | (current_live & !same_tag);
            else if (!current_live)
                current_valid <= 1'b0;
            loss_pending <= discard | (loss_pending & !accept);
            end_valid    <= accept & (trailer_end | broken);
            flag_a_valid <= accept & flag_current;
            flag_b_valid <= accept & flag_own;
            hit_held     <= accept & !is_trailer;
            loss_word    <= accept & marked;
        end
    end

    // Tag in progress lapse
    // A stopped region would keep a lapsed tag in progress until its tag
    // reads as ahead of close_tag again, 128 bunches on. The always-on
    // compare opens the region when close_tag reaches the tag, and the
    // region stays open until the tag is retired above.
    wire [7:0] lapse_distance = close_tag - current_tag;

    always @(posedge clk_aon) begin
        if (!rst_n)
            lapse_wake <= 1'b0;
        else
            lapse_wake <= current_valid & !lapse_distance[7];
    end

    always @(posedge clk) begin
        if (accept & !is_trailer) begin
            current_tag <= tag;
            last_row    <= row;
            last_col    <= col;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            previous_tag <= current_tag;
            first_held   <= window_start;
            hit_col      <= col;
            hit_row      <= row;
            hit_tot      <= tot;
            hit_tag      <= tag;
        end
    end

    // ----------------------------------------------------------------------
    // Output stage, with the mask result
    // ----------------------------------------------------------------------
    // When the mask drops the first hit of a window, the window still
    // starts there, so the first hit of it that passes carries hit_first.
    always @(posedge clk) begin
        if (!rst_n)
            first_pending <= 1'b0;
        else if (hit_held)
            first_pending <= (first_held | first_pending) & drop;
    end

    assign hit_valid  = hit_held & !drop;
    assign hit_first  = first_held | first_pending;
    assign end_tag    = previous_tag;
    assign flag_a_tag = previous_tag;
    assign flag_b_tag = hit_tag;
    assign busy       = word_valid | end_valid | flag_a_valid | flag_b_valid | hit_held | loss_word | lapse_wake;

endmodule
