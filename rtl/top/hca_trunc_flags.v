// ==========================================================================
// hca_trunc_flags.v  per-tag lane truncation flags
// ==========================================================================

module hca_trunc_flags (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  trunc_valid,
    input  wire [63:0] trunc_tag,
    input  wire [7:0]  cursor,
    input  wire [7:0]  close_tag,
    input  wire        finish,
    output wire        flag_at_cursor,
    output wire        pending,
    output wire        clock_request
);

    // ------------------------------------------------------------------
    // Report registers
    // ------------------------------------------------------------------

    reg [7:0]  report_valid;
    reg [63:0] report_tag;

    always @(posedge clk) begin
        if (!rst_n)
            report_valid <= 8'd0;
        else
            report_valid <= trunc_valid;
    end

    always @(posedge clk) begin
        report_tag <= trunc_tag;
    end

    // ------------------------------------------------------------------
    // Report decode
    // ------------------------------------------------------------------

    wire [127:0] report_high;
    wire [127:0] report_low;

    genvar port;
    genvar value;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            for (value = 0; value < 16; value = value + 1) begin : g_value
                assign report_high[16*port + value] = report_valid[port] & (report_tag[8*port+4 +: 4] == value);
                assign report_low[16*port + value]  = report_tag[8*port +: 4] == value;
            end
        end
    endgenerate

    // ------------------------------------------------------------------
    // Live window
    // ------------------------------------------------------------------

    // A report for a tag that the cursor has passed is dropped, so it
    // cannot mark the event that reuses the tag 256 bunches later. Live
    // tags run from the cursor to close_tag + 127, which is more than 128
    // tags while the cursor lags close_tag. The windows of 128 tags from
    // the cursor and from close_tag are decoded once and applied per tag,
    // so no subtraction lies between report_tag and the flags (-56.8 ps at
    // SS with one subtraction a port). A tag from cursor + 128 on is live
    // when the tag 128 below it lies from the cursor to close_tag - 1.
    wire [127:0] cursor_above;
    wire [127:0] close_above;
    wire [255:0] from_cursor;
    wire [255:0] from_close;
    wire [255:0] live;
    wire [7:0]   close_lag    = close_tag - cursor;
    wire         cursor_lags  = ~close_lag[7];

    genvar low;
    generate
        for (low = 0; low < 128; low = low + 1) begin : g_above
            assign cursor_above[low] = low >= cursor[6:0];
            assign close_above[low]  = low >= close_tag[6:0];
        end
    endgenerate

    genvar slot;
    generate
        for (slot = 0; slot < 256; slot = slot + 1) begin : g_window
            if (slot < 128) begin : g_lower
                assign from_cursor[slot] = cursor[7] ? ~cursor_above[slot] : cursor_above[slot];
                assign from_close[slot]  = close_tag[7] ? ~close_above[slot] : close_above[slot];
            end else begin : g_upper
                assign from_cursor[slot] = cursor[7] ? cursor_above[slot - 128] : ~cursor_above[slot - 128];
                assign from_close[slot]  = close_tag[7] ? close_above[slot - 128] : ~close_above[slot - 128];
            end
        end
        for (slot = 0; slot < 256; slot = slot + 1) begin : g_live
            assign live[slot] = from_cursor[slot] |
                                (cursor_lags & from_cursor[slot ^ 128] & ~from_close[slot ^ 128]);
        end
    endgenerate

    // The finished tag is cleared one cycle late to keep the decode off
    // the builder's decision path. By then the cursor has passed the tag,
    // so a report for it is already dropped above, and the stale flag can
    // only hold pending high for one cycle.
    reg       clear_valid;
    reg [7:0] clear_tag;

    always @(posedge clk) begin
        if (!rst_n)
            clear_valid <= 1'b0;
        else
            clear_valid <= finish;
    end

    always @(posedge clk) begin
        clear_tag <= cursor;
    end

    wire [15:0] cursor_high;
    wire [15:0] cursor_low;

    generate
        for (value = 0; value < 16; value = value + 1) begin : g_cursor
            assign cursor_high[value] = clear_valid & (clear_tag[7:4] == value);
            assign cursor_low[value]  = clear_tag[3:0] == value;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Flags
    // ------------------------------------------------------------------

    reg [255:0] flags;
    wire [255:0] flag_set;
    wire [255:0] flag_clear;

    genvar tag;
    generate
        for (tag = 0; tag < 256; tag = tag + 1) begin : g_tag
            wire [7:0] hits;
            for (port = 0; port < 8; port = port + 1) begin : g_hit
                assign hits[port] = report_high[16*port + tag/16] & report_low[16*port + tag%16];
            end
            assign flag_set[tag]   = live[tag] & |hits;
            assign flag_clear[tag] = cursor_high[tag/16] & cursor_low[tag%16];
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            flags <= 256'd0;
        else
            flags <= (flags | flag_set) & ~flag_clear;
    end

    assign flag_at_cursor = flags[cursor];
    assign pending        = |flags | |report_valid;

    // ------------------------------------------------------------------
    // Clock request
    // ------------------------------------------------------------------

    // The OR of all 256 flags is registered before it crosses the spine
    // to the buffer's enable register (-113.5 ps at SS). A flag is set
    // only from a report held in report_valid one edge earlier, so the
    // register and the live reports cover every pending flag in the same
    // cycle, and the request ends one cycle after the last flag.
    reg pending_last;

    always @(posedge clk) begin
        if (!rst_n)
            pending_last <= 1'b0;
        else
            pending_last <= pending;
    end

    assign clock_request = pending_last | |report_valid;

    // ------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------

    // Flags change only on this clock's edges, so checking here covers
    // every cycle in which the buffer gate could close on a pending flag.
    reg checks_armed = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            checks_armed <= 1'b1;

    request_covers_flags : assert property (
        @(posedge clk) !checks_armed || !rst_n || !pending || clock_request
    );

endmodule
