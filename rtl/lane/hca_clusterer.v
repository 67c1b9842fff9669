// ==========================================================================
// hca_clusterer.v  hit clusterer, cluster table and tag completion
// ==========================================================================

module hca_clusterer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        end_valid,
    input  wire [7:0]  end_tag,
    input  wire        flag_a_valid,
    input  wire [7:0]  flag_a_tag,
    input  wire        flag_b_valid,
    input  wire [7:0]  flag_b_tag,
    input  wire        hit_valid,
    input  wire        hit_first,
    input  wire [8:0]  hit_col,
    input  wire [8:0]  hit_row,
    input  wire [4:0]  hit_tot,
    input  wire [7:0]  hit_tag,
    input  wire [7:0]  close_tag,
    output wire [63:0] clu_data,
    output wire        clu_valid,
    input  wire        clu_ready,
    output wire [7:0]  done_tag,
    output wire [7:0]  trunc_tag,
    output wire        trunc_valid,
    output wire        lost_hit,
    output wire        busy
);

    // Record fields: col_min 63:55, col_max 54:46, row_min 45:37,
    // row_max 36:28, charge 27:16, count 15:8, tag 7:0. A table entry
    // holds a cluster in the same layout.

    // Tags are compared with close_tag by their signed offset from it, so
    // offset -128 still counts as at or before close_tag.
    function closed_by;
        input [7:0] tag;
        input [7:0] close;
        reg   [7:0] offset;
        begin
            offset    = tag - close;
            closed_by = offset[7] | (offset == 8'd0);
        end
    endfunction

    // ======================================================================
    // Input register
    // ======================================================================
    // end_tag is not used: an end always names the tag in progress.
    reg       s0_hit;
    reg       s0_first;
    reg       s0_end;
    reg       s0_flag_a;
    reg       s0_flag_b;
    reg [8:0] s0_col;
    reg [8:0] s0_row;
    reg [4:0] s0_tot;
    reg [7:0] s0_tag;
    reg [7:0] s0_flag_a_tag;
    reg [7:0] s0_flag_b_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_hit    <= 1'b0;
            s0_first  <= 1'b0;
            s0_end    <= 1'b0;
            s0_flag_a <= 1'b0;
            s0_flag_b <= 1'b0;
        end else begin
            s0_hit    <= hit_valid;
            s0_first  <= hit_first;
            s0_end    <= end_valid;
            s0_flag_a <= flag_a_valid;
            s0_flag_b <= flag_b_valid;
        end
    end

    always @(posedge clk) begin
        s0_col        <= hit_col;
        s0_row        <= hit_row;
        s0_tot        <= hit_tot;
        s0_tag        <= hit_tag;
        s0_flag_a_tag <= flag_a_tag;
        s0_flag_b_tag <= flag_b_tag;
    end

    // ======================================================================
    // Stage 1: window and row tracking
    // ======================================================================
    // The epoch counts rows and windows. Every change of row or window
    // advances it, so stages compare epochs instead of rows.
    reg       window_active;
    reg [7:0] window_tag;
    reg [8:0] window_row;
    reg [3:0] window_epoch;
    reg       window_adjacent;

    wire       window_expired = window_active & closed_by(window_tag, close_tag);

    wire       s1_new_window = s0_first | s0_end | !window_active | window_expired;
    wire       s1_same_row   = !s1_new_window & (s0_row == window_row);
    wire       s1_next_row   = !s1_new_window & (s0_row == window_row + 9'd1);
    wire       s1_step       = s0_hit & !s1_same_row;
    wire       s1_row_step   = s0_hit & s1_next_row;
    wire       s1_token      = s0_end | window_expired | (s1_step & !s1_next_row);
    wire [3:0] s1_epoch      = s1_step ? window_epoch + 4'd1 : window_epoch;
    wire       s1_adjacent   = s1_step ? s1_next_row : window_adjacent;

    always @(posedge clk) begin
        if (!rst_n) begin
            window_active   <= 1'b0;
            window_epoch    <= 4'd0;
            window_adjacent <= 1'b0;
        end else if (s0_hit) begin
            window_active   <= 1'b1;
            window_epoch    <= s1_epoch;
            window_adjacent <= s1_adjacent;
        end else if (s0_end | window_expired) begin
            window_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (s0_hit & s1_new_window)
            window_tag <= s0_tag;
        if (s0_hit)
            window_row <= s0_row;
    end

    // ======================================================================
    // Stage 2: neighbours, late check and allocation
    // ======================================================================
    reg       s2_hit;
    reg       s2_token;
    reg       s2_row_step;
    reg       s2_late;
    reg [8:0] s2_col;
    reg [8:0] s2_col_left;
    reg [8:0] s2_col_right;
    reg [8:0] s2_col_left2;
    reg       s2_has_left;
    reg       s2_has_right;
    reg [8:0] s2_row;
    reg [4:0] s2_tot;
    reg [7:0] s2_tag;
    reg [3:0] s2_epoch;
    reg       s2_adjacent;
    reg [2:0] s2_occupied;

    // Occupancy, looked up in stage 1. An accepted hit is marked when it
    // leaves stage 3, and the in-flight compare covers every hit that is
    // not yet in the lookup.
    reg       s3_hit;
    reg [8:0] s3_col;
    reg [3:0] s3_epoch;

    wire [2:0] previous_up;
    wire [2:0] current_up;
    wire       mark_current = s3_epoch == s2_epoch;
    wire       mark_valid   = s3_hit & (mark_current | (s2_adjacent & (s3_epoch == s2_epoch - 4'd1)));

    hca_clu_occupancy u_occupancy (
        .clk           (clk),
        .rst_n         (rst_n),
        .step          (s0_hit & s1_step),
        .step_adjacent (s1_next_row),
        .mark_valid    (mark_valid),
        .mark_current  (mark_current),
        .mark_col      (s3_col),
        .col           (s0_col),
        .previous_up   (previous_up),
        .current_up    (current_up)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            s2_hit      <= 1'b0;
            s2_token    <= 1'b0;
            s2_row_step <= 1'b0;
        end else begin
            s2_hit      <= s0_hit;
            s2_token    <= s1_token;
            s2_row_step <= s1_row_step;
        end
    end

    always @(posedge clk) begin
        s2_late      <= closed_by(s0_tag, close_tag);
        s2_col       <= s0_col;
        s2_col_left  <= s0_col - 9'd1;
        s2_col_right <= s0_col + 9'd1;
        s2_col_left2 <= s0_col - 9'd2;
        s2_has_left  <= s0_col != 9'd0;
        s2_has_right <= s0_col != 9'd511;
        s2_row       <= s0_row;
        s2_tot       <= s0_tot;
        s2_tag       <= s0_tag;
        s2_epoch     <= s1_epoch;
        s2_adjacent  <= s1_adjacent;
        s2_occupied  <= (s1_step & s1_next_row) ? current_up : previous_up;
    end

    // Later stages, declared here for the in-flight compare
    reg       s4_hit;
    reg [8:0] s4_col;
    reg [3:0] s4_epoch;
    reg       s5_hit;
    reg [8:0] s5_col;
    reg [3:0] s5_epoch;
    reg       s6_hit;
    reg [8:0] s6_col;
    reg [3:0] s6_epoch;
    reg       s7_hit;
    reg [8:0] s7_col;
    reg [3:0] s7_epoch;

    // Hits of the row above still in flight, stage 3 to stage 7
    wire [3:0] source_epoch = s2_epoch - 4'd1;
    wire [4:0] flight;
    assign flight[0] = s3_hit & (s3_epoch == source_epoch);
    assign flight[1] = s4_hit & (s4_epoch == source_epoch);
    assign flight[2] = s5_hit & (s5_epoch == source_epoch);
    assign flight[3] = s6_hit & (s6_epoch == source_epoch);
    assign flight[4] = s7_hit & (s7_epoch == source_epoch);

    wire [4:0] flight_left   = flight & {s7_col == s2_col_left,  s6_col == s2_col_left,  s5_col == s2_col_left,  s4_col == s2_col_left,  s3_col == s2_col_left};
    wire [4:0] flight_middle = flight & {s7_col == s2_col,       s6_col == s2_col,       s5_col == s2_col,       s4_col == s2_col,       s3_col == s2_col};
    wire [4:0] flight_right  = flight & {s7_col == s2_col_right, s6_col == s2_col_right, s5_col == s2_col_right, s4_col == s2_col_right, s3_col == s2_col_right};

    // Neighbours in the row above
    wire up_left   = s2_adjacent & s2_has_left  & (s2_occupied[0] | (|flight_left));
    wire up_middle = s2_adjacent &                (s2_occupied[1] | (|flight_middle));
    wire up_right  = s2_adjacent & s2_has_right & (s2_occupied[2] | (|flight_right));

    // Neighbour in the same row, from the last accepted hit
    reg       last_valid;
    reg [8:0] last_col;
    reg [3:0] last_epoch;

    wire same_row_last = last_valid & (last_epoch == s2_epoch);
    wire left_near     = same_row_last & (last_col == s2_col_left);
    wire left_far      = same_row_last & (last_col == s2_col_left2) & s2_has_left;

    // Step 6 and step 7
    wire       entry_ready;
    wire [6:0] entry_id;
    wire       s2_new    = !(up_left | up_middle | up_right | left_near);
    wire       s2_full   = s2_new & !entry_ready;
    wire       s2_accept = s2_hit & !s2_late & !s2_full;
    wire       s2_drop   = s2_hit & (s2_late | s2_full);
    wire       s2_alloc  = s2_accept & s2_new;

    // A hit of another row forgets the last one even when it is dropped,
    // so the 4-bit epoch cannot match a row sixteen steps back.
    always @(posedge clk) begin
        if (!rst_n) begin
            last_valid <= 1'b0;
        end else if (s2_accept) begin
            last_valid <= 1'b1;
        end else if (s2_hit & (s2_epoch != last_epoch)) begin
            last_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (s2_accept) begin
            last_col   <= s2_col;
            last_epoch <= s2_epoch;
        end
    end

    // Label sources. Run A covers col-1 or col, run B is a separate run at
    // col+1. A label comes from a hit in flight (its distance in stages)
    // or from the slot read: the slot of col+1 carries the label of col-1
    // as its left label when col is empty.
    function [2:0] distance;
        input [4:0] stages;
        begin
            distance = {stages[4], stages[3] | stages[2], stages[3] | stages[1]};
        end
    endfunction

    wire [4:0] a_flight = up_middle ? flight_middle : (up_left ? flight_left : flight_right);
    wire       a_valid  = up_left | up_middle | up_right;
    wire       a_memory = a_valid & !(|a_flight);
    wire       b_valid  = !up_middle & up_left & up_right;
    wire       b_memory = b_valid & !(|flight_right);

    wire [8:0] read_col    = b_memory ? s2_col_right : (up_middle ? s2_col : (up_left ? s2_col_left : s2_col_right));
    wire       a_left_slot = b_memory;

    // ======================================================================
    // Stage 3: label read
    // ======================================================================
    reg       s3_token;
    reg       s3_row_step;
    reg       s3_drop;
    reg [8:0] s3_row;
    reg [4:0] s3_tot;
    reg [7:0] s3_tag;
    reg       s3_left;
    reg       s3_left_far;
    reg       s3_new;
    reg [6:0] s3_new_id;
    reg       s3_a_valid;
    reg       s3_a_memory;
    reg [2:0] s3_a_distance;
    reg       s3_a_left_slot;
    reg       s3_b_valid;
    reg       s3_b_memory;
    reg [2:0] s3_b_distance;
    reg [8:0] s3_read_col;

    always @(posedge clk) begin
        if (!rst_n) begin
            s3_hit      <= 1'b0;
            s3_token    <= 1'b0;
            s3_row_step <= 1'b0;
            s3_drop     <= 1'b0;
        end else begin
            s3_hit      <= s2_accept;
            s3_token    <= s2_token;
            s3_row_step <= s2_row_step;
            s3_drop     <= s2_drop;
        end
    end

    always @(posedge clk) begin
        s3_col         <= s2_col;
        s3_row         <= s2_row;
        s3_tot         <= s2_tot;
        s3_tag         <= s2_tag;
        s3_epoch       <= s2_epoch;
        s3_left        <= left_near;
        s3_left_far    <= left_far & !left_near;
        s3_new         <= s2_new;
        s3_new_id      <= entry_id;
        s3_a_valid     <= a_valid;
        s3_a_memory    <= a_memory;
        s3_a_distance  <= distance(a_flight);
        s3_a_left_slot <= a_left_slot;
        s3_b_valid     <= b_valid;
        s3_b_memory    <= b_memory;
        s3_b_distance  <= distance(flight_right);
        s3_read_col    <= read_col;
    end

    // Label write of the last stage, declared here for the memory
    reg        s9_valid;
    reg [7:0]  s9_word;
    reg [3:0]  s9_epoch;
    reg [31:0] s9_data;
    wire [31:0] label_word;

    hca_clu_labels u_labels (
        .clk         (clk),
        .rst_n       (rst_n),
        .read_valid  (s3_hit & s3_a_memory),
        .read_seen   (s3_hit | s3_drop),
        .read_word   (s3_read_col[8:1]),
        .read_epoch  (s3_epoch),
        .write_valid (s9_valid),
        .write_word  (s9_word),
        .write_epoch (s9_epoch),
        .write_data  (s9_data),
        .read_data   (label_word)
    );

    // ======================================================================
    // Stage 4: slot select
    // ======================================================================
    reg       s4_token;
    reg       s4_row_step;
    reg [8:0] s4_row;
    reg [4:0] s4_tot;
    reg [7:0] s4_tag;
    reg       s4_left;
    reg       s4_left_far;
    reg       s4_new;
    reg [6:0] s4_new_id;
    reg       s4_a_valid;
    reg       s4_a_memory;
    reg [2:0] s4_a_distance;
    reg       s4_a_left_slot;
    reg       s4_b_valid;
    reg       s4_b_memory;
    reg [2:0] s4_b_distance;
    reg       s4_read_odd;

    always @(posedge clk) begin
        if (!rst_n) begin
            s4_hit      <= 1'b0;
            s4_token    <= 1'b0;
            s4_row_step <= 1'b0;
        end else begin
            s4_hit      <= s3_hit;
            s4_token    <= s3_token;
            s4_row_step <= s3_row_step;
        end
    end

    always @(posedge clk) begin
        s4_col         <= s3_col;
        s4_row         <= s3_row;
        s4_tot         <= s3_tot;
        s4_tag         <= s3_tag;
        s4_epoch       <= s3_epoch;
        s4_left        <= s3_left;
        s4_left_far    <= s3_left_far;
        s4_new         <= s3_new;
        s4_new_id      <= s3_new_id;
        s4_a_valid     <= s3_a_valid;
        s4_a_memory    <= s3_a_memory;
        s4_a_distance  <= s3_a_distance;
        s4_a_left_slot <= s3_a_left_slot;
        s4_b_valid     <= s3_b_valid;
        s4_b_memory    <= s3_b_memory;
        s4_b_distance  <= s3_b_distance;
        s4_read_odd    <= s3_read_col[0];
    end

    // Slot: own label 7:0 and left label 15:8, each a valid bit and an id
    wire [15:0] slot    = s4_read_odd ? label_word[31:16] : label_word[15:0];
    wire [6:0]  a_label = s4_a_left_slot ? slot[14:8] : slot[6:0];
    wire [6:0]  b_label = slot[6:0];

    // ======================================================================
    // Stage 5: alias lookup
    // ======================================================================
    reg       s5_token;
    reg       s5_row_step;
    reg [8:0] s5_row;
    reg [4:0] s5_tot;
    reg [7:0] s5_tag;
    reg       s5_left;
    reg       s5_left_far;
    reg       s5_new;
    reg [6:0] s5_new_id;
    reg       s5_a_valid;
    reg       s5_a_memory;
    reg [2:0] s5_a_distance;
    reg [6:0] s5_a_label;
    reg       s5_b_valid;
    reg       s5_b_memory;
    reg [2:0] s5_b_distance;
    reg [6:0] s5_b_label;
    reg       s5_follows;

    // A hit whose upper run is the one of the hit just ahead will find
    // that cluster at hand, so it skips the table read.
    wire follows = s5_hit & s5_a_valid & s5_a_memory & s4_a_memory & (a_label == s5_a_label);

    always @(posedge clk) begin
        if (!rst_n) begin
            s5_hit      <= 1'b0;
            s5_token    <= 1'b0;
            s5_row_step <= 1'b0;
        end else begin
            s5_hit      <= s4_hit;
            s5_token    <= s4_token;
            s5_row_step <= s4_row_step;
        end
    end

    always @(posedge clk) begin
        s5_col        <= s4_col;
        s5_row        <= s4_row;
        s5_tot        <= s4_tot;
        s5_tag        <= s4_tag;
        s5_epoch      <= s4_epoch;
        s5_left       <= s4_left;
        s5_left_far   <= s4_left_far;
        s5_new        <= s4_new;
        s5_new_id     <= s4_new_id;
        s5_a_valid    <= s4_a_valid;
        s5_a_memory   <= s4_a_memory;
        s5_a_distance <= s4_a_distance;
        s5_a_label    <= s4_a_memory ? a_label : 7'd0;
        s5_b_valid    <= s4_b_valid;
        s5_b_memory   <= s4_b_memory;
        s5_b_distance <= s4_b_distance;
        s5_b_label    <= s4_b_memory ? b_label : 7'd0;
        s5_follows    <= follows;
    end

    // Window state, declared here for the label fixes
    reg        cluster_valid;
    reg [6:0]  cluster_id;
    reg [63:0] cluster;
    reg [6:0]  cluster_id_last;
    reg [6:0]  cluster_id_older;
    reg        merge_valid;
    reg [6:0]  merge_absorbed;
    reg [6:0]  merge_survivor;

    // The alias table takes a merge one cycle late, so every label in
    // flight is checked against the last merge on its way down.
    function [6:0] fix;
        input [6:0] label;
        begin
            fix = (merge_valid & (label == merge_absorbed)) ? merge_survivor : label;
        end
    endfunction

    wire [6:0]   a_resolved;
    wire [6:0]   b_resolved;
    wire [6:0]   member_of;
    wire [127:0] members;
    wire         members_valid;
    wire         free_valid;
    wire [6:0]   free_id;

    hca_clu_alias u_alias (
        .clk            (clk),
        .rst_n          (rst_n),
        .merge_valid    (merge_valid),
        .merge_absorbed (merge_absorbed),
        .merge_survivor (merge_survivor),
        .free_valid     (free_valid),
        .free_id        (free_id),
        .lookup_a       (s5_a_label),
        .resolved_a     (a_resolved),
        .lookup_b       (s5_b_label),
        .resolved_b     (b_resolved),
        .member_of      (member_of),
        .members        (members),
        .members_valid  (members_valid)
    );

    // ======================================================================
    // Stage 6: cluster table read
    // ======================================================================
    reg       s6_token;
    reg       s6_row_step;
    reg [8:0] s6_row;
    reg [4:0] s6_tot;
    reg [7:0] s6_tag;
    reg       s6_left;
    reg       s6_left_far;
    reg       s6_new;
    reg [6:0] s6_new_id;
    reg       s6_a_valid;
    reg       s6_a_memory;
    reg [2:0] s6_a_distance;
    reg [6:0] s6_a_label;
    reg       s6_b_valid;
    reg       s6_b_memory;
    reg [2:0] s6_b_distance;
    reg [6:0] s6_b_label;
    reg       s6_follows;

    always @(posedge clk) begin
        if (!rst_n) begin
            s6_hit      <= 1'b0;
            s6_token    <= 1'b0;
            s6_row_step <= 1'b0;
        end else begin
            s6_hit      <= s5_hit;
            s6_token    <= s5_token;
            s6_row_step <= s5_row_step;
        end
    end

    always @(posedge clk) begin
        s6_col        <= s5_col;
        s6_row        <= s5_row;
        s6_tot        <= s5_tot;
        s6_tag        <= s5_tag;
        s6_epoch      <= s5_epoch;
        s6_left       <= s5_left;
        s6_left_far   <= s5_left_far;
        s6_new        <= s5_new;
        s6_new_id     <= s5_new_id;
        s6_a_valid    <= s5_a_valid;
        s6_a_memory   <= s5_a_memory;
        s6_a_distance <= s5_a_distance;
        s6_a_label    <= a_resolved;
        s6_b_valid    <= s5_b_valid;
        s6_b_memory   <= s5_b_memory;
        s6_b_distance <= s5_b_distance;
        s6_b_label    <= b_resolved;
        s6_follows    <= s5_follows;
    end

    // Distance 2 is the cluster now at hand, 3 and 4 the two before it
    function [6:0] history;
        input       memory;
        input [2:0] span;
        input [6:0] label;
        begin
            if (memory)
                history = label;
            else if (span[2])
                history = cluster_id_older;
            else if (span[0])
                history = cluster_id_last;
            else
                history = cluster_id;
        end
    endfunction

    wire       a_known = s6_a_memory | (s6_a_distance >= 3'd2);
    wire       b_known = s6_b_memory | (s6_b_distance >= 3'd2);
    wire [6:0] a_fixed = fix(history(s6_a_memory, s6_a_distance, s6_a_label));
    wire [6:0] b_fixed = fix(history(s6_b_memory, s6_b_distance, s6_b_label));

    // Table read port: hits first, readout in the cycles left free. A hit
    // with a left neighbour finds its cluster at hand and needs no read.
    // The grant depends on registers only, so the late label drives the
    // address alone.
    wire        s6_read     = s6_hit & s6_a_valid & a_known & !s6_left & !s6_follows;
    wire        out_request;
    wire [6:0]  out_read_id;
    wire        out_grant   = out_request & !s6_read;
    wire [63:0] table_data;

    // ======================================================================
    // Stage 7: table data and forwarding of recent write-backs
    // ======================================================================
    reg       s7_token;
    reg       s7_row_step;
    reg [8:0] s7_row;
    reg [4:0] s7_tot;
    reg [7:0] s7_tag;
    reg       s7_left;
    reg       s7_left_far;
    reg       s7_new;
    reg [6:0] s7_new_id;
    reg       s7_a_valid;
    reg       s7_a_known;
    reg       s7_a_hand;
    reg [6:0] s7_a_label;
    reg       s7_b_valid;
    reg       s7_b_known;
    reg       s7_b_hand;
    reg [6:0] s7_b_label;

    always @(posedge clk) begin
        if (!rst_n) begin
            s7_hit      <= 1'b0;
            s7_token    <= 1'b0;
            s7_row_step <= 1'b0;
        end else begin
            s7_hit      <= s6_hit;
            s7_token    <= s6_token;
            s7_row_step <= s6_row_step;
        end
    end

    always @(posedge clk) begin
        s7_col      <= s6_col;
        s7_row      <= s6_row;
        s7_tot      <= s6_tot;
        s7_tag      <= s6_tag;
        s7_epoch    <= s6_epoch;
        s7_left     <= s6_left;
        s7_left_far <= s6_left_far;
        s7_new      <= s6_new;
        s7_new_id   <= s6_new_id;
        s7_a_valid  <= s6_a_valid;
        s7_a_known  <= a_known;
        s7_a_hand   <= !s6_a_memory & (s6_a_distance == 3'd0);
        s7_a_label  <= a_fixed;
        s7_b_valid  <= s6_b_valid;
        s7_b_known  <= b_known;
        s7_b_hand   <= !s6_b_memory & (s6_b_distance == 3'd0);
        s7_b_label  <= b_fixed;
    end

    // Distance 1 is the cluster at hand now
    wire [6:0] a_now = fix(s7_a_known ? s7_a_label : cluster_id);
    wire [6:0] b_now = fix(s7_b_known ? s7_b_label : cluster_id);

    // Last write-back, one cycle old
    reg        victim_valid;
    reg [6:0]  victim_id;
    reg [63:0] victim;

    // The table read of stage 6 misses write-backs of this cycle and the
    // last one. A cluster at hand now is written back at this edge at the
    // latest, so its present value stands in for the read.
    wire [63:0] a_base = (cluster_valid & (a_now == cluster_id)) ? cluster : ((victim_valid & (a_now == victim_id)) ? victim : table_data);

    // ======================================================================
    // Stage 8: window update
    // ======================================================================
    reg        s8_hit;
    reg        s8_token;
    reg        s8_row_step;
    reg [8:0]  s8_col;
    reg [8:0]  s8_row;
    reg [4:0]  s8_tot;
    reg [7:0]  s8_tag;
    reg [3:0]  s8_epoch;
    reg        s8_left;
    reg        s8_left_far;
    reg        s8_new;
    reg [6:0]  s8_new_id;
    reg        s8_a_valid;
    reg        s8_a_hand;
    reg [6:0]  s8_a_label;
    reg        s8_b_valid;
    reg        s8_b_hand;
    reg [6:0]  s8_b_label;
    reg [63:0] s8_base;

    always @(posedge clk) begin
        if (!rst_n) begin
            s8_hit      <= 1'b0;
            s8_token    <= 1'b0;
            s8_row_step <= 1'b0;
        end else begin
            s8_hit      <= s7_hit;
            s8_token    <= s7_token;
            s8_row_step <= s7_row_step;
        end
    end

    always @(posedge clk) begin
        s8_col      <= s7_col;
        s8_row      <= s7_row;
        s8_tot      <= s7_tot;
        s8_tag      <= s7_tag;
        s8_epoch    <= s7_epoch;
        s8_left     <= s7_left;
        s8_left_far <= s7_left_far;
        s8_new      <= s7_new;
        s8_new_id   <= s7_new_id;
        s8_a_valid  <= s7_a_valid;
        s8_a_hand   <= s7_a_hand;
        s8_a_label  <= a_now;
        s8_b_valid  <= s7_b_valid;
        s8_b_hand   <= s7_b_hand;
        s8_b_label  <= b_now;
        s8_base     <= a_base;
    end

    // Labels that name the cluster at hand. A token closes the window
    // before the hit of its slot, so that hit finds nothing at hand.
    wire hand_valid = cluster_valid & !s8_token;
    wire a_at_hand  = s8_a_hand | (hand_valid & (s8_a_label == cluster_id)) | (merge_valid & (s8_a_label == merge_absorbed));
    wire b_at_hand  = s8_b_hand | (hand_valid & (s8_b_label == cluster_id)) | (merge_valid & (s8_b_label == merge_absorbed));

    wire join_hand = s8_left | (s8_a_valid & a_at_hand) | (s8_b_valid & b_at_hand);
    wire a_other   = s8_a_valid & !a_at_hand;
    wire b_other   = s8_b_valid & !b_at_hand & !(a_other & (s8_b_label == s8_a_label));
    wire load      = !join_hand & a_other;

    wire       absorb_valid = s8_hit & (join_hand ? (a_other | b_other) : (load & b_other));
    wire [6:0] absorb_id    = (join_hand & a_other) ? s8_a_label : s8_b_label;

    // Accumulate: the three candidates are formed in parallel
    function [63:0] add_hit;
        input [63:0] record;
        input [8:0]  col;
        input [8:0]  row;
        input [4:0]  tot;
        reg [12:0] charge;
        reg [8:0]  count;
        begin
            charge  = {1'b0, record[27:16]} + {8'd0, tot};
            count   = {1'b0, record[15:8]} + 9'd1;
            add_hit = {(col < record[63:55]) ? col : record[63:55],
                       (col > record[54:46]) ? col : record[54:46],
                       record[45:37],
                       row,
                       charge[12] ? 12'hfff : charge[11:0],
                       count[8] ? 8'hff : count[7:0],
                       record[7:0]};
        end
    endfunction

    wire [63:0] hand_next = add_hit(cluster, s8_col, s8_row, s8_tot);
    wire [63:0] load_next = add_hit(s8_base, s8_col, s8_row, s8_tot);
    wire [63:0] new_next  = {s8_col, s8_col, s8_row, s8_row, 7'd0, s8_tot, 8'd1, s8_tag};

    wire [6:0]  id_next   = join_hand ? cluster_id : (load ? s8_a_label : s8_new_id);
    wire        evict     = cluster_valid & ((s8_hit & !join_hand) | s8_token);

    always @(posedge clk) begin
        if (!rst_n) begin
            cluster_valid <= 1'b0;
        end else if (s8_hit) begin
            cluster_valid <= 1'b1;
        end else if (s8_token) begin
            cluster_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            cluster_id <= 7'd0;
        else if (s8_hit)
            cluster_id <= id_next;
    end

    always @(posedge clk) begin
        if (s8_hit)
            cluster <= join_hand ? hand_next : (load ? load_next : new_next);
        cluster_id_last  <= cluster_id;
        cluster_id_older <= cluster_id_last;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            merge_valid    <= 1'b0;
            merge_absorbed <= 7'd0;
            merge_survivor <= 7'd0;
        end else begin
            merge_valid    <= absorb_valid;
            merge_absorbed <= absorb_id;
            merge_survivor <= id_next;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            victim_valid <= 1'b0;
        else
            victim_valid <= evict;
    end

    always @(posedge clk) begin
        victim_id <= cluster_id;
        victim    <= cluster;
    end

    // Cluster table
    hca_regfile_128x64 u_table (
        .clk        (clk),
        .read       (s6_read | out_grant),
        .read_addr  (s6_read ? a_fixed : out_read_id),
        .rdata      (table_data),
        .write      (evict),
        .write_addr (cluster_id),
        .wdata      (cluster),
        .wmask      ({64{1'b1}})
    );

    // ======================================================================
    // Stage 9: label write
    // ======================================================================
    // Every accepted hit writes the word of its own column once. The word
    // carries the neighbour slot of the hit just before when both share it.
    reg [15:0] last_slot;

    wire [15:0] slot_next = {s8_left_far, cluster_id, 1'b1, id_next};
    wire [15:0] slot_pair = s8_left ? last_slot : 16'd0;

    always @(posedge clk) begin
        if (!rst_n)
            s9_valid <= 1'b0;
        else
            s9_valid <= s8_hit;
    end

    always @(posedge clk) begin
        if (s8_hit) begin
            last_slot <= slot_next;
            s9_word   <= s8_col[8:1];
            s9_epoch  <= s8_epoch;
            s9_data   <= s8_col[0] ? {slot_next, slot_pair} : {16'd0, slot_next};
        end
    end

    // ======================================================================
    // Entry states
    // ======================================================================
    reg  [7:0]   scan_tag;
    wire         scan_due;
    wire         any_used;
    wire         entries_held;
    wire [127:0] scan_closed;

    hca_clu_entries u_entries (
        .clk             (clk),
        .rst_n           (rst_n),
        .alloc_valid     (s2_alloc),
        .alloc_id        (entry_id),
        .tag_write       (s2_tag),
        .create_valid    (s8_hit & s8_new),
        .create_id       (s8_new_id),
        .absorb_valid    (absorb_valid),
        .absorb_id       (absorb_id),
        .touch_valid     (s8_hit),
        .touch_id        (id_next),
        .close_all       (s8_token),
        .row_step        (s8_row_step),
        .free_valid      (free_valid),
        .free_id         (free_id),
        .scan_tag        (scan_tag),
        .candidate_valid (entry_ready),
        .candidate_id    (entry_id),
        .any_used        (any_used),
        .scan_held       (entries_held),
        .scan_closed     (scan_closed)
    );

    // ======================================================================
    // Readout
    // ======================================================================
    wire out_active;

    hca_clu_output u_output (
        .clk           (clk),
        .rst_n         (rst_n),
        .closed        (scan_closed & {128{scan_due}}),
        .members       (members),
        .members_valid (members_valid),
        .member_of     (member_of),
        .read_request  (out_request),
        .read_id       (out_read_id),
        .read_grant    (out_grant),
        .read_data     (table_data),
        .free_valid    (free_valid),
        .free_id       (free_id),
        .clu_data      (clu_data),
        .clu_valid     (clu_valid),
        .clu_ready     (clu_ready),
        .active        (out_active)
    );

    // ======================================================================
    // Truncation reports
    // ======================================================================
    wire       trunc_held;
    wire       trunc_holding;
    wire       scan_advance;
    wire       nothing_held;

    hca_clu_trunc u_trunc (
        .clk         (clk),
        .rst_n       (rst_n),
        .close_tag   (close_tag),
        .scan_tag    (scan_tag),
        .scan_jump   (nothing_held),
        .jump_tag    (close_tag + 8'd1),
        .advance     (scan_advance),
        .flag0_valid (s0_flag_a),
        .flag0_tag   (s0_flag_a_tag),
        .flag1_valid (s0_flag_b),
        .flag1_tag   (s0_flag_b_tag),
        .flag2_valid (s3_drop),
        .flag2_tag   (s3_tag),
        .trunc_tag   (trunc_tag),
        .trunc_valid (trunc_valid),
        .scan_held   (trunc_held),
        .holding     (trunc_holding)
    );

    reg lost_q;

    always @(posedge clk) begin
        if (!rst_n)
            lost_q <= 1'b0;
        else
            lost_q <= s3_drop;
    end

    assign lost_hit = lost_q;

    // ======================================================================
    // Tag completion
    // ======================================================================
    // The scan tag is the oldest tag that may still be held. It passes a
    // tag once close_tag has reached it and nothing of it is left, and it
    // jumps to close_tag + 1 when the clusterer holds nothing at all. Flags
    // are judged against that jump in the same cycle, as the lane shows
    // close_tag as its done tag while the clusterer is idle.
    wire       scan_ahead   = !closed_by(scan_tag - 8'd1, close_tag);
    wire       scan_hold    = entries_held | trunc_held | out_active | (s2_hit & (s2_tag == scan_tag)) | (s3_drop & (s3_tag == scan_tag));

    assign nothing_held = !any_used & !trunc_holding & !out_active;
    assign scan_due     = closed_by(scan_tag, close_tag);
    assign scan_advance = !nothing_held & !scan_ahead & scan_due & !scan_hold;

    reg [7:0] done_q;

    // A write that moves close_tag back pulls the scan back with it, one
    // cycle later, so done_tag stays a register output
    always @(posedge clk) begin
        if (!rst_n | nothing_held | scan_ahead) begin
            scan_tag <= close_tag + 8'd1;
            done_q   <= close_tag;
        end else if (scan_advance) begin
            scan_tag <= scan_tag + 8'd1;
            done_q   <= scan_tag;
        end
    end

    assign done_tag = done_q;

    // ======================================================================
    // Busy
    // ======================================================================
    reg busy_q;

    always @(posedge clk) begin
        if (!rst_n)
            busy_q <= 1'b0;
        else
            busy_q <= !nothing_held | trunc_valid | s0_hit | s0_end | s0_flag_a | s0_flag_b |
                      s2_hit | s3_hit | s3_drop | s4_hit | s5_hit | s6_hit | s7_hit | s8_hit | cluster_valid |
                      (scan_tag != close_tag + 8'd1);
    end

    assign busy = busy_q;

endmodule
