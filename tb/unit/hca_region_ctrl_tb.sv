// ==========================================================================
// hca_region_ctrl_tb.sv  regional enables and gated clock edges
// ==========================================================================

`timescale 1ns/1ps

module hca_region_ctrl_tb;

    localparam real    HALF_PERIOD = 0.446;
    localparam integer WATCHDOG_CYCLES = 100000;

    // ----------------------------------------------------------------------
    // Clock and errors
    // ----------------------------------------------------------------------

    reg clk = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at cycle %0d: %s", cycle, message);
    endtask

    initial begin
        #(2.0 * HALF_PERIOD * WATCHDOG_CYCLES);
        $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------

    reg        rst_n = 1'b0;
    reg        scan_en = 1'b0;
    reg  [7:0] region_req = 8'd0;
    reg  [7:0] lane_access = 8'd0;
    reg        merge_busy = 1'b0;
    reg        event_busy = 1'b0;
    reg        reply_pending = 1'b0;
    wire [7:0] lane_clk;
    wire       merge_clk;
    wire       buffer_clk;
    wire       buffer_open;

    hca_region_ctrl dut (
        .clk           (clk),
        .rst_n         (rst_n),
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
    // Stimulus
    // ----------------------------------------------------------------------

    // Inputs change at the falling edge, as register outputs would after the
    // rising edge. Each input is set with the given percentage.
    integer request_percent = 0;
    integer busy_percent = 0;
    reg     random_inputs = 1'b0;

    always @(negedge clk) begin
        if (random_inputs) begin
            for (int lane = 0; lane < 8; lane = lane + 1) begin
                region_req[lane]  = ($urandom_range(0, 99) < request_percent);
                lane_access[lane] = ($urandom_range(0, 99) < request_percent / 4);
            end
            merge_busy    = ($urandom_range(0, 99) < busy_percent);
            event_busy    = ($urandom_range(0, 99) < busy_percent);
            reply_pending = ($urandom_range(0, 99) < busy_percent);
        end
    end

    // ----------------------------------------------------------------------
    // Expected edges
    // ----------------------------------------------------------------------

    // A request seen at one rising edge lets the next rising edge through.
    // A reset seen at any of the last three edges does the same.
    reg [2:0] reset_seen = 3'b111;
    reg [7:0] lane_want = 8'hff;
    reg       merge_want = 1'b1;
    reg       buffer_want = 1'b1;
    reg [7:0] lane_expected = 8'hff;
    reg       merge_expected = 1'b1;
    reg       buffer_expected = 1'b1;

    always @(posedge clk) begin
        lane_expected   = lane_want;
        merge_expected  = merge_want;
        buffer_expected = buffer_want;
        reset_seen      = {reset_seen[1:0], !rst_n};
        lane_want       = region_req | lane_access | {8{|reset_seen}};
        merge_want      = (|lane_want) | merge_busy;
        buffer_want     = merge_want | event_busy | reply_pending;
    end

    // ----------------------------------------------------------------------
    // Gated edges
    // ----------------------------------------------------------------------

    reg [7:0] lane_ticked = 8'd0;
    reg       merge_ticked = 1'b0;
    reg       buffer_ticked = 1'b0;
    realtime  clk_rise = 0.0;

    reg       scan_at_edge = 1'b0;

    always @(posedge clk) begin
        clk_rise     = $realtime;
        scan_at_edge = scan_en;
    end

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            always @(posedge lane_clk[lane]) begin
                lane_ticked[lane] = 1'b1;
                if ($realtime != clk_rise || clk !== 1'b1)
                    fail($sformatf("lane %0d gated edge away from the clock edge", lane));
            end
        end
    endgenerate

    always @(posedge merge_clk) begin
        merge_ticked = 1'b1;
        if ($realtime != clk_rise || clk !== 1'b1)
            fail("merge gated edge away from the clock edge");
    end

    always @(posedge buffer_clk) begin
        buffer_ticked = 1'b1;
        if ($realtime != clk_rise || clk !== 1'b1)
            fail("buffer gated edge away from the clock edge");
    end

    // Every gated clock is low in the low phase, so no pulse is cut short.
    always @(negedge clk) begin
        if (cycle > 1) begin
            checks = checks + 1;
            if (lane_clk !== 8'd0 || merge_clk !== 1'b0 || buffer_clk !== 1'b0)
                fail("gated clock high in the low phase");
            if (scan_at_edge) begin
                if (lane_ticked !== 8'hff || !merge_ticked || !buffer_ticked)
                    fail("a gate closed during scan shift");
            end else begin
                if (lane_ticked !== lane_expected)
                    fail($sformatf("lane edges %02x, expected %02x", lane_ticked, lane_expected));
                if (merge_ticked !== merge_expected)
                    fail($sformatf("merge edge %0b, expected %0b", merge_ticked, merge_expected));
                if (buffer_ticked !== buffer_expected)
                    fail($sformatf("buffer edge %0b, expected %0b", buffer_ticked, buffer_expected));
            end
            if (buffer_open !== buffer_want)
                fail("buffer_open differs from the buffer enable");
            if ((lane_ticked != 8'd0) && !merge_ticked)
                fail("lane clocked without the merge tree");
            if (merge_ticked && !buffer_ticked)
                fail("merge tree clocked without the packet buffer");
        end
        lane_ticked   = 8'd0;
        merge_ticked  = 1'b0;
        buffer_ticked = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Edge counts
    // ----------------------------------------------------------------------

    integer lane0_edges = 0;
    integer merge_edges = 0;

    always @(posedge lane_clk[0]) lane0_edges = lane0_edges + 1;
    always @(posedge merge_clk) merge_edges = merge_edges + 1;

    // ----------------------------------------------------------------------
    // Tests
    // ----------------------------------------------------------------------

    integer start_edges;
    integer start_merge;
    integer step;

    initial begin
        $display("test: reset");
        repeat (6) @(posedge clk);
        #0.1 rst_n = 1'b1;
        repeat (6) @(posedge clk);

        // idle: every gate closes after the reset hold
        $display("test: idle");
        start_edges = lane0_edges;
        start_merge = merge_edges;
        repeat (50) @(posedge clk);
        checks = checks + 1;
        if (lane0_edges != start_edges || merge_edges != start_merge)
            fail("a gate stays open while idle");

        // one region_req pulse opens exactly one lane edge one cycle later
        $display("test: wake");
        for (step = 0; step < 8; step = step + 1) begin
            @(negedge clk);
            region_req = 8'd1 << step;
            @(negedge clk);
            region_req = 8'd0;
            repeat (4) @(posedge clk);
        end
        start_edges = merge_edges;
        @(negedge clk);
        merge_busy = 1'b1;
        repeat (3) @(negedge clk);
        merge_busy = 1'b0;
        repeat (4) @(posedge clk);
        checks = checks + 1;
        if (merge_edges - start_edges != 3)
            fail($sformatf("merge_busy for 3 cycles gave %0d merge edges", merge_edges - start_edges));

        // random requests at several densities
        $display("test: random");
        random_inputs = 1'b1;
        for (step = 0; step < 6; step = step + 1) begin
            request_percent = 5 + 18 * step;
            busy_percent    = 3 + 10 * step;
            repeat (2000) @(posedge clk);
        end

        // reset in mid-traffic
        $display("test: reset in traffic");
        request_percent = 10;
        busy_percent = 10;
        #0.2 rst_n = 1'b0;
        repeat (7) @(posedge clk);
        #0.2 rst_n = 1'b1;
        repeat (500) @(posedge clk);

        // scan shift opens every gate
        $display("test: scan shift");
        random_inputs = 1'b0;
        @(negedge clk);
        region_req    = 8'd0;
        lane_access   = 8'd0;
        merge_busy    = 1'b0;
        event_busy    = 1'b0;
        reply_pending = 1'b0;
        repeat (5) @(negedge clk);
        scan_en = 1'b1;
        repeat (20) @(negedge clk);
        scan_en = 1'b0;
        repeat (10) @(posedge clk);

        $display("checks: %0d, errors: %0d", checks, errors);
        if (errors == 0 && checks > 10000)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
