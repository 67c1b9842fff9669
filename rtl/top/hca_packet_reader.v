// ==========================================================================
// hca_packet_reader.v  committed packets from the buffer to the output FIFO
// ==========================================================================

module hca_packet_reader (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [10:0]  commit_pointer,
    output wire [10:0]  freed_pointer,
    output wire         read_valid,
    output wire [9:0]   read_addr,
    input  wire         read_accept,
    input  wire [127:0] read_data,
    input  wire         read_data_valid,
    output wire         push,
    output wire [127:0] push_data,
    output wire         push_end,
    input  wire [3:0]   fifo_count,
    input  wire         fifo_hold,
    input  wire         release_word,
    input  wire         release_end,
    input  wire         rewind,
    output wire         busy
);

    reg [10:0] read_ptr;
    reg [10:0] release_ptr;
    reg [10:0] freed_ptr;
    reg        request;
    reg        request_first;
    reg        request_last;
    reg        return_first;
    reg        return_last;
    reg        in_packet;
    reg [10:0] packet_end;

    // ------------------------------------------------------------------
    // Read request
    // ------------------------------------------------------------------

    // One read is in flight at a time, which is twice the rate that txclk
    // drains, and leaves the packet length known before the next read.
    wire [10:0] read_next = read_ptr + 11'd1;
    wire        can_issue = ~request & ~read_data_valid & ~fifo_hold & ~fifo_count[3] & (read_ptr != commit_pointer);

    assign read_valid = request & ~fifo_hold;
    assign read_addr  = read_ptr[9:0];

    // ------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------

    // The first word of a packet holds its header, whose payload count
    // gives the packet's length in buffer words.
    wire [11:0] payload_words = read_data[47:36];
    wire [10:0] header_end    = read_ptr + payload_words[11:1] + {10'd0, payload_words[0]};
    wire        return_end    = return_first ? (payload_words == 12'd0) : return_last;

    wire        accepted      = read_valid & read_accept;
    wire        pushed        = read_data_valid & ~fifo_hold;

    assign push      = pushed;
    assign push_data = read_data;
    assign push_end  = return_end;

    // ------------------------------------------------------------------
    // Reader state
    // ------------------------------------------------------------------

    // A word returned while the FIFO is held is dropped. The hold ends
    // with a rewind to the first packet not completely sent, so the word
    // is read again.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr  <= 11'd0;
            request   <= 1'b0;
            in_packet <= 1'b0;
        end else if (rewind) begin
            read_ptr  <= freed_ptr;
            request   <= 1'b0;
            in_packet <= 1'b0;
        end else begin
            if (can_issue)
                request <= 1'b1;
            else if (accepted | fifo_hold)
                request <= 1'b0;

            if (accepted)
                read_ptr <= read_next;

            if (pushed)
                in_packet <= ~return_end;
        end
    end

    always @(posedge clk) begin
        if (can_issue) begin
            request_first <= ~in_packet;
            request_last  <= in_packet & (read_next == packet_end);
        end
        if (accepted) begin
            return_first <= request_first;
            return_last  <= request_last;
        end
        if (read_data_valid & return_first)
            packet_end <= header_end;
    end

    // ------------------------------------------------------------------
    // Sent packets
    // ------------------------------------------------------------------

    // The FIFO releases its entries in order as their words are sent, and
    // the buffer is freed up to the end of each packet whose last word
    // has gone.
    always @(posedge clk) begin
        if (!rst_n) begin
            release_ptr <= 11'd0;
            freed_ptr   <= 11'd0;
        end else if (rewind) begin
            release_ptr <= freed_ptr;
        end else if (release_word) begin
            release_ptr <= release_ptr + 11'd1;
            if (release_end)
                freed_ptr <= release_ptr + 11'd1;
        end
    end

    assign freed_pointer = freed_ptr;
    assign busy          = (freed_ptr != commit_pointer) | request | read_data_valid;

endmodule
