// ==========================================================================
// hca_out_fifo.v  8 x 128 output FIFO from cclk to txclk
// ==========================================================================

// The FIFO is reset as a unit. A reset of either side holds both sides,
// each side's reset request is synchronized into the other, and a request
// is withdrawn only after the other side reports its pointers cleared and
// the request has stood for 16 of its own cycles, which is longer than any
// stale acknowledgement can last.
module hca_out_fifo (
    input  wire         clk,
    input  wire         clk_aon,
    input  wire         rst_n,
    input  wire         push,
    input  wire [127:0] push_data,
    input  wire         push_end,
    output wire [3:0]   write_count,
    output wire         write_hold,
    output wire         release_word,
    output wire         release_end,
    output wire         rewind,
    output wire         write_busy,
    input  wire         txclk,
    input  wire         tx_rst_n,
    output wire         head_valid,
    output wire [127:0] head_data,
    input  wire         pop,
    input  wire         sent,
    output wire         remote_reset
);

    function [3:0] to_gray;
        input [3:0] binary;
        begin
            to_gray = binary ^ (binary >> 1);
        end
    endfunction

    function [3:0] from_gray;
        input [3:0] gray;
        begin
            from_gray[3] = gray[3];
            from_gray[2] = gray[3] ^ gray[2];
            from_gray[1] = gray[3] ^ gray[2] ^ gray[1];
            from_gray[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    // Registers seen by the other side
    reg       write_req;
    reg       write_clear;
    reg [3:0] write_gray;
    reg       read_req;
    reg       read_clear;
    reg [3:0] read_gray;

    // ==================================================================
    // Write side, cclk
    // ==================================================================

    wire write_reset = ~rst_n;
    wire read_req_seen;
    wire read_clear_seen;

    // ------------------------------------------------------------------
    // Reset handshake, always-on part
    // ------------------------------------------------------------------

    reg [3:0] write_age;

    wire write_done = ~write_reset & (&write_age) & read_clear_seen;

    always @(posedge clk_aon) begin
        if (write_reset)
            write_req <= 1'b1;
        else if (write_done)
            write_req <= 1'b0;
    end

    always @(posedge clk_aon) begin
        if (write_reset | ~write_req)
            write_age <= 4'd0;
        else if (~&write_age)
            write_age <= write_age + 4'd1;
    end

    hca_sync #(
        .WIDTH (1)
    ) u_read_req_sync (
        .clk      (clk_aon),
        .clear    (1'b0),
        .async_in (read_req),
        .sync_out (read_req_seen)
    );

    hca_sync #(
        .WIDTH (1)
    ) u_read_clear_sync (
        .clk      (clk_aon),
        .clear    (1'b0),
        .async_in (read_clear),
        .sync_out (read_clear_seen)
    );

    wire write_hold_raw = write_req | read_req_seen;

    // ------------------------------------------------------------------
    // Reset handshake, regional part
    // ------------------------------------------------------------------

    // The hold steps through the regional clock, so the pointers are known
    // to be cleared only after that clock has run. After a txclk reset the
    // clear also waits until every entry that was sent has been released,
    // so the rewind starts exactly after the last packet sent whole.
    reg hold_step1;
    reg hold_step2;

    wire releasing;
    wire clear_step = hold_step2 & ~write_clear & write_hold_raw & (write_req | ~releasing);

    always @(posedge clk) begin
        hold_step1 <= write_hold_raw;
        hold_step2 <= hold_step1 & write_hold_raw;
    end

    always @(posedge clk) begin
        if (write_reset)
            write_clear <= 1'b0;
        else
            write_clear <= write_hold_raw & (write_clear | clear_step);
    end

    // ------------------------------------------------------------------
    // Storage and write pointer
    // ------------------------------------------------------------------

    reg [127:0] storage [0:7];
    reg [7:0]   end_flags;
    reg [3:0]   write_ptr;
    reg [3:0]   release_ptr;

    // The pointers are cleared in the clear step alone. A core reset raises
    // write_req at least three cclk cycles before that step, which is more
    // than a txclk cycle, so the read side holds before write_gray jumps.
    always @(posedge clk) begin
        if (clear_step) begin
            write_ptr  <= 4'd0;
            write_gray <= 4'd0;
        end else if (push) begin
            write_ptr  <= write_ptr + 4'd1;
            write_gray <= to_gray(write_ptr + 4'd1);
        end
    end

    always @(posedge clk) begin
        if (push) begin
            storage[write_ptr[2:0]]   <= push_data;
            end_flags[write_ptr[2:0]] <= push_end;
        end
    end

    // ------------------------------------------------------------------
    // Sent entries
    // ------------------------------------------------------------------

    // The read side counts an entry as sent when the second word it holds
    // has been accepted on out_*. Its Gray-coded pointer is released here
    // one entry a cycle, which keeps up because txclk needs two cycles an
    // entry. Nothing is released after a core reset.
    wire [3:0] read_gray_seen;

    hca_sync #(
        .WIDTH (4)
    ) u_read_ptr_sync (
        .clk      (clk),
        .clear    (write_reset | write_clear),
        .async_in (read_gray),
        .sync_out (read_gray_seen)
    );

    wire [3:0] read_ptr_seen = from_gray(read_gray_seen);

    assign releasing = ~write_req & ~write_clear & (release_ptr != read_ptr_seen);

    always @(posedge clk) begin
        if (clear_step)
            release_ptr <= 4'd0;
        else if (releasing)
            release_ptr <= release_ptr + 4'd1;
    end

    wire [3:0] used = write_ptr - release_ptr;

    assign write_count  = used;
    assign write_hold   = write_hold_raw | hold_step1 | hold_step2 | write_clear;
    assign release_word = releasing;
    assign release_end  = end_flags[release_ptr[2:0]];
    assign rewind       = clear_step;
    assign write_busy   = write_hold | releasing | (used != 4'd0);

    // ==================================================================
    // Read side, txclk
    // ==================================================================

    wire read_reset = ~tx_rst_n;
    wire write_req_seen;
    wire write_clear_seen;

    // ------------------------------------------------------------------
    // Reset handshake
    // ------------------------------------------------------------------

    reg [3:0] read_age;
    reg       read_step;

    wire read_done = ~read_reset & (&read_age) & write_clear_seen;

    always @(posedge txclk) begin
        if (read_reset)
            read_req <= 1'b1;
        else if (read_done)
            read_req <= 1'b0;
    end

    always @(posedge txclk) begin
        if (read_reset | ~read_req)
            read_age <= 4'd0;
        else if (~&read_age)
            read_age <= read_age + 4'd1;
    end

    hca_sync #(
        .WIDTH (1)
    ) u_write_req_sync (
        .clk      (txclk),
        .clear    (1'b0),
        .async_in (write_req),
        .sync_out (write_req_seen)
    );

    hca_sync #(
        .WIDTH (1)
    ) u_write_clear_sync (
        .clk      (txclk),
        .clear    (1'b0),
        .async_in (write_clear),
        .sync_out (write_clear_seen)
    );

    wire read_hold = read_reset | read_req | write_req_seen;

    always @(posedge txclk) begin
        read_step  <= read_hold;
        read_clear <= read_step & read_hold & write_clear_seen;
    end

    // ------------------------------------------------------------------
    // Read pointers
    // ------------------------------------------------------------------

    // fetch_ptr moves when an entry's second word is taken into the output
    // register, sent_ptr when that word is accepted. sent_ptr holds through
    // a txclk reset until the write side has released every sent entry.
    reg [3:0] fetch_ptr;
    reg [3:0] sent_ptr;

    always @(posedge txclk) begin
        if (read_hold) begin
            if (write_clear_seen) begin
                sent_ptr  <= 4'd0;
                read_gray <= 4'd0;
            end
        end else if (sent) begin
            sent_ptr  <= sent_ptr + 4'd1;
            read_gray <= to_gray(sent_ptr + 4'd1);
        end
    end

    always @(posedge txclk) begin
        if (read_hold)
            fetch_ptr <= 4'd0;
        else if (pop)
            fetch_ptr <= fetch_ptr + 4'd1;
    end

    wire [3:0] write_gray_seen;

    hca_sync #(
        .WIDTH (4)
    ) u_write_ptr_sync (
        .clk      (txclk),
        .clear    (read_hold),
        .async_in (write_gray),
        .sync_out (write_gray_seen)
    );

    wire [3:0] write_ptr_seen = from_gray(write_gray_seen);

    assign head_valid   = ~read_hold & (fetch_ptr != write_ptr_seen);
    assign head_data    = storage[fetch_ptr[2:0]];
    assign remote_reset = write_req_seen;

endmodule
