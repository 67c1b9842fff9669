// ==========================================================================
// hca_event_path.v  packet builder, buffer, output FIFO and txclk output
// ==========================================================================

module hca_event_path (
    input  wire          clk,
    input  wire          clk_aon,
    input  wire          rst_n,
    input  wire          scan_mode,
    input  wire [7:0]    close_tag,
    input  wire [63:0]   root_data,
    input  wire [2:0]    root_lane,
    input  wire          root_valid,
    output wire          root_ready,
    input  wire [7:0]    root_done,
    input  wire [7:0]    trunc_valid,
    input  wire [63:0]   trunc_tag,
    input  wire          reply_valid,
    output wire          reply_ready,
    input  wire [3:0]    reply_status,
    input  wire [7:0]    reply_id,
    input  wire [3:0]    reply_unit,
    input  wire [7:0]    reply_addr,
    input  wire [31:0]   reply_data,
    output wire [15:0]   lost_events,
    output wire          busy,
    input  wire          txclk,
    input  wire          txclk_rst_n,
    output wire [63:0]   out_data,
    output wire          out_valid,
    input  wire          out_ready
);

    // ------------------------------------------------------------------
    // Record input
    // ------------------------------------------------------------------

    wire [66:0] head_record;
    wire        head_valid;
    wire        head_pop;

    hca_skid_buffer #(
        .WIDTH (67)
    ) u_input (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   ({root_lane, root_data}),
        .in_valid  (root_valid),
        .in_ready  (root_ready),
        .out_data  (head_record),
        .out_valid (head_valid),
        .out_ready (head_pop)
    );

    // ------------------------------------------------------------------
    // Truncation flags
    // ------------------------------------------------------------------

    wire [7:0] cursor;
    wire       finish;
    wire       flag_at_cursor;
    wire       flags_pending;
    wire       flags_request;

    hca_trunc_flags u_flags (
        .clk            (clk),
        .rst_n          (rst_n),
        .trunc_valid    (trunc_valid),
        .trunc_tag      (trunc_tag),
        .cursor         (cursor),
        .close_tag      (close_tag),
        .finish         (finish),
        .flag_at_cursor (flag_at_cursor),
        .pending        (flags_pending),
        .clock_request  (flags_request)
    );

    // ------------------------------------------------------------------
    // Packet builder
    // ------------------------------------------------------------------

    wire [10:0]  freed_pointer;
    wire [10:0]  commit_pointer;
    wire         write_valid;
    wire [9:0]   write_addr;
    wire [127:0] write_data;
    wire         builder_busy;

    hca_packet_builder u_builder (
        .clk             (clk),
        .rst_n           (rst_n),
        .close_tag       (close_tag),
        .head_data       (head_record[63:0]),
        .head_lane       (head_record[66:64]),
        .head_valid      (head_valid),
        .head_pop        (head_pop),
        .root_done       (root_done),
        .cursor          (cursor),
        .finish          (finish),
        .flag_at_cursor  (flag_at_cursor),
        .flags_pending   (flags_pending),
        .report_arriving (|trunc_valid),
        .reply_valid     (reply_valid),
        .reply_ready     (reply_ready),
        .reply_status    (reply_status),
        .reply_id        (reply_id),
        .reply_unit      (reply_unit),
        .reply_addr      (reply_addr),
        .reply_data      (reply_data),
        .freed_pointer   (freed_pointer),
        .commit_pointer  (commit_pointer),
        .lost_events     (lost_events),
        .write_valid     (write_valid),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .busy            (builder_busy)
    );

    // ------------------------------------------------------------------
    // Packet buffer
    // ------------------------------------------------------------------

    wire         read_valid;
    wire [9:0]   read_addr;
    wire         read_accept;
    wire [127:0] read_data;
    wire         read_data_valid;

    hca_packet_buffer u_buffer (
        .clk             (clk),
        .rst_n           (rst_n),
        .write_valid     (write_valid),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .read_valid      (read_valid),
        .read_addr       (read_addr),
        .read_accept     (read_accept),
        .read_data       (read_data),
        .read_data_valid (read_data_valid)
    );

    // ------------------------------------------------------------------
    // Packet reader
    // ------------------------------------------------------------------

    wire         push;
    wire [127:0] push_data;
    wire         push_end;
    wire [3:0]   fifo_count;
    wire         fifo_hold;
    wire         release_word;
    wire         release_end;
    wire         rewind;
    wire         reader_busy;

    hca_packet_reader u_reader (
        .clk             (clk),
        .rst_n           (rst_n),
        .commit_pointer  (commit_pointer),
        .freed_pointer   (freed_pointer),
        .read_valid      (read_valid),
        .read_addr       (read_addr),
        .read_accept     (read_accept),
        .read_data       (read_data),
        .read_data_valid (read_data_valid),
        .push            (push),
        .push_data       (push_data),
        .push_end        (push_end),
        .fifo_count      (fifo_count),
        .fifo_hold       (fifo_hold),
        .release_word    (release_word),
        .release_end     (release_end),
        .rewind          (rewind),
        .busy            (reader_busy)
    );

    // ------------------------------------------------------------------
    // txclk reset
    // ------------------------------------------------------------------

    // One flop more than the synchronizer, so that the output register can
    // be cleared a cycle ahead of the logic behind it.
    wire tx_rst_early_n;
    reg  tx_rst_late_n;

    hca_reset_sync u_tx_reset (
        .clk       (txclk),
        .scan_mode (scan_mode),
        .rst_n_raw (txclk_rst_n),
        .rst_n     (tx_rst_early_n)
    );

    always @(posedge txclk) begin
        tx_rst_late_n <= tx_rst_early_n;
    end

    wire tx_rst_n = scan_mode ? txclk_rst_n : tx_rst_late_n;

    // ------------------------------------------------------------------
    // Output FIFO
    // ------------------------------------------------------------------

    wire         fifo_busy;
    wire         tx_head_valid;
    wire [127:0] tx_head_data;
    wire         tx_pop;
    wire         tx_sent;
    wire         remote_reset;

    hca_out_fifo u_fifo (
        .clk           (clk),
        .clk_aon       (clk_aon),
        .rst_n         (rst_n),
        .push          (push),
        .push_data     (push_data),
        .push_end      (push_end),
        .write_count   (fifo_count),
        .write_hold    (fifo_hold),
        .release_word  (release_word),
        .release_end   (release_end),
        .rewind        (rewind),
        .write_busy    (fifo_busy),
        .txclk         (txclk),
        .tx_rst_n      (tx_rst_n),
        .head_valid    (tx_head_valid),
        .head_data     (tx_head_data),
        .pop           (tx_pop),
        .sent          (tx_sent),
        .remote_reset  (remote_reset)
    );

    // ------------------------------------------------------------------
    // txclk output
    // ------------------------------------------------------------------

    hca_tx_output u_tx (
        .txclk        (txclk),
        .rst_n        (tx_rst_n),
        .rst_early_n  (tx_rst_early_n),
        .port_rst_n   (txclk_rst_n),
        .head_valid   (tx_head_valid),
        .head_data    (tx_head_data),
        .pop          (tx_pop),
        .sent         (tx_sent),
        .remote_reset (remote_reset),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready)
    );

    assign busy = head_valid | builder_busy | flags_request | reader_busy | fifo_busy;

endmodule
