// ==========================================================================
// hca_tx_output.v  txclk word output with CRC and abort completion
// ==========================================================================

module hca_tx_output (
    input  wire         txclk,
    input  wire         rst_n,
    input  wire         rst_early_n,
    input  wire         port_rst_n,
    input  wire         head_valid,
    input  wire [127:0] head_data,
    output wire         pop,
    output wire         sent,
    input  wire         remote_reset,
    output wire [63:0]  out_data,
    output wire         out_valid,
    input  wire         out_ready
);

    localparam [1:0] PH_HEADER  = 2'd0;
    localparam [1:0] PH_PAYLOAD = 2'd1;
    localparam [1:0] PH_TRAILER = 2'd2;
    localparam [1:0] PH_PAD     = 2'd3;

    reg [63:0] data_q;
    reg        valid_q;
    reg        last_half_q;
    reg        half;
    reg [1:0]  phase;
    reg [11:0] remain;
    reg        odd;
    reg [7:0]  tag;
    reg [31:0] crc;
    reg        abort;

    // ------------------------------------------------------------------
    // Next word
    // ------------------------------------------------------------------

    // The port reset gates out_valid and the ready seen here at once, before
    // the synchronized reset arrives, so no word is offered or counted as
    // sent while txclk_rst_n is low.
    wire        ready     = out_ready & port_rst_n;
    wire        load      = ~valid_q | ready;
    wire [63:0] word      = half ? head_data[127:64] : head_data[63:0];
    wire        from_fifo = load & ~abort & head_valid;
    wire        generated = load & abort;

    wire [11:0] header_count = word[47:36];
    wire [31:0] crc_base     = (phase == PH_HEADER) ? 32'hffffffff : crc;
    wire [31:0] crc_next;

    hca_crc32 u_crc (
        .crc_in  (crc_base),
        .data    (word),
        .crc_out (crc_next)
    );

    wire [63:0] fifo_word      = (phase == PH_TRAILER) ? {word[63:32], ~crc} : word;
    wire [63:0] abort_trailer  = {1'b1, 7'd0, tag, 48'd0};
    wire [63:0] generated_word = (phase == PH_TRAILER) ? abort_trailer : 64'd0;

    // ------------------------------------------------------------------
    // Packet phase
    // ------------------------------------------------------------------

    reg [1:0] phase_next;

    always @(*) begin
        case (phase)
            PH_HEADER:  phase_next = (header_count == 12'd0) ? PH_TRAILER : PH_PAYLOAD;
            PH_PAYLOAD: phase_next = (remain == 12'd1) ? PH_TRAILER : PH_PAYLOAD;
            PH_TRAILER: phase_next = odd ? PH_PAD : PH_HEADER;
            default:    phase_next = PH_HEADER;
        endcase
    end

    wire abort_start = remote_reset & (phase != PH_HEADER);
    wire abort_end   = generated & (phase_next == PH_HEADER);

    // valid_q is cleared one cycle ahead of the rest, so out_valid stays low
    // after txclk_rst_n rises until the logic behind it has left reset.
    always @(posedge txclk) begin
        if (!rst_n | !rst_early_n)
            valid_q <= 1'b0;
        else if (load)
            valid_q <= from_fifo | generated;
    end

    always @(posedge txclk) begin
        if (!rst_n) begin
            last_half_q <= 1'b0;
            half        <= 1'b0;
            phase       <= PH_HEADER;
            abort       <= 1'b0;
        end else begin
            if (abort_end)
                abort <= 1'b0;
            else if (abort_start)
                abort <= 1'b1;

            if (remote_reset)
                half <= 1'b0;
            else if (from_fifo)
                half <= ~half;

            if (from_fifo | generated)
                phase <= phase_next;

            // The FIFO entry is released only when its second word leaves.
            if (remote_reset)
                last_half_q <= 1'b0;
            else if (load)
                last_half_q <= from_fifo & half;
        end
    end

    always @(posedge txclk) begin
        if (from_fifo)
            data_q <= fifo_word;
        else if (generated)
            data_q <= generated_word;

        if (from_fifo & ~phase[1])
            crc <= crc_next;

        if (from_fifo & (phase == PH_HEADER)) begin
            remain <= header_count;
            odd    <= header_count[0];
            tag    <= word[55:48];
        end else if ((from_fifo | generated) & (phase == PH_PAYLOAD)) begin
            remain <= remain - 12'd1;
        end
    end

    assign pop       = from_fifo & half;
    assign sent      = valid_q & ready & last_half_q;
    assign out_data  = data_q;
    assign out_valid = valid_q & port_rst_n;

endmodule
