// ==========================================================================
// hca_bunch_counter.v  bunch counter and close_tag broadcast
// ==========================================================================

module hca_bunch_counter #(
    parameter COPIES = 10
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire [6:0]          close_latency,
    input  wire                bunch_write,
    input  wire [7:0]          bunch_wdata,
    output wire [7:0]          bunch,
    output wire [8*COPIES-1:0] close_tag
);

    localparam [4:0] PERIOD_LAST = 5'd27;

    // Reset value of close_tag: bunch 0 less the reset CLOSE_LATENCY of 8.
    localparam [7:0] CLOSE_TAG_RESET = 8'hf8;

    // ----------------------------------------------------------------------
    // Bunch period
    // ----------------------------------------------------------------------

    reg [4:0] period_count;
    reg [7:0] bunch_count;

    wire period_end = (period_count == PERIOD_LAST);

    always @(posedge clk) begin
        if (!rst_n) begin
            period_count <= 5'd0;
            bunch_count  <= 8'd0;
        end else if (bunch_write) begin
            period_count <= 5'd0;
            bunch_count  <= bunch_wdata;
        end else if (period_end) begin
            period_count <= 5'd0;
            bunch_count  <= bunch_count + 8'd1;
        end else begin
            period_count <= period_count + 5'd1;
        end
    end

    assign bunch = bunch_count;

    // ----------------------------------------------------------------------
    // close_tag broadcast
    // ----------------------------------------------------------------------

    // The second stage is one register per consumer, loaded at the same edge,
    // so every consumer sees a new close_tag in the same cycle. Each copy is
    // placed near its consumer and gets a full cycle for the trip along the
    // spine.
    reg [7:0] close_tag_source;

    always @(posedge clk) begin
        if (!rst_n)
            close_tag_source <= CLOSE_TAG_RESET;
        else
            close_tag_source <= bunch_count - {1'b0, close_latency};
    end

    // Each copy loads only when it differs from the source. The compare with
    // its own value keeps the copies apart, because synthesis merges
    // registers with identical inputs.
    genvar copy;
    generate
        for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
            reg [7:0] close_tag_copy;

            always @(posedge clk) begin
                if (!rst_n)
                    close_tag_copy <= CLOSE_TAG_RESET;
                else if (close_tag_copy != close_tag_source)
                    close_tag_copy <= close_tag_source;
            end

            assign close_tag[8*copy +: 8] = close_tag_copy;
        end
    endgenerate

endmodule
