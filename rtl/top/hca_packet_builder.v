// ==========================================================================
// hca_packet_builder.v  event and reply packets into the packet buffer
// ==========================================================================

module hca_packet_builder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   close_tag,
    input  wire [63:0]  head_data,
    input  wire [2:0]   head_lane,
    input  wire         head_valid,
    output wire         head_pop,
    input  wire [7:0]   root_done,
    output wire [7:0]   cursor,
    output wire         finish,
    input  wire         flag_at_cursor,
    input  wire         flags_pending,
    input  wire         report_arriving,
    input  wire         reply_valid,
    output wire         reply_ready,
    input  wire [3:0]   reply_status,
    input  wire [7:0]   reply_id,
    input  wire [3:0]   reply_unit,
    input  wire [7:0]   reply_addr,
    input  wire [31:0]  reply_data,
    input  wire [10:0]  freed_pointer,
    output wire [10:0]  commit_pointer,
    output wire [15:0]  lost_events,
    output wire         write_valid,
    output wire [9:0]   write_addr,
    output wire [127:0] write_data,
    output wire         busy
);

    localparam [2:0] ST_IDLE    = 3'd0;
    localparam [2:0] ST_OPEN    = 3'd1;
    localparam [2:0] ST_LOST    = 3'd2;
    localparam [2:0] ST_TRAILER = 3'd3;
    localparam [2:0] ST_HEADER  = 3'd4;
    localparam [2:0] ST_REPLY   = 3'd5;
    localparam [2:0] ST_ZERO    = 3'd6;

    reg [2:0]   state;
    reg [7:0]   cursor_q;
    reg [10:0]  commit_q;
    reg [10:0]  alloc_end;
    reg [11:0]  count;
    reg         buffer_trunc;
    reg [63:0]  first_record;
    reg [63:0]  pair_low;
    reg [15:0]  lost;
    reg [7:0]   reply_id_q;
    reg         write_valid_q;
    reg [9:0]   write_addr_q;
    reg [127:0] write_data_q;

    // ------------------------------------------------------------------
    // Tag position
    // ------------------------------------------------------------------

    // The cursor is the oldest tag not yet finished. A tag is finished once
    // the root's done tag has reached it and no record of it waits here.
    wire [7:0] head_offset  = head_data[7:0] - cursor_q;
    wire       head_current = head_valid & (head_data[7:0] == cursor_q);
    wire       head_stale   = head_valid & head_offset[7];
    wire [7:0] done_lag     = root_done - cursor_q;
    wire       done_reached = ~done_lag[7];
    wire       done_behind  = done_lag[7] & ~&done_lag;
    wire       tag_done     = done_reached & ~head_current & ~head_stale;

    // A write of BUNCH or CLOSE_LATENCY can move the done tag back. With
    // no event open and no flag pending, the cursor then follows it back
    // to the tag after it. The follow is decided one cycle ahead, so only
    // flops reach the cursor select. Every registered target is used only
    // while the done tag still holds the value it was formed from, which
    // also covers a buffer clock that was stopped in between.
    reg  [7:0] done_seen;
    reg        follow_ready;

    wire       done_steady   = root_done == done_seen;
    wire       cursor_follow = follow_ready & done_steady;

    // ------------------------------------------------------------------
    // Buffer room
    // ------------------------------------------------------------------

    // alloc_end runs ahead of the commit pointer by the words an open
    // event has reserved, so the room left is measured from it. Words are
    // free again only once the txclk side has sent their packet. The room
    // is judged from last cycle's count plus last cycle's reservation,
    // which keeps the subtraction off the decision path and can only
    // underrate the room by the words freed in the last cycle.
    wire [10:0] used = alloc_end - freed_pointer;

    reg [1:0] alloc_step_q;
    reg       used_le_1020;
    reg       used_le_1021;
    reg       used_le_1022;
    reg       used_le_1023;

    wire room_one = (alloc_step_q == 2'd0) ? used_le_1023 :
                    (alloc_step_q == 2'd1) ? used_le_1022 : used_le_1021;
    wire room_two = (alloc_step_q == 2'd0) ? used_le_1022 :
                    (alloc_step_q == 2'd1) ? used_le_1021 : used_le_1020;

    // ------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------

    wire idle_state    = state == ST_IDLE;
    wire open_state    = state == ST_OPEN;
    wire lost_state    = state == ST_LOST;
    wire trailer_state = state == ST_TRAILER;
    wire header_state  = state == ST_HEADER;
    wire reply_state   = state == ST_REPLY;
    wire zero_state    = state == ST_ZERO;

    // While the cursor is about to follow the done tag back, no record is
    // taken in the idle state, because a record behind the cursor may
    // belong to a tag that is live again. The hold is registered to keep
    // it off the pop path, so it starts one cycle after the done tag has
    // moved back. A record of such a tag needs a new hit and a bunch step
    // first, so it arrives later.
    reg  follow_hold;

    wire take_reply    = idle_state & reply_valid & room_two;
    wire idle_free     = idle_state & ~take_reply;
    wire idle_take     = idle_free & ~follow_hold;
    wire taking        = idle_take | open_state | lost_state;

    wire start_event   = idle_take & head_current;
    wire start_ok      = start_event & room_two;
    wire idle_finish   = idle_free & tag_done;
    wire idle_step     = idle_finish & flags_pending;
    wire idle_jump     = idle_finish & ~flags_pending;
    wire zero_event    = idle_step & flag_at_cursor;
    wire zero_written  = zero_state & room_one;

    wire admit         = open_state & head_current & ~buffer_trunc;
    wire admit_odd     = admit & count[0];
    wire admit_pair    = admit & ~count[0] & room_one;
    wire admit_refused = admit & ~count[0] & ~room_one;
    wire open_finish   = open_state & tag_done;
    wire lost_finish   = lost_state & tag_done;

    wire event_lost     = (start_event & ~room_two) | (zero_state & ~room_one);
    wire header_written = header_state | zero_written;

    wire stale_drop     = taking & head_stale;

    assign head_pop = taking & (head_current | head_stale);
    assign finish   = (idle_step & ~flag_at_cursor) | zero_state | lost_finish | header_state;

    // ------------------------------------------------------------------
    // Cursor jump and follow
    // ------------------------------------------------------------------

    // With no flag pending, every tag up to the next record or past the
    // root's done tag is skipped at once, so the cursor never falls a
    // window behind. The target is the head record's tag or the tag after
    // the done tag, whichever comes first. It is registered and used in
    // the next cycle, and only when the cursor has not moved since and the
    // done tag had reached the cursor. It never passes a record that
    // arrives in between, because such a record is newer than that done
    // tag.
    wire       head_first = head_valid & (head_offset <= done_lag);
    wire [7:0] done_next  = root_done + 8'd1;

    reg  [7:0] jump_target;
    reg        jump_ready;
    reg  [7:0] done_next_q;

    always @(posedge clk) begin
        jump_target <= head_first ? head_data[7:0] : done_next;
        done_seen   <= root_done;
        done_next_q <= done_next;
    end

    wire cursor_jump = idle_jump & jump_ready & done_steady;
    wire cursor_move = finish | cursor_jump | cursor_follow;

    // A report on its way into the flag register would be compared with
    // the old cursor, so none may arrive while the cursor moves back.
    wire follow_next = idle_free & ~flags_pending & ~report_arriving & ~start_event & done_behind & ~cursor_follow;

    // The next cursor is formed both ways ahead of tag_done, which comes
    // late and only selects.
    wire [7:0] cursor_plus  = cursor_q + 8'd1;
    wire       step_fixed   = zero_state | header_state;
    wire       step_if_done = step_fixed | lost_state | (idle_free & flags_pending & ~flag_at_cursor);
    wire       jump_if_done = idle_free & ~flags_pending & jump_ready & done_steady;
    wire [7:0] cursor_done  = step_if_done ? cursor_plus : (jump_if_done ? jump_target : cursor_q);
    wire [7:0] cursor_back  = cursor_follow ? done_next_q : cursor_q;
    wire [7:0] cursor_held  = step_fixed ? cursor_plus : cursor_back;
    wire [7:0] cursor_next  = tag_done ? cursor_done : cursor_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            jump_ready   <= 1'b0;
            follow_ready <= 1'b0;
            follow_hold  <= 1'b0;
        end else begin
            jump_ready   <= done_reached & ~cursor_move;
            follow_ready <= follow_next;
            follow_hold  <= idle_state & ~flags_pending & done_behind;
        end
    end

    // ------------------------------------------------------------------
    // Packet words
    // ------------------------------------------------------------------

    wire [63:0] record        = {head_data[63:8], 5'd0, head_lane};
    wire [63:0] event_header  = {4'hE, flag_at_cursor, buffer_trunc, 2'b00, cursor_q, count, lost, 20'd0};
    wire [63:0] zero_header   = {4'hE, 1'b1, 1'b0, 2'b00, cursor_q, 12'd0, lost, 20'd0};
    wire [63:0] event_trailer = {8'h00, cursor_q, 48'd0};
    wire [63:0] reply_header  = {4'hC, reply_status, reply_id, 12'd1, reply_unit, 24'd0, reply_addr};
    wire [63:0] reply_payload = {32'd0, reply_data};
    wire [63:0] reply_trailer = {8'h00, reply_id_q, 48'd0};

    wire [9:0]  pair_addr     = commit_q[9:0] + count[10:1];
    wire [9:0]  trailer_addr  = pair_addr + {9'd0, count[0]};

    // ------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------

    wire [10:0] alloc_plus_one = alloc_end + 11'd1;
    wire [10:0] alloc_plus_two = alloc_end + 11'd2;
    wire        alloc_two      = take_reply | start_ok;
    wire        alloc_one      = admit_pair | zero_written;
    wire [10:0] alloc_end_next = alloc_two ? alloc_plus_two : (alloc_one ? alloc_plus_one : alloc_end);

    always @(posedge clk) begin
        if (!rst_n) begin
            alloc_step_q <= 2'd0;
            used_le_1020 <= 1'b1;
            used_le_1021 <= 1'b1;
            used_le_1022 <= 1'b1;
            used_le_1023 <= 1'b1;
        end else begin
            alloc_step_q <= {alloc_two, alloc_one};
            used_le_1020 <= used <= 11'd1020;
            used_le_1021 <= used <= 11'd1021;
            used_le_1022 <= used <= 11'd1022;
            used_le_1023 <= used <= 11'd1023;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state        <= ST_IDLE;
            cursor_q     <= close_tag + 8'd1;
            commit_q     <= 11'd0;
            alloc_end    <= 11'd0;
            count        <= 12'd0;
            buffer_trunc <= 1'b0;
        end else begin
            alloc_end <= alloc_end_next;

            if (header_written | reply_state)
                commit_q <= alloc_end_next;

            cursor_q <= cursor_next;

            if (start_ok) begin
                count        <= 12'd1;
                buffer_trunc <= 1'b0;
            end else if (admit_odd | admit_pair) begin
                count <= count + 12'd1;
            end else if (admit_refused) begin
                buffer_trunc <= 1'b1;
            end

            case (state)
                ST_IDLE: begin
                    if (take_reply)
                        state <= ST_REPLY;
                    else if (start_ok)
                        state <= ST_OPEN;
                    else if (start_event)
                        state <= ST_LOST;
                    else if (zero_event)
                        state <= ST_ZERO;
                end
                ST_OPEN: begin
                    if (open_finish)
                        state <= ST_TRAILER;
                end
                ST_LOST: begin
                    if (lost_finish)
                        state <= ST_IDLE;
                end
                ST_TRAILER: begin
                    state <= ST_HEADER;
                end
                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (start_ok)
            first_record <= record;
        if (admit_odd)
            pair_low <= record;
        if (take_reply)
            reply_id_q <= reply_id;
    end

    // ------------------------------------------------------------------
    // Lost events
    // ------------------------------------------------------------------

    // The count restarts with every event header written, and losses seen
    // in that same cycle go into the new count. A loss is added one cycle
    // after it is found to keep the adder off the decision path. A record
    // of a finished tag counts as one lost event.
    reg event_lost_q;
    reg stale_drop_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_lost_q <= 1'b0;
            stale_drop_q <= 1'b0;
        end else begin
            event_lost_q <= event_lost;
            stale_drop_q <= stale_drop;
        end
    end

    // Both outcomes are formed ahead of the header decision, which only
    // selects between them.
    wire [1:0]  lost_new  = {1'b0, event_lost_q} + {1'b0, stale_drop_q};
    wire [16:0] lost_sum  = {1'b0, lost} + {15'd0, lost_new};
    wire [15:0] lost_kept = lost_sum[16] ? 16'hffff : lost_sum[15:0];

    always @(posedge clk) begin
        if (!rst_n)
            lost <= 16'd0;
        else if (header_written)
            lost <= {14'd0, lost_new};
        else
            lost <= lost_kept;
    end

    // ------------------------------------------------------------------
    // Buffer write
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n)
            write_valid_q <= 1'b0;
        else
            write_valid_q <= take_reply | reply_state | zero_written | admit_pair | trailer_state | header_state;
    end

    always @(posedge clk) begin
        if (take_reply) begin
            write_addr_q <= commit_q[9:0];
            write_data_q <= {reply_payload, reply_header};
        end else if (reply_state) begin
            write_addr_q <= commit_q[9:0] + 10'd1;
            write_data_q <= {64'd0, reply_trailer};
        end else if (zero_written) begin
            write_addr_q <= commit_q[9:0];
            write_data_q <= {event_trailer, zero_header};
        end else if (admit_pair) begin
            write_addr_q <= pair_addr;
            write_data_q <= {record, pair_low};
        end else if (trailer_state) begin
            write_addr_q <= trailer_addr;
            write_data_q <= count[0] ? {64'd0, event_trailer} : {event_trailer, pair_low};
        end else if (header_state) begin
            write_addr_q <= commit_q[9:0];
            write_data_q <= {first_record, event_header};
        end
    end

    assign cursor         = cursor_q;
    assign commit_pointer = commit_q;
    assign lost_events    = lost;
    assign reply_ready    = rst_n & idle_state & room_two;
    assign write_valid    = write_valid_q;
    assign write_addr     = write_addr_q;
    assign write_data     = write_data_q;
    assign busy           = ~idle_state | event_lost_q | stale_drop_q | (done_reached & done_lag[6]) | done_behind;

endmodule
