// ==========================================================================
// hca_trunc_flags.v  per-tag lane truncation flags
// ==========================================================================

module hca_trunc_flags (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [7:0]  trunc_valid,
    input  wire [63:0] trunc_tag,
    input  wire [7:0]  cursor,
    input  wire        finish,
    output wire        flag_at_cursor,
    output wire        pending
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

    // A report for a tag that the cursor has passed is dropped, so it
    // cannot mark the event that reuses the tag 256 bunches later.
    wire [127:0] report_high;
    wire [127:0] report_low;

    genvar port;
    genvar value;
    generate
        for (port = 0; port < 8; port = port + 1) begin : g_port
            wire [7:0] offset = report_tag[8*port +: 8] - cursor;
            wire       live   = report_valid[port] & ~offset[7];
            for (value = 0; value < 16; value = value + 1) begin : g_value
                assign report_high[16*port + value] = live & (report_tag[8*port+4 +: 4] == value);
                assign report_low[16*port + value]  = report_tag[8*port +: 4] == value;
            end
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
            assign flag_set[tag]   = |hits;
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

endmodule
