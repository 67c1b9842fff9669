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

    // The merge enable covers every lane enable of the same cycle, and the
    // buffer enable covers the merge enable, so both sides of every record
    // handshake are clocked at the same edges.
    wire [7:0] lane_next = region_req | lane_access | {8{hold_open}};

    // The requests of lanes 2, 3, 6 and 7 cross most of the spine and come
    // last, so they meet the merge and buffer enables in the final gate. The
    // other terms, the reset to 1 included, are gathered ahead of it, and
    // the keep stops synthesis from folding the far requests back into one
    // balanced tree with them.
    (* keep *) wire far_request  = region_req[2] | region_req[3] | region_req[6] | region_req[7];
    (* keep *) wire merge_local  = ~rst_n | region_req[0] | region_req[1] | region_req[4] | region_req[5]
                                 | (|lane_access) | hold_open | merge_busy;
    (* keep *) wire buffer_local = merge_local | event_busy | reply_pending;

    reg [7:0] lane_enable;
    reg       merge_enable;
    reg       buffer_enable;

    always @(posedge clk) begin
        if (!rst_n)
            lane_enable <= 8'hff;
        else
            lane_enable <= lane_next;
    end

    always @(posedge clk) begin
        merge_enable  <= far_request | merge_local;
        buffer_enable <= far_request | buffer_local;
    end

    // The gate passes the next edge exactly when its enable register is set,
    // so the command unit hands a reply over only while this is high.
    assign buffer_open = buffer_enable;

    // ----------------------------------------------------------------------
    // Clock gates
    // ----------------------------------------------------------------------

    // Each enable register drives its gate with no logic between them. The
    // gates sit beside the root and see the clock about 430 ps before the
    // register does, which leaves about 367 ps for this hop.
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
        .enable      (merge_enable),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
    );

    hca_clock_gate u_gate_buffer (
        .clk         (clk),
        .enable      (buffer_enable),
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

    merge_covers_lanes : assert property (
        @(posedge clk) !checks_armed || !rst_n || !(|lane_enable) || merge_enable
    );

    buffer_covers_merge : assert property (
        @(posedge clk) !checks_armed || !rst_n || !merge_enable || buffer_enable
    );

endmodule
