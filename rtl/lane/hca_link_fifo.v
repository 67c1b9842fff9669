// ==========================================================================
// hca_link_fifo.v  link FIFO, 16 words, reset as a unit
// ==========================================================================

module hca_link_fifo (
    input  wire        lclk,
    input  wire        lclk_rst_n,
    input  wire [31:0] link_data,
    input  wire        link_valid,
    input  wire        lane_enable,

    input  wire        clk,
    input  wire        clk_aon,
    input  wire        rst_n,
    output reg  [32:0] word,
    output reg         word_valid,
    output wire        waiting,
    output wire        take,
    output wire        region_req
);

    // ----------------------------------------------------------------------
    // Write side (lclk)
    // ----------------------------------------------------------------------
    reg         in_valid;
    reg  [31:0] in_data;
    reg         held_valid;
    reg  [31:0] held_data;
    reg  [1:0]  reset_tail;
    reg         wr_request;
    reg         wr_arm;
    reg         wr_ack;
    reg  [4:0]  wr_bin;
    reg  [4:0]  wr_gray;
    reg         drop_mark;
    reg         reset_mark;
    reg  [32:0] storage [0:15];

    reg         rd_request;
    reg         rd_arm;
    reg         rd_ack;
    reg  [4:0]  rd_bin;
    reg  [4:0]  rd_gray;

    wire        rd_request_seen;
    wire        rd_ack_seen;
    wire        enable_seen;
    wire [4:0]  rd_gray_seen;

    wire        wr_reset = !lclk_rst_n;
    wire        wr_hold  = wr_reset | (|reset_tail) | wr_request | wr_arm | rd_request_seen;
    wire        wr_clear = rd_request_seen | (wr_request & rd_ack_seen);
    wire        full     = wr_gray == {~rd_gray_seen[4:3], rd_gray_seen[2:0]};
    wire        wr_take  = held_valid & !full & !wr_hold & enable_seen;
    wire        wr_drop  = held_valid & !wr_take;
    wire [4:0]  wr_next  = wr_bin + 5'd1;

    // Synchronizers into lclk
    hca_sync u_rd_request_sync (
        .clk      (lclk),
        .clear    (1'b0),
        .async_in (rd_request),
        .sync_out (rd_request_seen)
    );

    hca_sync u_rd_ack_sync (
        .clk      (lclk),
        .clear    (1'b0),
        .async_in (rd_ack),
        .sync_out (rd_ack_seen)
    );

    hca_sync u_enable_sync (
        .clk      (lclk),
        .clear    (1'b0),
        .async_in (lane_enable),
        .sync_out (enable_seen)
    );

    hca_sync #(
        .WIDTH (5)
    ) u_rd_gray_sync (
        .clk      (lclk),
        .clear    (wr_hold),
        .async_in (rd_gray),
        .sync_out (rd_gray_seen)
    );

    // Input registers
    // A word waits one more cycle before it is written, so that the
    // synchronized reset tells whether the link reset was low when the word
    // was offered. The tail holds the side for the two words after the rise.
    always @(posedge lclk) begin
        in_valid   <= link_valid;
        held_valid <= in_valid;
        reset_tail <= {reset_tail[0], wr_reset};
    end

    always @(posedge lclk) begin
        if (link_valid)
            in_data <= link_data;
        if (in_valid)
            held_data <= in_data;
    end

    // Request machine
    // The FIFO is reset as a unit. A side that is reset requests the other
    // side to clear and keeps its own pointer frozen until the answer, so a
    // pointer never jumps under a live synchronizer. A request that meets a
    // stale acknowledgement first waits in the arm state for it to fall.
    always @(posedge lclk) begin
        if (wr_reset) begin
            wr_request <= !(rd_ack_seen & !wr_request);
            wr_arm     <= rd_ack_seen & !wr_request;
        end else if (wr_arm) begin
            wr_request <= !rd_ack_seen;
            wr_arm     <= rd_ack_seen;
        end else if (wr_request & rd_ack_seen) begin
            wr_request <= 1'b0;
        end
    end

    always @(posedge lclk) begin
        wr_ack <= rd_request_seen & !wr_reset;
    end

    // Write pointer
    always @(posedge lclk) begin
        if (wr_clear) begin
            wr_bin  <= 5'd0;
            wr_gray <= 5'd0;
        end else if (wr_take) begin
            wr_bin  <= wr_next;
            wr_gray <= wr_next ^ {1'b0, wr_next[4:1]};
        end
    end

    // Loss marks
    // A reset of the read side also restarts the decoder, so it withdraws
    // the marks pending when it arrives. A drop in the link's own reset sets
    // no mark, since the reset marks the next word by itself.
    reg rd_request_held;

    always @(posedge lclk) begin
        rd_request_held <= rd_request_seen;
    end

    always @(posedge lclk) begin
        if (wr_drop & !wr_reset)
            drop_mark <= 1'b1;
        else if (wr_take | wr_reset | (rd_request_seen & !rd_request_held))
            drop_mark <= 1'b0;
    end

    always @(posedge lclk) begin
        if (rd_request_seen)
            reset_mark <= 1'b0;
        else if (wr_reset)
            reset_mark <= 1'b1;
        else if (wr_take)
            reset_mark <= 1'b0;
    end

    // Storage
    always @(posedge lclk) begin
        if (wr_take)
            storage[wr_bin[3:0]] <= {drop_mark | reset_mark, held_data};
    end

    // ----------------------------------------------------------------------
    // Read side (clk, synchronizers on clk_aon)
    // ----------------------------------------------------------------------
    wire        wr_request_seen;
    wire        wr_ack_seen;
    wire [4:0]  wr_gray_seen;

    wire        rd_reset = !rst_n;
    wire        rd_hold  = rd_reset | rd_request | rd_arm | wr_request_seen;
    wire        rd_clear = wr_request_seen | (rd_request & wr_ack_seen);
    wire [4:0]  rd_next  = rd_bin + 5'd1;

    // Synchronizers into clk_aon
    hca_sync u_wr_request_sync (
        .clk      (clk_aon),
        .clear    (1'b0),
        .async_in (wr_request),
        .sync_out (wr_request_seen)
    );

    hca_sync u_wr_ack_sync (
        .clk      (clk_aon),
        .clear    (1'b0),
        .async_in (wr_ack),
        .sync_out (wr_ack_seen)
    );

    hca_sync #(
        .WIDTH (5)
    ) u_wr_gray_sync (
        .clk      (clk_aon),
        .clear    (rd_hold),
        .async_in (wr_gray),
        .sync_out (wr_gray_seen)
    );

    // Request machine
    always @(posedge clk) begin
        if (rd_reset) begin
            rd_request <= !(wr_ack_seen & !rd_request);
            rd_arm       <= wr_ack_seen & !rd_request;
        end else if (rd_arm) begin
            rd_request <= !wr_ack_seen;
            rd_arm       <= wr_ack_seen;
        end else if (rd_request & wr_ack_seen) begin
            rd_request <= 1'b0;
        end
    end

    // The acknowledgement is raised on a regional edge, so it also proves
    // that the read pointer was cleared on a running clock.
    always @(posedge clk) begin
        rd_ack <= wr_request_seen & !rd_reset;
    end

    // Read pointer
    // The pointer is cleared only once the write side holds, so rd_gray
    // never jumps under a live synchronizer. Until then it keeps its value
    // while wr_gray_seen is cleared, and waiting is masked so that the
    // hold counts no waiting cycle.
    assign waiting = (wr_gray_seen != rd_gray) & !rd_hold;
    assign take    = waiting;

    always @(posedge clk) begin
        if (rd_clear) begin
            rd_bin    <= 5'd0;
            rd_gray <= 5'd0;
        end else if (take) begin
            rd_bin    <= rd_next;
            rd_gray <= rd_next ^ {1'b0, rd_next[4:1]};
        end
    end

    // Output word
    always @(posedge clk) begin
        word_valid <= take;
        if (take)
            word <= storage[rd_bin[3:0]];
    end

    // Wake
    assign region_req = waiting | (wr_request_seen ^ rd_ack) | rd_request | rd_arm;

    // The region control registers region_req two cycles after the first
    // synchronizer stage has captured a new write pointer, so region_req
    // must be high by then. The first stage holds wr_gray as it was at the
    // previous edge unless the synchronizer was cleared.
    wake_latency : assert property (@(posedge clk_aon) disable iff (rd_reset)
        !($past(wr_gray, 2) != $past(wr_gray_seen) && $past(!rd_hold, 2) && $past(!rd_hold)
          && $past(!region_req) && !region_req));

endmodule
