// ==========================================================================
// hca_merge_tree_tb.sv  merge tree ordering, lane numbers and done tags
// ==========================================================================

`timescale 1ns/1ps

module hca_merge_tree_tb;

    localparam real    HALF_PERIOD     = 0.446;
    localparam integer BUNCH           = 28;
    localparam integer LATENCY         = 8;
    localparam integer WATCHDOG_CYCLES = 60000;

    // ----------------------------------------------------------------------
    // Clocks, reset and errors
    // ----------------------------------------------------------------------

    reg clk_aon = 1'b0;
    reg rst_n = 1'b0;
    reg gate_enable = 1'b1;

    always #(HALF_PERIOD) clk_aon = ~clk_aon;

    // Gated as the regional gate does it: enable registered, then latched.
    wire clk;

    ICGx4_ASAP7_75t_L u_gate (
        .CLK  (clk_aon),
        .ENA  (gate_enable),
        .SE   (1'b0),
        .GCLK (clk)
    );

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;
    integer gated_edges = 0;

    always @(posedge clk_aon) cycle <= cycle + 1;
    always @(posedge clk) gated_edges <= gated_edges + 1;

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

    reg  [7:0]   close_tag = 8'd0;
    reg  [511:0] lane_data = 512'd0;
    reg  [7:0]   lane_valid = 8'd0;
    wire [7:0]   lane_ready;
    reg  [63:0]  lane_done = 64'd0;
    wire [63:0]  root_data;
    wire [2:0]   root_lane;
    wire         root_valid;
    reg          root_ready = 1'b0;
    wire [7:0]   root_done;
    wire         busy;

    hca_merge_tree dut (
        .clk        (clk),
        .clk_aon    (clk_aon),
        .rst_n      (rst_n),
        .close_tag  (close_tag),
        .lane_data  (lane_data),
        .lane_valid (lane_valid),
        .lane_ready (lane_ready),
        .lane_done  (lane_done),
        .root_data  (root_data),
        .root_lane  (root_lane),
        .root_valid (root_valid),
        .root_ready (root_ready),
        .root_done  (root_done),
        .busy       (busy)
    );

    // ----------------------------------------------------------------------
    // Tag arithmetic
    // ----------------------------------------------------------------------

    function automatic bit at_or_before(input [7:0] a, input [7:0] b);
        reg [7:0] difference;
        difference = b - a;
        return difference < 8'd128;
    endfunction

    function automatic [7:0] older(input [7:0] a, input [7:0] b);
        return at_or_before(a, b) ? a : b;
    endfunction

    // ----------------------------------------------------------------------
    // Lane models
    // ----------------------------------------------------------------------

    // Each lane sends its queue in tag order. A record becomes available at
    // its cycle or, at the latest, a few cycles after close_tag reaches its
    // tag. The lane's done tag is close_tag, held back to just before the
    // oldest record it has not sent yet.
    integer queue_tag   [8][$];
    integer queue_ready [8][$];
    integer queue_seq   [8][$];
    integer next_seq    [8];
    integer received_seq[8];
    integer sent_total = 0;
    integer received_total = 0;
    reg     bunch_running = 1'b0;
    integer bunch_phase = 0;
    reg [7:0] max_done_seen;
    reg [7:0] last_root_tag;
    reg       root_seen = 1'b0;
    integer   ready_percent = 100;
    integer   rate_first = -1;
    integer   rate_last = 0;
    integer   rate_records = 0;
    real      rate;
    integer   close_change_cycle = 0;

    task automatic add_record(input integer lane, input integer tag, input integer ready_cycle);
        queue_tag[lane].push_back(tag & 255);
        queue_ready[lane].push_back(ready_cycle);
        queue_seq[lane].push_back(next_seq[lane]);
        next_seq[lane] = next_seq[lane] + 1;
        sent_total = sent_total + 1;
    endtask

    function automatic bit lanes_pending();
        for (int lane = 0; lane < 8; lane++)
            if (queue_tag[lane].size() != 0)
                return 1'b1;
        return 1'b0;
    endfunction

    always @(posedge clk_aon) begin
        reg [7:0] done_value;
        reg [7:0] head_tag;
        reg       gate_on;
        gate_on = u_gate.enable_latched;

        // bunch counter
        if (bunch_running) begin
            if (bunch_phase == BUNCH - 1) begin
                bunch_phase <= 0;
                close_tag <= close_tag + 8'd1;
                close_change_cycle <= cycle;
            end else begin
                bunch_phase <= bunch_phase + 1;
            end
        end

        // lane transfers on gated edges only
        for (int lane = 0; lane < 8; lane++) begin
            if (gate_on && lane_valid[lane] && lane_ready[lane] && rst_n) begin
                void'(queue_tag[lane].pop_front());
                void'(queue_ready[lane].pop_front());
                void'(queue_seq[lane].pop_front());
            end
        end

        // lane outputs for the next cycle
        for (int lane = 0; lane < 8; lane++) begin
            done_value = close_tag;
            lane_valid[lane] <= 1'b0;
            if (queue_tag[lane].size() != 0) begin
                head_tag = queue_tag[lane][0];
                if (at_or_before(head_tag - 8'd1, close_tag))
                    done_value = head_tag - 8'd1;
                if (rst_n && (cycle >= queue_ready[lane][0] || at_or_before(head_tag, close_tag - 8'd1))) begin
                    lane_valid[lane] <= 1'b1;
                    lane_data[64*lane +: 64] <= {lane[2:0], 29'(queue_seq[lane][0]), 24'h5a5a5a, head_tag};
                end
            end
            lane_done[8*lane +: 8] <= done_value;
        end

        root_ready <= ($urandom % 100) < ready_percent;
        gate_enable <= ~rst_n | (|lane_valid) | busy;
    end

    // ----------------------------------------------------------------------
    // Root checks
    // ----------------------------------------------------------------------

    always @(posedge clk_aon) begin
        reg [2:0]  lane;
        reg [28:0] seq;
        if (rst_n) begin
            // done tag never passes close_tag and never moves back
            checks = checks + 1;
            if (!at_or_before(root_done, close_tag))
                fail($sformatf("root_done %0d passes close_tag %0d", root_done, close_tag));
            if (!at_or_before(max_done_seen, root_done))
                fail($sformatf("root_done moved back from %0d to %0d", max_done_seen, root_done));
            max_done_seen <= root_done;

            if (u_gate.enable_latched && root_valid && root_ready) begin
                lane = root_data[63:61];
                seq  = root_data[60:32];
                checks = checks + 1;
                if (root_lane != lane)
                    fail($sformatf("record of lane %0d arrived as lane %0d", lane, root_lane));
                if (seq != received_seq[lane])
                    fail($sformatf("lane %0d record %0d arrived, %0d expected", lane, seq, received_seq[lane]));
                received_seq[lane] = seq + 1;
                if (at_or_before(root_data[7:0], max_done_seen) || at_or_before(root_data[7:0], root_done))
                    fail($sformatf("record of tag %0d after root_done %0d", root_data[7:0], max_done_seen));
                if (root_seen && !at_or_before(last_root_tag, root_data[7:0]))
                    fail($sformatf("tag %0d after tag %0d", root_data[7:0], last_root_tag));
                last_root_tag <= root_data[7:0];
                root_seen <= 1'b1;
                received_total = received_total + 1;
                if (rate_first < 0)
                    rate_first = cycle;
                rate_last = cycle;
                rate_records = rate_records + 1;
            end
        end else begin
            max_done_seen <= close_tag;
        end
    end

    // ----------------------------------------------------------------------
    // Done tag latency
    // ----------------------------------------------------------------------

    // The packet builder relies on a lane's truncation report arriving
    // before the root's done tag passes the reported tag. Reports are taken
    // in the cycle after they are made, so root_done must lag every lane's
    // done tag by at least three cycles.
    reg [7:0] done_seen [3][8];
    integer   done_history = 0;

    always @(posedge clk_aon) begin
        if (!rst_n) begin
            done_history = 0;
        end else begin
            if (done_history >= 3)
                for (int lane = 0; lane < 8; lane++) begin
                    checks = checks + 1;
                    if (!at_or_before(root_done, done_seen[2][lane]))
                        fail($sformatf("root_done %0d passes lane %0d done tag %0d of three cycles ago",
                                       root_done, lane, done_seen[2][lane]));
                end
            for (int lane = 0; lane < 8; lane++) begin
                done_seen[2][lane] = done_seen[1][lane];
                done_seen[1][lane] = done_seen[0][lane];
                done_seen[0][lane] = lane_done[8*lane +: 8];
            end
            done_history = done_history + 1;
        end
    end

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------

    function automatic integer cycle_of_close(input integer tag_distance);
        return cycle + tag_distance * BUNCH;
    endfunction

    task automatic wait_cycles(input integer count);
        repeat (count) @(posedge clk_aon);
    endtask

    task automatic wait_drained(input integer limit);
        integer waited;
        waited = 0;
        while ((lanes_pending() || busy) && waited < limit) begin
            @(posedge clk_aon);
            waited = waited + 1;
        end
        if (waited >= limit)
            fail("records still pending");
    endtask

    // While the tree is idle its clock is stopped, and root_done must still
    // follow close_tag within the few registers of the done path.
    task automatic check_idle(input integer count);
        integer edges_before;
        wait_cycles(8);
        edges_before = gated_edges;
        repeat (count) begin
            @(posedge clk_aon);
            if (cycle - close_change_cycle > 6) begin
                checks = checks + 1;
                if (root_done != close_tag)
                    fail($sformatf("idle root_done %0d, close_tag %0d", root_done, close_tag));
            end
        end
        checks = checks + 1;
        if (gated_edges != edges_before)
            fail($sformatf("tree clock ran %0d edges while idle", gated_edges - edges_before));
    endtask

    integer seed;
    integer tag;
    integer base;
    integer count;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (int lane = 0; lane < 8; lane++) begin
            next_seq[lane] = 0;
            received_seq[lane] = 0;
        end

        close_tag = 8'd240;
        wait_cycles(6);
        rst_n = 1'b1;
        wait_cycles(4);
        bunch_running = 1'b1;

        // ------------------------------------------------------------------
        // Case 1: lane 0 holds open clusters of tag T without a trailer,
        // lane 1 offers a closed record of T+1, and lane 0 starts closing T
        // only once close_tag has moved on to T+1.
        // ------------------------------------------------------------------

        $display("case 1: lane 0 closes T late, lane 1 offers T+1 early");
        base = close_tag + 3;
        add_record(0, base, cycle_of_close(4) + 4);
        add_record(0, base, cycle_of_close(4) + 6);
        add_record(1, base + 1, cycle + 2);
        add_record(1, base + 2, cycle + 3);
        wait_drained(20 * BUNCH);
        if (received_seq[0] != 2 || received_seq[1] != 2)
            fail("case 1 records missing");
        check_idle(3 * BUNCH);

        // ------------------------------------------------------------------
        // Case 1 with the late lane on the other side of the root
        // ------------------------------------------------------------------

        $display("case 1 across the root: lane 6 late on T, lane 1 on T+1");
        base = close_tag + 2;
        add_record(6, base, cycle_of_close(3) + 3);
        add_record(1, base + 1, cycle + 1);
        add_record(3, base + 1, cycle + 1);
        wait_drained(20 * BUNCH);
        check_idle(2 * BUNCH);

        // ------------------------------------------------------------------
        // All eight lanes in one tag
        // ------------------------------------------------------------------

        $display("all eight lanes in one tag");
        base = close_tag + 2;
        for (int lane = 0; lane < 8; lane++)
            add_record(lane, base, cycle + lane);
        wait_drained(20 * BUNCH);
        check_idle(2 * BUNCH);

        // ------------------------------------------------------------------
        // Random traffic with stalls at the root and two silent lanes
        // ------------------------------------------------------------------

        $display("random traffic, lanes 2 and 5 silent, root stalls");
        ready_percent = 60;
        base = close_tag + 1;
        for (int lane = 0; lane < 8; lane++) begin
            if (lane == 2 || lane == 5)
                continue;
            for (tag = 0; tag < 60; tag++) begin
                count = $urandom % 4;
                for (int record = 0; record < count; record++)
                    add_record(lane, base + tag,
                               cycle + (tag - LATENCY + 1) * BUNCH + ($urandom % ((LATENCY + 1) * BUNCH)));
            end
        end
        wait_drained(80 * BUNCH);
        ready_percent = 100;
        check_idle(3 * BUNCH);

        // ------------------------------------------------------------------
        // Bursts at full rate
        // ------------------------------------------------------------------

        $display("bursts of closed records at full rate");
        base = close_tag + 2;
        for (int lane = 0; lane < 8; lane++)
            for (tag = 0; tag < 6; tag++)
                for (int record = 0; record < 5; record++)
                    add_record(lane, base + tag, cycle + 1);
        wait_drained(40 * BUNCH);
        check_idle(2 * BUNCH);

        // ------------------------------------------------------------------
        // Root rate with every lane busy
        // ------------------------------------------------------------------

        // A lane is taken at most every other cycle, which is as fast as a
        // lane sends. The root must still pass records faster than the
        // output stream carries them (16 words a bunch).
        $display("root rate with eight busy lanes");
        base = close_tag + 2;
        for (int lane = 0; lane < 8; lane++)
            for (tag = 0; tag < 10; tag++)
                for (int record = 0; record < 4; record++)
                    add_record(lane, base + tag, cycle + 1);
        rate_first = -1;
        rate_records = 0;
        wait_drained(40 * BUNCH);
        rate = real'(rate_records) / real'(rate_last - rate_first + 1);
        $display("root rate %0.2f records a cycle over %0d records", rate, rate_records);
        checks = checks + 1;
        if (rate < 16.0 / BUNCH)
            fail($sformatf("root rate %0.2f records a cycle", rate));
        check_idle(2 * BUNCH);

        checks = checks + 1;
        if (received_total != sent_total)
            fail($sformatf("%0d records sent, %0d received", sent_total, received_total));

        $display("records %0d, cycles %0d, checks %0d, errors %0d", received_total, cycle, checks, errors);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

endmodule
