// ==========================================================================
// crevasse_hca.v  hit-cluster readout aggregator, top level
// ==========================================================================

module crevasse_hca (
    input  wire        cclk,
    input  wire        cclk_rst_n,

    input  wire [31:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,

    input  wire [31:0] link0_data,
    input  wire        link0_valid,
    input  wire        lclk0,
    input  wire        lclk0_rst_n,

    input  wire [31:0] link1_data,
    input  wire        link1_valid,
    input  wire        lclk1,
    input  wire        lclk1_rst_n,

    input  wire [31:0] link2_data,
    input  wire        link2_valid,
    input  wire        lclk2,
    input  wire        lclk2_rst_n,

    input  wire [31:0] link3_data,
    input  wire        link3_valid,
    input  wire        lclk3,
    input  wire        lclk3_rst_n,

    input  wire [31:0] link4_data,
    input  wire        link4_valid,
    input  wire        lclk4,
    input  wire        lclk4_rst_n,

    input  wire [31:0] link5_data,
    input  wire        link5_valid,
    input  wire        lclk5,
    input  wire        lclk5_rst_n,

    input  wire [31:0] link6_data,
    input  wire        link6_valid,
    input  wire        lclk6,
    input  wire        lclk6_rst_n,

    input  wire [31:0] link7_data,
    input  wire        link7_valid,
    input  wire        lclk7,
    input  wire        lclk7_rst_n,

    output wire [63:0] out_data,
    output wire        out_valid,
    input  wire        out_ready,
    input  wire        txclk,
    input  wire        txclk_rst_n,

    input  wire        sclk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [35:0] scan_in,
    output wire [35:0] scan_out
);

    // Mask entries of every lane, the default of hca_lane. The command unit
    // needs it to answer unknown lane addresses with status 3.
    localparam LANE_MASK_ENTRIES = 16;

    // ----------------------------------------------------------------------
    // Clock roots
    // ----------------------------------------------------------------------

    wire       cclk_root;
    wire [7:0] lclk_root;
    wire       txclk_root;

    hca_clock_mux u_cclk_mux (
        .func_clk  (cclk),
        .scan_clk  (sclk),
        .scan_mode (scan_mode),
        .clk_out   (cclk_root)
    );

    // In scan shift the lclk and txclk roots take sclk from after the cclk
    // root, which then carries it. The layout taps the cclk trunks for them,
    // so that shift clocks of every domain track the cclk trees. From the
    // sclk port on data repeaters they arrived up to 300 ps apart.
    wire [7:0] lclk_port = {lclk7, lclk6, lclk5, lclk4, lclk3, lclk2, lclk1, lclk0};

    genvar link;
    generate
        for (link = 0; link < 8; link = link + 1) begin : g_lclk
            hca_clock_mux u_lclk_mux (
                .func_clk  (lclk_port[link]),
                .scan_clk  (cclk_root),
                .scan_mode (scan_mode),
                .clk_out   (lclk_root[link])
            );
        end
    endgenerate

    hca_clock_mux u_txclk_mux (
        .func_clk  (txclk),
        .scan_clk  (cclk_root),
        .scan_mode (scan_mode),
        .clk_out   (txclk_root)
    );

    // ----------------------------------------------------------------------
    // Core reset
    // ----------------------------------------------------------------------

    // Lanes and the txclk side synchronize their own resets from the ports.
    wire core_rst_n;

    hca_reset_sync u_cclk_reset (
        .clk       (cclk_root),
        .scan_mode (scan_mode),
        .rst_n_raw (cclk_rst_n),
        .rst_n     (core_rst_n)
    );

    // ----------------------------------------------------------------------
    // Region control
    // ----------------------------------------------------------------------

    wire [7:0] lane_clk;
    wire       merge_clk;
    wire       buffer_clk;
    wire       buffer_open;
    wire [7:0] region_req;
    wire [7:0] lane_access;
    wire       merge_busy;
    wire       event_busy;
    wire       reply_pending;

    hca_region_ctrl u_region (
        .clk           (cclk_root),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .region_req    (region_req),
        .lane_access   (lane_access),
        .merge_busy    (merge_busy),
        .event_busy    (event_busy),
        .reply_pending (reply_pending),
        .lane_clk      (lane_clk),
        .merge_clk     (merge_clk),
        .buffer_clk    (buffer_clk),
        .buffer_open   (buffer_open)
    );

    // ----------------------------------------------------------------------
    // Bunch counter
    // ----------------------------------------------------------------------

    // close_tag copies: lanes 0 to 7, then the merge tree and the event path
    wire [79:0] close_tag;
    wire [7:0]  bunch;
    wire        bunch_write;
    wire [7:0]  bunch_wdata;
    wire [6:0]  close_latency;

    hca_bunch_counter #(
        .COPIES (10)
    ) u_bunch (
        .clk           (cclk_root),
        .rst_n         (core_rst_n),
        .close_latency (close_latency),
        .bunch_write   (bunch_write),
        .bunch_wdata   (bunch_wdata),
        .bunch         (bunch),
        .close_tag     (close_tag)
    );

    // ----------------------------------------------------------------------
    // Command unit
    // ----------------------------------------------------------------------

    wire [7:0]   cfg_valid;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [255:0] cfg_rdata;
    wire [7:0]   cfg_done;
    wire [15:0]  lost_events;
    wire         reply_valid;
    wire         reply_held;
    wire [3:0]   reply_status;
    wire [7:0]   reply_id;
    wire [3:0]   reply_unit;
    wire [7:0]   reply_addr;
    wire [31:0]  reply_data;

    hca_cmd_unit #(
        .MASK_ENTRIES (LANE_MASK_ENTRIES)
    ) u_cmd (
        .clk           (cclk_root),
        .rst_n         (core_rst_n),
        .port_rst_n    (cclk_rst_n),
        .cmd_data      (cmd_data),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .bunch         (bunch),
        .bunch_write   (bunch_write),
        .bunch_wdata   (bunch_wdata),
        .close_latency (close_latency),
        .lost_events   (lost_events),
        .lane_access   (lane_access),
        .cfg_valid     (cfg_valid),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_rdata     (cfg_rdata),
        .cfg_done      (cfg_done),
        .buffer_open   (buffer_open),
        .reply_pending (reply_pending),
        .reply_valid   (reply_valid),
        .reply_ready   (~reply_held),
        .reply_status  (reply_status),
        .reply_id      (reply_id),
        .reply_unit    (reply_unit),
        .reply_addr    (reply_addr),
        .reply_data    (reply_data)
    );

    // ----------------------------------------------------------------------
    // Lanes
    // ----------------------------------------------------------------------

    wire [511:0] clu_data;
    wire [7:0]   clu_valid;
    wire [7:0]   clu_ready;
    wire [63:0]  done_tag;
    wire [63:0]  trunc_tag;
    wire [7:0]   trunc_valid;

    hca_lane u_lane0 (
        .lclk        (lclk_root[0]),
        .lclk_rst_n  (lclk0_rst_n),
        .link_data   (link0_data),
        .link_valid  (link0_valid),
        .cclk        (lane_clk[0]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[63:0]),
        .clu_valid   (clu_valid[0]),
        .clu_ready   (clu_ready[0]),
        .close_tag   (close_tag[7:0]),
        .done_tag    (done_tag[7:0]),
        .trunc_tag   (trunc_tag[7:0]),
        .trunc_valid (trunc_valid[0]),
        .cfg_valid   (cfg_valid[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[31:0]),
        .cfg_done    (cfg_done[0]),
        .region_req  (region_req[0]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0])
    );

    hca_lane u_lane1 (
        .lclk        (lclk_root[1]),
        .lclk_rst_n  (lclk1_rst_n),
        .link_data   (link1_data),
        .link_valid  (link1_valid),
        .cclk        (lane_clk[1]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[127:64]),
        .clu_valid   (clu_valid[1]),
        .clu_ready   (clu_ready[1]),
        .close_tag   (close_tag[15:8]),
        .done_tag    (done_tag[15:8]),
        .trunc_tag   (trunc_tag[15:8]),
        .trunc_valid (trunc_valid[1]),
        .cfg_valid   (cfg_valid[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[63:32]),
        .cfg_done    (cfg_done[1]),
        .region_req  (region_req[1]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4])
    );

    hca_lane u_lane2 (
        .lclk        (lclk_root[2]),
        .lclk_rst_n  (lclk2_rst_n),
        .link_data   (link2_data),
        .link_valid  (link2_valid),
        .cclk        (lane_clk[2]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[191:128]),
        .clu_valid   (clu_valid[2]),
        .clu_ready   (clu_ready[2]),
        .close_tag   (close_tag[23:16]),
        .done_tag    (done_tag[23:16]),
        .trunc_tag   (trunc_tag[23:16]),
        .trunc_valid (trunc_valid[2]),
        .cfg_valid   (cfg_valid[2]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[95:64]),
        .cfg_done    (cfg_done[2]),
        .region_req  (region_req[2]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8])
    );

    hca_lane u_lane3 (
        .lclk        (lclk_root[3]),
        .lclk_rst_n  (lclk3_rst_n),
        .link_data   (link3_data),
        .link_valid  (link3_valid),
        .cclk        (lane_clk[3]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[255:192]),
        .clu_valid   (clu_valid[3]),
        .clu_ready   (clu_ready[3]),
        .close_tag   (close_tag[31:24]),
        .done_tag    (done_tag[31:24]),
        .trunc_tag   (trunc_tag[31:24]),
        .trunc_valid (trunc_valid[3]),
        .cfg_valid   (cfg_valid[3]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[127:96]),
        .cfg_done    (cfg_done[3]),
        .region_req  (region_req[3]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12])
    );

    hca_lane u_lane4 (
        .lclk        (lclk_root[4]),
        .lclk_rst_n  (lclk4_rst_n),
        .link_data   (link4_data),
        .link_valid  (link4_valid),
        .cclk        (lane_clk[4]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[319:256]),
        .clu_valid   (clu_valid[4]),
        .clu_ready   (clu_ready[4]),
        .close_tag   (close_tag[39:32]),
        .done_tag    (done_tag[39:32]),
        .trunc_tag   (trunc_tag[39:32]),
        .trunc_valid (trunc_valid[4]),
        .cfg_valid   (cfg_valid[4]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[159:128]),
        .cfg_done    (cfg_done[4]),
        .region_req  (region_req[4]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16])
    );

    hca_lane u_lane5 (
        .lclk        (lclk_root[5]),
        .lclk_rst_n  (lclk5_rst_n),
        .link_data   (link5_data),
        .link_valid  (link5_valid),
        .cclk        (lane_clk[5]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[383:320]),
        .clu_valid   (clu_valid[5]),
        .clu_ready   (clu_ready[5]),
        .close_tag   (close_tag[47:40]),
        .done_tag    (done_tag[47:40]),
        .trunc_tag   (trunc_tag[47:40]),
        .trunc_valid (trunc_valid[5]),
        .cfg_valid   (cfg_valid[5]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[191:160]),
        .cfg_done    (cfg_done[5]),
        .region_req  (region_req[5]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:20]),
        .scan_out    (scan_out[23:20])
    );

    hca_lane u_lane6 (
        .lclk        (lclk_root[6]),
        .lclk_rst_n  (lclk6_rst_n),
        .link_data   (link6_data),
        .link_valid  (link6_valid),
        .cclk        (lane_clk[6]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[447:384]),
        .clu_valid   (clu_valid[6]),
        .clu_ready   (clu_ready[6]),
        .close_tag   (close_tag[55:48]),
        .done_tag    (done_tag[55:48]),
        .trunc_tag   (trunc_tag[55:48]),
        .trunc_valid (trunc_valid[6]),
        .cfg_valid   (cfg_valid[6]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[223:192]),
        .cfg_done    (cfg_done[6]),
        .region_req  (region_req[6]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[27:24]),
        .scan_out    (scan_out[27:24])
    );

    hca_lane u_lane7 (
        .lclk        (lclk_root[7]),
        .lclk_rst_n  (lclk7_rst_n),
        .link_data   (link7_data),
        .link_valid  (link7_valid),
        .cclk        (lane_clk[7]),
        .cclk_aon    (cclk_root),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data[511:448]),
        .clu_valid   (clu_valid[7]),
        .clu_ready   (clu_ready[7]),
        .close_tag   (close_tag[63:56]),
        .done_tag    (done_tag[63:56]),
        .trunc_tag   (trunc_tag[63:56]),
        .trunc_valid (trunc_valid[7]),
        .cfg_valid   (cfg_valid[7]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata[255:224]),
        .cfg_done    (cfg_done[7]),
        .region_req  (region_req[7]),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:28]),
        .scan_out    (scan_out[31:28])
    );

    // ----------------------------------------------------------------------
    // Merge tree
    // ----------------------------------------------------------------------

    wire [63:0] root_data;
    wire [2:0]  root_lane;
    wire        root_valid;
    wire        root_ready;
    wire [7:0]  root_done;

    hca_merge_tree u_merge (
        .clk        (merge_clk),
        .clk_aon    (cclk_root),
        .rst_n      (core_rst_n),
        .close_tag  (close_tag[71:64]),
        .lane_data  (clu_data),
        .lane_valid (clu_valid),
        .lane_ready (clu_ready),
        .lane_done  (done_tag),
        .root_data  (root_data),
        .root_lane  (root_lane),
        .root_valid (root_valid),
        .root_ready (root_ready),
        .root_done  (root_done),
        .busy       (merge_busy)
    );

    // ----------------------------------------------------------------------
    // Reply hop
    // ----------------------------------------------------------------------

    // The command unit sits at the west end of the spine and the packet
    // builder at the east end, so a reply crosses in two registered hops. The
    // command unit hands a reply over only while the hop register is empty,
    // and the builder takes it from there, so no signal crosses the spine
    // twice in one cycle. The register is on the packet buffer's clock, which
    // the command unit keeps running while a reply is held.
    reg        hop_valid;
    reg [55:0] hop_reply;
    wire       hop_ready;

    wire hop_load = reply_valid & ~hop_valid;
    wire hop_take = hop_valid & hop_ready;

    always @(posedge buffer_clk) begin
        if (!core_rst_n)
            hop_valid <= 1'b0;
        else if (hop_load)
            hop_valid <= 1'b1;
        else if (hop_take)
            hop_valid <= 1'b0;
    end

    always @(posedge buffer_clk) begin
        if (hop_load)
            hop_reply <= {reply_status, reply_id, reply_unit, reply_addr, reply_data};
    end

    assign reply_held = hop_valid;

    // ----------------------------------------------------------------------
    // Event path
    // ----------------------------------------------------------------------

    hca_event_path u_event (
        .clk          (buffer_clk),
        .clk_aon      (cclk_root),
        .rst_n        (core_rst_n),
        .scan_mode    (scan_mode),
        .close_tag    (close_tag[79:72]),
        .root_data    (root_data),
        .root_lane    (root_lane),
        .root_valid   (root_valid),
        .root_ready   (root_ready),
        .root_done    (root_done),
        .trunc_valid  (trunc_valid),
        .trunc_tag    (trunc_tag),
        .reply_valid  (hop_valid),
        .reply_ready  (hop_ready),
        .reply_status (hop_reply[55:52]),
        .reply_id     (hop_reply[51:44]),
        .reply_unit   (hop_reply[43:40]),
        .reply_addr   (hop_reply[39:32]),
        .reply_data   (hop_reply[31:0]),
        .lost_events  (lost_events),
        .busy         (event_busy),
        .txclk        (txclk_root),
        .txclk_rst_n  (txclk_rst_n),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready)
    );

    // ----------------------------------------------------------------------
    // Scan
    // ----------------------------------------------------------------------

    // The top's own four chains are stitched in the flow.
    assign scan_out[35:32] = 4'd0;

endmodule
