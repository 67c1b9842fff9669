// ==========================================================================
// hca_region_ctrl.v  regional clock enables and gates
// ==========================================================================

module hca_region_ctrl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire [7:0] region_req,
    input  wire [7:0] lane_access,
    input  wire       merge_busy,
    input  wire       event_busy,
    input  wire       reply_pending,
    output wire [7:0] lane_clk,
    output wire       merge_clk,
    output wire       buffer_clk,
    output wire       buffer_open
);

    // ----------------------------------------------------------------------
    // Reset hold
    // ----------------------------------------------------------------------

    // Keep every gate open for two cycles after the reset is released. Each
    // lane synchronizes cclk_rst_n on its own, up to a cycle after this block,
    // and its regional flops must still be clocked when it does.
    reg [1:0] reset_hold;

    always @(posedge clk) begin
        if (!rst_n)
            reset_hold <= 2'b11;
        else
            reset_hold <= {reset_hold[0], 1'b0};
    end

    wire hold_open = reset_hold[1];

    // ----------------------------------------------------------------------
    // Enable registers
    // ----------------------------------------------------------------------

    wire [7:0] lane_next = region_req | lane_access | {8{hold_open}};

    reg  [3:0] near_enable;
    wire [7:0] lane_enable;

    always @(posedge clk) begin
        if (!rst_n)
            near_enable <= 4'hf;
        else
            near_enable <= {lane_next[5], lane_next[4], lane_next[1], lane_next[0]};
    end

    // The enable registers of lanes 2, 3, 6 and 7 are separate instances so
    // that placement can stand them midway along the spine. A region_req
    // from lane 3 or 7 crosses about 590 um to reach this block, which does
    // not fit in one cycle (-41.2 ps at SS), and a register stage would make
    // the wake six cycles.
    hca_region_enable u_far_enable2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold_open   (hold_open),
        .region_req  (region_req[2]),
        .lane_access (lane_access[2]),
        .enable      (lane_enable[2])
    );

    hca_region_enable u_far_enable3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold_open   (hold_open),
        .region_req  (region_req[3]),
        .lane_access (lane_access[3]),
        .enable      (lane_enable[3])
    );

    hca_region_enable u_far_enable6 (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold_open   (hold_open),
        .region_req  (region_req[6]),
        .lane_access (lane_access[6]),
        .enable      (lane_enable[6])
    );

    hca_region_enable u_far_enable7 (
        .clk         (clk),
        .rst_n       (rst_n),
        .hold_open   (hold_open),
        .region_req  (region_req[7]),
        .lane_access (lane_access[7]),
        .enable      (lane_enable[7])
    );

    assign lane_enable[0] = near_enable[0];
    assign lane_enable[1] = near_enable[1];
    assign lane_enable[4] = near_enable[2];
    assign lane_enable[5] = near_enable[3];

    // The far requests no longer reach the merge and buffer registers.
    // Those gates take the far enables through an OR in the hop instead.
    // The OR cannot glitch the gated clock, because the enable registers
    // launch about 500 ps after the gate's clock rises, while its latch is
    // open and its output low, and the OR settles before the next rise.
    reg merge_enable;
    reg buffer_enable;

    (* keep *) wire merge_local  = ~rst_n | region_req[0] | region_req[1] | region_req[4] | region_req[5]
                                 | (|lane_access) | hold_open | merge_busy;
    (* keep *) wire buffer_local = merge_local | reply_pending;

    always @(posedge clk) begin
        merge_enable  <= merge_local;
        buffer_enable <= buffer_local | event_busy;
    end

    wire far_enable  = lane_enable[2] | lane_enable[3] | lane_enable[6] | lane_enable[7];
    wire merge_gate  = merge_enable | far_enable;
    wire buffer_gate = buffer_enable | far_enable;

    // The gate passes the next edge exactly when its enable is set, so the
    // command unit hands a reply over only while this is high.
    assign buffer_open = buffer_gate;

    // ----------------------------------------------------------------------
    // Clock gates
    // ----------------------------------------------------------------------

    // The gates sit beside the root and see the clock about 500 ps before
    // the enable registers do, which leaves about 250 ps for this hop.
    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            hca_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_enable[lane]),
                .test_enable (scan_en),
                .gated_clk   (lane_clk[lane])
            );
        end
    endgenerate

    hca_clock_gate u_gate_merge (
        .clk         (clk),
        .enable      (merge_gate),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    hca_clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (buffer_gate),
        .test_enable (scan_en),
        .gated_clk   (buffer_clk)
    );

    // ----------------------------------------------------------------------
    // Assertions
    // ----------------------------------------------------------------------

    // Written as plain expressions with $past so that Icarus can parse them.
    // The checks start once a reset has been seen, because gate-level runs
    // begin with random register values.
    reg checks_armed = 1'b0;

    always @(posedge clk)
        if (!rst_n)
            checks_armed <= 1'b1;

    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_check
            lane_follows_request : assert property (
                @(posedge clk) !checks_armed || !rst_n || !$past(region_req[lane]) || lane_enable[lane]
            );
        end
    endgenerate

    // The first two check the gates' own enables. The last two check that
    // the registers cover each other without help from the far enables.
    merge_covers_lanes : assert property (
        @(posedge clk) !checks_armed || !rst_n || !(|lane_enable) || merge_gate
    );

    buffer_covers_merge : assert property (
        @(posedge clk) !checks_armed || !rst_n || !merge_gate || buffer_gate
    );

    near_lanes_in_merge : assert property (
        @(posedge clk) !checks_armed || !rst_n || !(|near_enable) || merge_enable
    );

    merge_in_buffer : assert property (
        @(posedge clk) !checks_armed || !rst_n || !merge_enable || buffer_enable
    );

endmodule
