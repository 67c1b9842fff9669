// ==========================================================================
// hca_event_path_tb.sv  packet building, buffer, output FIFO and resets
// ==========================================================================

`timescale 1ns/1ps

module hca_event_path_tb;

    localparam real    HALF_PERIOD     = 0.446;
    localparam real    TX_HALF_PERIOD  = 0.78125;
    localparam integer LAG             = 3;
    localparam integer WATCHDOG_CYCLES = 300000;

    // ----------------------------------------------------------------------
    // Clocks, resets and errors
    // ----------------------------------------------------------------------

    reg clk_aon = 1'b0;
    reg txclk = 1'b0;
    reg rst_n = 1'b0;
    reg txclk_rst_n = 1'b0;
    reg gate_enable = 1'b1;

    always #(HALF_PERIOD) clk_aon = ~clk_aon;

    initial begin
        #0.2;
        forever #(TX_HALF_PERIOD) txclk = ~txclk;
    end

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

    task automatic check(input bit condition, input string message);
        checks = checks + 1;
        if (!condition)
            fail(message);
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
    reg  [63:0]  root_data = 64'd0;
    reg  [2:0]   root_lane = 3'd0;
    reg          root_valid = 1'b0;
    wire         root_ready;
    reg  [7:0]   root_done = 8'd0;
    reg  [7:0]   trunc_valid = 8'd0;
    reg  [63:0]  trunc_tag = 64'd0;
    reg          reply_valid = 1'b0;
    wire         reply_ready;
    reg  [3:0]   reply_status = 4'd0;
    reg  [7:0]   reply_id = 8'd0;
    reg  [3:0]   reply_unit = 4'd0;
    reg  [7:0]   reply_addr = 8'd0;
    reg  [31:0]  reply_data = 32'd0;
    wire [15:0]  lost_events;
    wire         busy;
    wire [63:0]  out_data;
    wire         out_valid;
    reg          out_ready = 1'b0;

    hca_event_path dut (
        .clk          (clk),
        .clk_aon      (clk_aon),
        .rst_n        (rst_n),
        .scan_mode    (1'b0),
        .close_tag    (close_tag),
        .root_data    (root_data),
        .root_lane    (root_lane),
        .root_valid   (root_valid),
        .root_ready   (root_ready),
        .root_done    (root_done),
        .trunc_valid  (trunc_valid),
        .trunc_tag    (trunc_tag),
        .reply_valid  (reply_valid),
        .reply_ready  (reply_ready),
        .reply_status (reply_status),
        .reply_id     (reply_id),
        .reply_unit   (reply_unit),
        .reply_addr   (reply_addr),
        .reply_data   (reply_data),
        .lost_events  (lost_events),
        .busy         (busy),
        .txclk        (txclk),
        .txclk_rst_n  (txclk_rst_n),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_ready    (out_ready)
    );

    // ----------------------------------------------------------------------
    // CRC-32 as zlib computes it, bit by bit
    // ----------------------------------------------------------------------

    function automatic [31:0] crc_word(input [31:0] crc, input [63:0] word);
        for (int i = 0; i < 64; i++)
            crc = (crc[0] ^ word[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        return crc;
    endfunction

    // ----------------------------------------------------------------------
    // Reference model
    // ----------------------------------------------------------------------

    // Tags are counted without wrapping here. A tag joins the expected event
    // list when the root's done tag passes it, if it had records or a
    // report that arrived while it was live.
    logic [63:0] event_records  [int][$];
    bit          event_reported [int];
    int          event_order    [$];

    logic [63:0] root_queue_data [$];
    int          root_queue_tag  [$];
    logic [2:0]  root_queue_lane [$];

    int          report_tag  [$];
    int          report_lane [$];
    int          report_due  [$];
    int          recent_tag  [$];
    int          recent_cycle[$];

    logic [63:0] reply_queue   [$];
    logic [63:0] reply_sent    [int];

    int     bunch_abs = 0;
    int     done_abs = 0;
    int     bunch_period = 28;
    int     bunch_phase = 0;
    bit     bunch_running = 1'b0;
    bit     activity = 1'b0;
    int     records_per_tag = 0;
    int     report_percent = 0;
    int     record_seq = 0;
    int     ready_percent = 100;
    int     epoch = 0;

    // A write that moves close_tag back is modelled as a shift between the
    // absolute tags of the model and the 8-bit tags at the ports. Each tag
    // keeps the port value that its records and reports carried.
    int     tag_shift = 0;
    int     event_port_tag [int];

    function automatic [7:0] port_tag(input int tag);
        return 8'(tag - tag_shift);
    endfunction

    int     missing_events = 0;
    int     lost_in_headers = 0;
    int     received_events = 0;
    int     received_replies = 0;
    int     truncated_events = 0;
    int     lane_trunc_events = 0;
    int     zero_events = 0;
    int     aborted_packets = 0;

    task automatic add_records(input int tag, input int count);
        logic [63:0] data;
        logic [2:0]  lane;
        for (int i = 0; i < count; i++) begin
            data = {record_seq[31:0], 24'($urandom), port_tag(tag)};
            lane = 3'($urandom);
            record_seq = record_seq + 1;
            root_queue_data.push_back(data);
            root_queue_tag.push_back(tag);
            root_queue_lane.push_back(lane);
            event_records[tag].push_back({data[63:8], 5'd0, lane});
            event_port_tag[tag] = port_tag(tag);
        end
    endtask

    task automatic add_report(input int tag, input int lane, input int due);
        report_tag.push_back(tag);
        report_lane.push_back(lane);
        report_due.push_back(due);
    endtask

    task automatic add_reply();
        logic [63:0] reply;
        reply = {8'd0, 4'($urandom % 4), 4'($urandom), 8'($urandom), 32'($urandom)};
        reply_queue.push_back(reply);
    endtask

    // ----------------------------------------------------------------------
    // Stimulus on cclk
    // ----------------------------------------------------------------------

    logic [7:0] next_reply_id = 8'd0;
    bit         reply_loaded = 1'b0;

    always @(posedge clk_aon) begin
        int  done_new;
        bit  gate_on;
        bit  port_busy [8];
        gate_on = u_gate.enable_latched;

        // bunches and their records
        if (bunch_running) begin
            if (bunch_phase >= bunch_period - 1) begin
                bunch_phase <= 0;
                bunch_abs = bunch_abs + 1;
                if (records_per_tag > 0)
                    add_records(bunch_abs, $urandom % (records_per_tag + 1));
                if (($urandom % 100) < report_percent)
                    add_report(bunch_abs, $urandom % 8, cycle + ($urandom % ((LAG - 1) * bunch_period + 1)));
            end else begin
                bunch_phase <= bunch_phase + 1;
            end
        end

        // record source
        if (gate_on && root_valid && root_ready && rst_n) begin
            void'(root_queue_data.pop_front());
            void'(root_queue_tag.pop_front());
            void'(root_queue_lane.pop_front());
        end
        root_valid <= rst_n && root_queue_tag.size() != 0;
        if (root_queue_tag.size() != 0) begin
            root_data <= root_queue_data[0];
            root_lane <= root_queue_lane[0];
        end

        // truncation reports, one a lane a cycle, only while the clock runs
        trunc_valid <= 8'd0;
        for (int port = 0; port < 8; port++)
            port_busy[port] = 1'b0;
        if (rst_n && gate_on && gate_enable) begin
            for (int i = 0; i < report_tag.size(); i++) begin
                if (report_due[i] <= cycle && !port_busy[report_lane[i]]) begin
                    port_busy[report_lane[i]] = 1'b1;
                    trunc_valid[report_lane[i]] <= 1'b1;
                    trunc_tag[8*report_lane[i] +: 8] <= port_tag(report_tag[i]);
                    if (report_tag[i] > done_abs) begin
                        event_reported[report_tag[i]] = 1'b1;
                        event_port_tag[report_tag[i]] = port_tag(report_tag[i]);
                    end
                    recent_tag.push_back(report_tag[i]);
                    recent_cycle.push_back(cycle);
                    report_tag.delete(i);
                    report_lane.delete(i);
                    report_due.delete(i);
                    i = i - 1;
                end
            end
        end

        // replies
        if (!rst_n) begin
            reply_loaded = 1'b0;
            reply_valid <= 1'b0;
        end else if (gate_on && reply_valid && reply_ready) begin
            reply_sent[reply_id] = {reply_status, reply_id, reply_unit, reply_addr, reply_data, 8'd0};
            void'(reply_queue.pop_front());
            reply_loaded = 1'b0;
            reply_valid <= 1'b0;
        end
        if (rst_n && !reply_loaded && reply_queue.size() != 0) begin
            reply_status <= reply_queue[0][55:52];
            reply_id     <= next_reply_id;
            reply_unit   <= reply_queue[0][51:48];
            reply_addr   <= reply_queue[0][47:40];
            reply_data   <= reply_queue[0][39:8];
            reply_valid  <= 1'b1;
            reply_loaded = 1'b1;
            next_reply_id = next_reply_id + 8'd1;
        end

        // root done tag, held before every queued record and pending report
        done_new = bunch_abs - LAG;
        if (root_queue_tag.size() != 0 && root_queue_tag[0] - 1 < done_new)
            done_new = root_queue_tag[0] - 1;
        for (int i = 0; i < report_tag.size(); i++)
            if (report_tag[i] - 1 < done_new)
                done_new = report_tag[i] - 1;

        // The tree's done registers put four cycles between a lane's
        // report and the root's done tag. The bench leaves only two.
        while (recent_tag.size() != 0 && recent_cycle[0] + 2 <= cycle) begin
            void'(recent_tag.pop_front());
            void'(recent_cycle.pop_front());
        end
        for (int i = 0; i < recent_tag.size(); i++)
            if (recent_tag[i] - 1 < done_new)
                done_new = recent_tag[i] - 1;
        while (done_abs < done_new) begin
            done_abs = done_abs + 1;
            if (event_records.exists(done_abs) || event_reported.exists(done_abs))
                event_order.push_back(done_abs);
        end
        root_done <= port_tag(done_abs);
        close_tag <= port_tag(done_abs);

        gate_enable <= ~rst_n | busy | activity | (root_queue_tag.size() != 0) | (reply_queue.size() != 0) | (report_tag.size() != 0);
    end

    // ----------------------------------------------------------------------
    // Receiver on txclk
    // ----------------------------------------------------------------------

    localparam int RX_HEADER  = 0;
    localparam int RX_PAYLOAD = 1;
    localparam int RX_TRAILER = 2;
    localparam int RX_PAD     = 3;

    int          rx_state = RX_HEADER;
    logic [63:0] rx_header;
    logic [63:0] rx_payload [$];
    logic [31:0] rx_crc;
    int          rx_count;
    int          rx_epoch;
    bit          rx_aborted;
    bit          rx_after_reset = 1'b0;
    int          tx_cycle = 0;

    always @(posedge txclk) begin
        tx_cycle <= tx_cycle + 1;
        out_ready <= ($urandom % 100) < ready_percent;
    end

    task automatic match_event();
        int tag;
        int count;
        int expected;
        tag = -1;
        while (event_order.size() != 0) begin
            tag = event_order.pop_front();
            if (event_port_tag[tag] == rx_header[55:48])
                break;
            missing_events = missing_events + 1;
            if (verbose)
                $display("missing tag %0d (%0d records, reported %0d) before %0d", tag,
                         event_records.exists(tag) ? event_records[tag].size() : 0,
                         event_reported.exists(tag), rx_header[55:48]);
            tag = -1;
        end
        if (tag < 0) begin
            fail($sformatf("event of tag %0d not expected", rx_header[55:48]));
            return;
        end
        count = rx_header[47:36];
        expected = event_records.exists(tag) ? event_records[tag].size() : 0;
        check(rx_header[59] == event_reported.exists(tag),
              $sformatf("tag %0d lane_trunc %0d", tag, rx_header[59]));
        if (rx_header[58])
            check(count < expected, $sformatf("tag %0d buffer_trunc with %0d of %0d records", tag, count, expected));
        else
            check(count == expected, $sformatf("tag %0d has %0d records, %0d expected", tag, count, expected));
        for (int i = 0; i < count && i < expected; i++)
            check(rx_payload[i] == event_records[tag][i],
                  $sformatf("tag %0d record %0d is %h, %h expected", tag, i, rx_payload[i], event_records[tag][i]));
        lost_in_headers = lost_in_headers + rx_header[35:20];
        received_events = received_events + 1;
        truncated_events = truncated_events + rx_header[58];
        lane_trunc_events = lane_trunc_events + rx_header[59];
        zero_events = zero_events + (count == 0);
    endtask

    task automatic match_reply();
        logic [63:0] sent;
        if (!reply_sent.exists(rx_header[55:48])) begin
            fail($sformatf("reply %0d not expected", rx_header[55:48]));
            return;
        end
        sent = reply_sent[rx_header[55:48]];
        reply_sent.delete(rx_header[55:48]);
        check(rx_header == {4'hC, sent[63:60], sent[59:52], 12'd1, sent[51:48], 24'd0, sent[47:40]},
              $sformatf("reply header %h", rx_header));
        check(rx_payload[0] == {32'd0, sent[39:8]}, $sformatf("reply payload %h", rx_payload[0]));
        received_replies = received_replies + 1;
    endtask

    task automatic packet_done();
        if (rx_aborted) begin
            aborted_packets = aborted_packets + 1;
        end else if (rx_epoch == epoch) begin
            if (rx_header[63:60] == 4'hE)
                match_event();
            else
                match_reply();
        end
        rx_state = RX_HEADER;
    endtask

    // No word is offered at an edge while txclk_rst_n is low, and only a
    // txclk reset may withdraw an offer. The serializer drops the partial
    // packet at such an edge, since the block sends it again.
    int          tx_reset_edges = 0;
    bit          offer_held = 1'b0;
    logic [63:0] offer_data;

    always @(posedge txclk) begin
        logic [63:0] word;
        if (offer_held && txclk_rst_n)
            check(out_valid && out_data == offer_data,
                  $sformatf("offered word %h withdrawn", offer_data));
        offer_held = out_valid && !out_ready;
        offer_data = out_data;
        if (out_valid && out_ready) begin
            word = out_data;
            case (rx_state)
                RX_HEADER: begin
                    check(word[63:60] == 4'hE || word[63:60] == 4'hC,
                          $sformatf("%sword %h is not a header", rx_after_reset ? "first " : "", word));
                    rx_after_reset = 1'b0;
                    rx_header = word;
                    rx_count = word[47:36];
                    rx_crc = crc_word(32'hffffffff, word);
                    rx_payload.delete();
                    rx_epoch = epoch;
                    rx_aborted = 1'b0;
                    rx_state = (rx_count == 0) ? RX_TRAILER : RX_PAYLOAD;
                end
                RX_PAYLOAD: begin
                    rx_payload.push_back(word);
                    rx_crc = crc_word(rx_crc, word);
                    if (rx_payload.size() == rx_count)
                        rx_state = RX_TRAILER;
                end
                RX_TRAILER: begin
                    check(word[55:48] == rx_header[55:48], "trailer tag differs from header");
                    check(word[62:56] == 7'd0 && word[47:32] == 16'd0, $sformatf("trailer %h", word));
                    if (word[63]) begin
                        rx_aborted = 1'b1;
                        check(word[31:0] == 32'd0, "abort trailer with a CRC");
                    end else begin
                        check(word[31:0] == ~rx_crc,
                              $sformatf("CRC %h, %h expected, header %h", word[31:0], ~rx_crc, rx_header));
                    end
                    if (rx_count % 2 == 1)
                        rx_state = RX_PAD;
                    else
                        packet_done();
                end
                default: begin
                    check(word == 64'd0, "pad word not zero");
                    packet_done();
                end
            endcase
        end
        if (!txclk_rst_n) begin
            tx_reset_edges = tx_reset_edges + 1;
            check(!out_valid, $sformatf("out_valid high at edge %0d of a txclk reset", tx_reset_edges));
            rx_state = RX_HEADER;
            rx_after_reset = 1'b1;
        end else begin
            tx_reset_edges = 0;
        end
    end

    // out_valid and out_data come from flops, so they hold still between
    // txclk edges. The one exception is out_valid, which falls at once when
    // txclk_rst_n falls in the middle of a cycle.
    bit          edge_valid;
    logic [63:0] edge_data;
    bit          reset_fell;

    always @(negedge txclk_rst_n) reset_fell = 1'b1;

    always @(posedge txclk) begin
        #0.05;
        edge_valid = out_valid;
        edge_data  = out_data;
        reset_fell = 1'b0;
    end

    always @(negedge txclk) begin
        bit dropped;
        #0.7;
        dropped = reset_fell && !txclk_rst_n && edge_valid && !out_valid;
        check(dropped || (out_valid == edge_valid && (!edge_valid || out_data == edge_data)),
              $sformatf("out_valid or out_data changed between txclk edges, txclk_rst_n %0d", txclk_rst_n));
    end

    // ----------------------------------------------------------------------
    // Sequencing
    // ----------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_aon);
    endtask

    task automatic traffic(input int bunches, input int period, input int records, input int reports,
                           input int replies);
        bunch_period = period;
        records_per_tag = records;
        report_percent = reports;
        activity = 1'b1;
        bunch_running = 1'b1;
        repeat (bunches) begin
            wait_cycles(period);
            if (($urandom % 100) < replies)
                add_reply();
        end
        records_per_tag = 0;
        report_percent = 0;
    endtask

    // Runs the bunch counter on with no new work until every tag is
    // finished, the event path is idle and the last packet has left.
    task automatic drain(input int limit);
        int waited;
        int quiet;
        waited = 0;
        quiet = 0;
        bunch_period = 4;
        while (quiet < 40 && waited < limit) begin
            @(posedge clk_aon);
            waited = waited + 1;
            if (!busy && root_queue_tag.size() == 0 && report_tag.size() == 0 && reply_queue.size() == 0
                && rx_state == RX_HEADER && !out_valid && done_abs >= bunch_abs - LAG)
                quiet = quiet + 1;
            else
                quiet = 0;
        end
        check(waited < limit, "event path did not drain");
        activity = 1'b0;
        bunch_running = 1'b0;
        wait_cycles(20);
    endtask

    // Every expected event either arrived whole or is counted as lost, in
    // a header's lost count or in LOST_EVENTS.
    task automatic check_accounting(input string name);
        missing_events = missing_events + event_order.size();
        if (verbose)
            foreach (event_order[i])
                $display("not received: tag %0d (%0d records, reported %0d), done %0d, bunch %0d", event_order[i],
                         event_records.exists(event_order[i]) ? event_records[event_order[i]].size() : 0,
                         event_reported.exists(event_order[i]), done_abs, bunch_abs);
        event_order.delete();
        $display("%s: events %0d, missing %0d, lost in headers %0d, LOST_EVENTS %0d, truncated %0d, replies %0d",
                 name, received_events, missing_events, lost_in_headers, lost_events, truncated_events,
                 received_replies);
        check(missing_events + stale_lost == lost_in_headers + lost_events,
              $sformatf("%s: %0d events missing, %0d stale records, %0d counted lost", name, missing_events,
                        stale_lost, lost_in_headers + lost_events));
        check(reply_sent.size() == 0, $sformatf("%s: %0d replies not received", name, reply_sent.size()));
        reply_sent.delete();
    endtask

    task automatic clear_model();
        root_queue_data.delete();
        root_queue_tag.delete();
        root_queue_lane.delete();
        report_tag.delete();
        report_lane.delete();
        report_due.delete();
        recent_tag.delete();
        recent_cycle.delete();
        reply_queue.delete();
        reply_sent.delete();
        event_order.delete();
        event_records.delete();
        event_reported.delete();
        event_port_tag.delete();
        missing_events = 0;
        lost_in_headers = 0;
        stale_lost = 0;
    endtask

    task automatic pulse_txclk_reset(input int tx_cycles);
        @(posedge txclk);
        #0.3;
        txclk_rst_n = 1'b0;
        repeat (tx_cycles) @(posedge txclk);
        #0.5;
        txclk_rst_n = 1'b1;
    endtask

    int seed;
    bit verbose = 1'b0;
    int edges_before;
    int aborts_before;
    int missing_before;
    int rx_before;
    int lost_before;
    int stale_lost = 0;
    int stale_tag;
    int stale_count;
    int open_tag;
    int back_steps [3] = '{23, 52, 40};
    int stale_offsets [3] = '{1, 11, 22};
    int report_only_tag;
    bit saw_busy;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        verbose = $test$plusargs("verbose");

        // ------------------------------------------------------------------
        // Reference CRC against zlib
        // ------------------------------------------------------------------

        check(~crc_word(crc_word(32'hffffffff, 64'h0706050403020100), 64'h0f0e0d0c0b0a0908) == 32'hcecee288,
              "bench CRC differs from zlib crc32 of bytes 0 to 15");
        check(~crc_word(crc_word(32'hffffffff, 64'he000120003000000), 64'h0123456789abcdef) == 32'hbcc4e654,
              "bench CRC differs from zlib crc32 of a header and a record");

        // ------------------------------------------------------------------
        // Reset, then normal framing with replies
        // ------------------------------------------------------------------

        bunch_abs = 100;
        done_abs = bunch_abs - LAG;
        root_done = 8'(done_abs);
        close_tag = 8'(done_abs);
        wait_cycles(10);
        txclk_rst_n = 1'b1;
        wait_cycles(4);
        rst_n = 1'b1;
        add_reply();

        $display("framing: events, zero-record events and replies");
        ready_percent = 70;
        traffic(80, 28, 5, 15, 30);
        drain(20000);
        check_accounting("framing");
        check(missing_events == 0, "events lost with an empty buffer");

        // ------------------------------------------------------------------
        // Case 4: a tag reused 256 bunches later keeps no stale flag
        // ------------------------------------------------------------------

        $display("case 4: report-only tag, late report, tag reused 256 bunches later");
        report_only_tag = bunch_abs + 1;
        activity = 1'b1;
        bunch_period = 4;
        bunch_running = 1'b1;
        add_report(report_only_tag, 3, cycle + 2);
        add_report(report_only_tag, 6, cycle + 3);
        while (done_abs < report_only_tag + 4)
            wait_cycles(1);
        wait_cycles(30);
        add_report(report_only_tag, 5, cycle);
        add_report(report_only_tag + 1, 2, cycle);
        while (bunch_abs < report_only_tag + 255)
            wait_cycles(1);
        records_per_tag = 3;
        while (bunch_abs < report_only_tag + 258)
            wait_cycles(1);
        records_per_tag = 0;
        drain(20000);
        check(!event_reported.exists(report_only_tag + 256), "model marked the reused tag");
        check_accounting("case 4");
        check(lane_trunc_events > 0 && zero_events > 0, "no zero-record truncated event seen");

        // ------------------------------------------------------------------
        // close_tag moved back on a quiet path
        // ------------------------------------------------------------------

        // The cursor first catches up with the done tag. Every step is then
        // taken while the buffer clock is stopped, so busy must wake it for
        // the cursor to follow. In the last step the first records of the
        // next tag follow the move at once and must be held, not dropped.
        $display("close_tag back by 23, 52 and 40 bunches on a quiet path");
        foreach (back_steps[step]) begin
            missing_before = missing_events;
            lost_before = lost_in_headers + lost_events;
            activity = 1'b1;
            wait_cycles(10);
            activity = 1'b0;
            wait_cycles(10);
            check(dut.u_builder.cursor_q == port_tag(done_abs + 1), "cursor not after the done tag before the move");
            edges_before = gated_edges;
            wait_cycles(10);
            check(gated_edges == edges_before, "buffer clock not stopped before the move");
            tag_shift = tag_shift + back_steps[step];
            if (step == 2) begin
                activity = 1'b1;
                add_records(done_abs + 1, 3);
            end
            wait_cycles(12);
            check(step == 2 || dut.u_builder.cursor_q == port_tag(done_abs + 1),
                  $sformatf("cursor %0d did not follow the done tag %0d back by %0d", dut.u_builder.cursor_q,
                            port_tag(done_abs), back_steps[step]));
            traffic(12, 28, 5, 10, 10);
            drain(20000);
            check_accounting($sformatf("back by %0d", back_steps[step]));
            check(missing_events == missing_before,
                  $sformatf("%0d events lost after a move back by %0d", missing_events - missing_before,
                            back_steps[step]));
            check(lost_in_headers + lost_events == lost_before,
                  $sformatf("lost count rose by %0d after a move back by %0d",
                            lost_in_headers + lost_events - lost_before, back_steps[step]));
        end

        // ------------------------------------------------------------------
        // close_tag moved back while an event is open
        // ------------------------------------------------------------------

        // The open event keeps the cursor, so the records of the tags that
        // come round again before it are dropped and counted. The event is
        // written once the done tag reaches it again.
        $display("close_tag back by 23 bunches while an event is open");
        lost_before = lost_in_headers + lost_events;
        rx_before = received_events;
        open_tag = done_abs + 1;
        activity = 1'b1;
        add_records(open_tag, 3);
        wait_cycles(30);
        check(dut.u_builder.state == 3'd1 && dut.u_builder.cursor_q == port_tag(open_tag), "event not open");
        tag_shift = tag_shift + 23;
        wait_cycles(12);
        check(dut.u_builder.cursor_q == event_port_tag[open_tag], "cursor left the open event");
        stale_count = 0;
        foreach (stale_offsets[i]) begin
            stale_tag = open_tag + stale_offsets[i];
            for (int j = 0; j <= i; j++) begin
                root_queue_data.push_back({32'hbac00000 + stale_count, 24'd0, port_tag(stale_tag)});
                root_queue_tag.push_back(stale_tag);
                root_queue_lane.push_back(3'(j));
                stale_count = stale_count + 1;
            end
        end
        wait_cycles(60);
        check(lost_in_headers + lost_events == lost_before + stale_count,
              $sformatf("%0d records of finished tags counted %0d lost events", stale_count,
                        lost_in_headers + lost_events - lost_before));
        stale_lost = stale_lost + stale_count;
        check(received_events == rx_before, "open event written before the done tag came round");
        bunch_period = 4;
        bunch_running = 1'b1;
        while (done_abs < open_tag + 25)
            wait_cycles(1);
        wait_cycles(200);
        check(received_events == rx_before + 1, "open event not written after the done tag came round");
        traffic(10, 28, 4, 10, 10);
        drain(20000);
        check_accounting("back while open");

        // ------------------------------------------------------------------
        // A record of a tag that the builder has finished
        // ------------------------------------------------------------------

        $display("stale records: tag already finished");
        lost_before = lost_events;
        stale_tag = done_abs - 8'(port_tag(done_abs) - (dut.u_builder.cursor_q - 8'd2));
        for (int i = 0; i < 2; i++) begin
            root_queue_data.push_back({32'hdead0000 + i, 24'd0, port_tag(stale_tag)});
            root_queue_tag.push_back(stale_tag);
            root_queue_lane.push_back(3'd1);
        end
        wait_cycles(60);
        check(lost_events == lost_before + 2,
              $sformatf("stale records counted %0d lost events, 2 expected", lost_events - lost_before));
        stale_lost = stale_lost + 2;
        add_reply();
        traffic(10, 28, 3, 10, 0);
        drain(20000);
        check_accounting("stale records");

        // ------------------------------------------------------------------
        // Buffer full: output stopped under heavy traffic, one huge event
        // ------------------------------------------------------------------

        $display("buffer full: output stopped, heavy traffic, an event larger than the buffer");
        ready_percent = 0;
        traffic(150, 14, 16, 10, 20);
        add_records(bunch_abs + 1, 2100);
        traffic(4, 28, 0, 0, 0);
        wait_cycles(2400);
        traffic(40, 14, 16, 10, 0);
        ready_percent = 90;
        drain(60000);
        check_accounting("buffer full");
        check(truncated_events > 0, "no event was truncated");
        check(missing_events > 0, "no event was lost");

        // ------------------------------------------------------------------
        // A reply waiting while the buffer is full
        // ------------------------------------------------------------------

        $display("reply waiting while the buffer is full");
        ready_percent = 0;
        add_records(bunch_abs + 1, 2100);
        traffic(4, 28, 0, 0, 0);
        wait_cycles(2400);
        check(!dut.u_builder.room_two, "buffer not full");
        add_reply();
        wait_cycles(600);
        check(reply_queue.size() == 1 && reply_valid, "reply taken while the buffer is full");
        ready_percent = 90;
        drain(60000);
        check_accounting("reply while full");

        // ------------------------------------------------------------------
        // txclk reset in mid-traffic
        // ------------------------------------------------------------------

        $display("txclk reset in mid-traffic");
        missing_before = missing_events;
        ready_percent = 85;
        fork
            traffic(90, 28, 6, 10, 20);
            begin
                wait_cycles(500);
                pulse_txclk_reset(7);
                wait_cycles(700);
                pulse_txclk_reset(3);
                wait_cycles(600);
                pulse_txclk_reset(12);
                add_records(bunch_abs + 1, 16);
                wait_until_mid_packet();
                pulse_txclk_reset(5);
            end
        join
        drain(30000);
        check_accounting("txclk reset");
        check(missing_events == missing_before, "events lost to a txclk reset");

        // ------------------------------------------------------------------
        // txclk reset with several packets waiting in the output FIFO
        // ------------------------------------------------------------------

        $display("txclk reset with the output FIFO full of short packets");
        missing_before = missing_events;
        ready_percent = 0;
        fork
            traffic(30, 28, 1, 30, 40);
            begin
                wait_cycles(200);
                ready_percent = 100;
                wait_until_sent(3);
                ready_percent = 0;
            end
        join
        wait_cycles(200);
        check(dut.u_fifo.write_count == 4'd8, $sformatf("output FIFO holds %0d words at the reset",
                                                       dut.u_fifo.write_count));
        rx_before = received_events + received_replies;
        pulse_txclk_reset(4);
        wait_cycles(100);
        ready_percent = 60;
        drain(30000);
        check_accounting("FIFO rewind");
        check(missing_events == missing_before, "events lost to a txclk reset with a full FIFO");
        check(received_events + received_replies > rx_before + 4, "too few packets after the rewind");

        // ------------------------------------------------------------------
        // Case 2: txclk reset alone while the event path clock is stopped
        // ------------------------------------------------------------------

        $display("case 2: txclk reset alone while the buffer clock is stopped");
        wait_cycles(20);
        edges_before = gated_edges;
        wait_cycles(40);
        check(gated_edges == edges_before && !busy, "buffer clock not stopped while idle");
        pulse_txclk_reset(6);
        saw_busy = 1'b0;
        repeat (60) begin
            @(posedge clk_aon);
            saw_busy = saw_busy | busy;
        end
        check(saw_busy, "busy not raised by a txclk reset alone");
        check(gated_edges > edges_before + 3, "buffer clock did not run for the FIFO reset");
        wait_cycles(100);
        check(!busy, "busy stuck after the FIFO reset");
        add_reply();
        traffic(20, 28, 4, 10, 20);
        drain(20000);
        check_accounting("case 2");

        // ------------------------------------------------------------------
        // Case 3: cclk reset alone during a partly sent packet
        // ------------------------------------------------------------------

        $display("case 3: cclk reset alone during a partly sent packet");
        aborts_before = aborted_packets;
        ready_percent = 25;
        fork
            traffic(30, 28, 24, 0, 0);
            begin
                wait_until_mid_packet();
                @(posedge clk_aon);
                rst_n <= 1'b0;
                epoch = epoch + 1;
                clear_model();
                wait_cycles(8);
                rst_n <= 1'b1;
            end
        join
        records_per_tag = 0;
        ready_percent = 90;
        drain(30000);
        check(aborted_packets > aborts_before, "no abort trailer after a cclk reset");
        check_accounting("case 3");

        // ------------------------------------------------------------------
        // cclk reset while a header is offered and not accepted
        // ------------------------------------------------------------------

        $display("cclk reset while a header waits on out_ready");
        aborts_before = aborted_packets;
        ready_percent = 0;
        traffic(8, 28, 3, 0, 0);
        wait_cycles(200);
        @(posedge txclk);
        check(out_valid && rx_state == RX_HEADER && out_data[63:60] == 4'hE, "no header waiting on out_ready");
        @(posedge clk_aon);
        rst_n <= 1'b0;
        epoch = epoch + 1;
        clear_model();
        wait_cycles(8);
        rst_n <= 1'b1;
        wait_cycles(100);
        ready_percent = 70;
        drain(30000);
        check(aborted_packets == aborts_before + 1, "held header not completed as an aborted packet");
        check_accounting("held header");

        ready_percent = 80;
        add_reply();
        traffic(30, 28, 6, 10, 20);
        drain(20000);
        check_accounting("after cclk reset");

        $display("events %0d, replies %0d, aborted %0d, cycles %0d, checks %0d, errors %0d",
                 received_events, received_replies, aborted_packets, cycle, checks, errors);
        if (errors == 0)
            $display("UNIT PASS");
        else
            $display("UNIT FAIL");
        $finish;
    end

    task automatic wait_until_sent(input int words);
        int sent;
        sent = 0;
        while (sent < words) begin
            @(posedge txclk);
            if (out_valid && out_ready)
                sent = sent + 1;
        end
    endtask

    task automatic wait_until_mid_packet();
        int waited;
        waited = 0;
        while (!(rx_state == RX_PAYLOAD && rx_payload.size() >= 2 && rx_count - rx_payload.size() >= 4)
               && waited < 20000) begin
            @(posedge txclk);
            waited = waited + 1;
        end
        check(waited < 20000, "no packet long enough to cut");
    endtask

endmodule
