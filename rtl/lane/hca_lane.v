// ==========================================================================
// hca_lane.v  lane partition: link FIFO, decoder, mask, clusterer
// ==========================================================================

module hca_lane #(
    parameter MASK_ENTRIES = 16
) (
    input  wire        lclk,
    input  wire        lclk_rst_n,
    input  wire [31:0] link_data,
    input  wire        link_valid,
    input  wire        cclk,
    input  wire        cclk_aon,
    input  wire        cclk_rst_n,
    output wire [63:0] clu_data,
    output wire        clu_valid,
    input  wire        clu_ready,
    input  wire [7:0]  close_tag,
    output wire [7:0]  done_tag,
    output wire [7:0]  trunc_tag,
    output wire        trunc_valid,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [7:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        cfg_done,
    output wire        region_req,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    output wire [3:0]  scan_out
);

    // ----------------------------------------------------------------------
    // Resets
    // ----------------------------------------------------------------------
    wire core_rst_n;
    wire rst_n;
    wire reset_region_req;
    wire link_rst_n;

    hca_reset_sync u_cclk_reset_sync (
        .clk       (cclk_aon),
        .scan_mode (scan_mode),
        .rst_n_raw (cclk_rst_n),
        .rst_n     (core_rst_n)
    );

    hca_region_reset u_region_reset (
        .clk_aon    (cclk_aon),
        .clk        (cclk),
        .scan_mode  (scan_mode),
        .rst_n_sync (core_rst_n),
        .rst_n      (rst_n),
        .region_req (reset_region_req)
    );

    hca_reset_sync u_lclk_reset_sync (
        .clk       (lclk),
        .scan_mode (scan_mode),
        .rst_n_raw (lclk_rst_n),
        .rst_n     (link_rst_n)
    );

    // ----------------------------------------------------------------------
    // Link FIFO
    // ----------------------------------------------------------------------
    wire        lane_enable;
    wire [32:0] fifo_word;
    wire        fifo_word_valid;
    wire        fifo_waiting;
    wire        fifo_take;
    wire        fifo_region_req;

    hca_link_fifo u_link_fifo (
        .lclk        (lclk),
        .lclk_rst_n  (link_rst_n),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .lane_enable (lane_enable),
        .clk         (cclk),
        .clk_aon     (cclk_aon),
        .rst_n       (rst_n),
        .word        (fifo_word),
        .word_valid  (fifo_word_valid),
        .waiting     (fifo_waiting),
        .take        (fifo_take),
        .region_req  (fifo_region_req)
    );

    // ----------------------------------------------------------------------
    // Registers
    // ----------------------------------------------------------------------
    wire                      regs_busy;
    wire                      loss_word;
    wire                      lost_hit;
    wire [8:0]                col_low;
    wire [8:0]                col_high;
    wire [8:0]                row_low;
    wire [8:0]                row_high;
    wire [MASK_ENTRIES-1:0]   mask_valid;
    wire [MASK_ENTRIES*9-1:0] mask_col;
    wire [MASK_ENTRIES*9-1:0] mask_row;

    hca_lane_regs #(
        .MASK_ENTRIES (MASK_ENTRIES)
    ) u_regs (
        .clk          (cclk),
        .rst_n        (rst_n),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_rdata    (cfg_rdata),
        .cfg_done     (cfg_done),
        .busy         (regs_busy),
        .fifo_waiting (fifo_waiting),
        .fifo_take    (fifo_take),
        .loss_word    (loss_word),
        .lost_hit     (lost_hit),
        .lane_enable  (lane_enable),
        .col_low      (col_low),
        .col_high     (col_high),
        .row_low      (row_low),
        .row_high     (row_high),
        .mask_valid   (mask_valid),
        .mask_col     (mask_col),
        .mask_row     (mask_row)
    );

    // ----------------------------------------------------------------------
    // Decoder and mask
    // ----------------------------------------------------------------------
    wire       mask_drop;
    wire       end_valid;
    wire [7:0] end_tag;
    wire       flag_a_valid;
    wire [7:0] flag_a_tag;
    wire       flag_b_valid;
    wire [7:0] flag_b_tag;
    wire       hit_valid;
    wire       hit_first;
    wire [8:0] hit_col;
    wire [8:0] hit_row;
    wire [4:0] hit_tot;
    wire [7:0] hit_tag;
    wire       decoder_busy;

    hca_mask #(
        .ENTRIES (MASK_ENTRIES)
    ) u_mask (
        .clk        (cclk),
        .col        (fifo_word[30:22]),
        .row        (fifo_word[21:13]),
        .mask_valid (mask_valid),
        .mask_col   (mask_col),
        .mask_row   (mask_row),
        .col_low    (col_low),
        .col_high   (col_high),
        .row_low    (row_low),
        .row_high   (row_high),
        .drop       (mask_drop)
    );

    // ----------------------------------------------------------------------
    // close_tag pin register
    // ----------------------------------------------------------------------
    // close_tag crosses the spine from the bunch counter, so it is taken
    // into a register at the pins and every unit of the lane sees it one
    // cycle later, alike.
    reg [7:0] close_tag_q;

    always @(posedge cclk_aon) begin
        close_tag_q <= close_tag;
    end

    hca_decoder u_decoder (
        .clk          (cclk),
        .clk_aon      (cclk_aon),
        .rst_n        (rst_n),
        .word         (fifo_word),
        .word_valid   (fifo_word_valid),
        .lane_enable  (lane_enable),
        .close_tag    (close_tag_q),
        .drop         (mask_drop),
        .end_valid    (end_valid),
        .end_tag      (end_tag),
        .flag_a_valid (flag_a_valid),
        .flag_a_tag   (flag_a_tag),
        .flag_b_valid (flag_b_valid),
        .flag_b_tag   (flag_b_tag),
        .hit_valid    (hit_valid),
        .hit_first    (hit_first),
        .hit_col      (hit_col),
        .hit_row      (hit_row),
        .hit_tot      (hit_tot),
        .hit_tag      (hit_tag),
        .loss_word    (loss_word),
        .busy         (decoder_busy)
    );

    // ----------------------------------------------------------------------
    // Clusterer
    // ----------------------------------------------------------------------
    wire [7:0] clusterer_done_tag;
    wire       clusterer_busy;

    hca_clusterer u_clusterer (
        .clk          (cclk),
        .rst_n        (rst_n),
        .end_valid    (end_valid),
        .end_tag      (end_tag),
        .flag_a_valid (flag_a_valid),
        .flag_a_tag   (flag_a_tag),
        .flag_b_valid (flag_b_valid),
        .flag_b_tag   (flag_b_tag),
        .hit_valid    (hit_valid),
        .hit_first    (hit_first),
        .hit_col      (hit_col),
        .hit_row      (hit_row),
        .hit_tot      (hit_tot),
        .hit_tag      (hit_tag),
        .close_tag    (close_tag_q),
        .clu_data     (clu_data),
        .clu_valid    (clu_valid),
        .clu_ready    (clu_ready),
        .done_tag     (clusterer_done_tag),
        .trunc_tag    (trunc_tag),
        .trunc_valid  (trunc_valid),
        .lost_hit     (lost_hit),
        .busy         (clusterer_busy)
    );

    // ----------------------------------------------------------------------
    // Region request and completion
    // ----------------------------------------------------------------------
    // region_req leaves the lane without a register, so that the region
    // opens within five cycles of the FIFO going non-empty.
    assign region_req = fifo_region_req | reset_region_req | decoder_busy | regs_busy | clusterer_busy;

    // done_tag is registered on the always-on clock, so it follows close_tag
    // while the region is stopped. A later promise is always an older one.
    reg [7:0] done_tag_q;

    always @(posedge cclk_aon) begin
        done_tag_q <= clusterer_busy ? clusterer_done_tag : close_tag_q;
    end

    assign done_tag = done_tag_q;

    // Scan chains are stitched after synthesis.
    assign scan_out = 4'd0;

    // Wake latency
    // The link FIFO checks its own request, and the lane passes it on
    // without a register.
    wake_path : assert property (@(posedge cclk_aon) disable iff (!rst_n) !fifo_region_req || region_req);

endmodule
