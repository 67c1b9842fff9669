// ==========================================================================
// hca_event_path_flags_tb.sv  lane_trunc while the cursor lags close_tag
// ==========================================================================

`timescale 1ns/1ps

module hca_event_path_flags_tb;

    localparam real    HALF_PERIOD     = 0.446;
    localparam real    TX_HALF_PERIOD  = 0.78125;
    localparam integer STEP_CYCLES     = 6;
    localparam integer WATCHDOG_CYCLES = 200000;

    // ----------------------------------------------------------------------
    // Clocks, resets and errors
    // ----------------------------------------------------------------------

    reg clk = 1'b0;
    reg txclk = 1'b0;
    reg rst_n = 1'b0;
    reg txclk_rst_n = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    initial begin
        #0.2;
        forever #(TX_HALF_PERIOD) txclk = ~txclk;
    end

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;
    integer seed;

    always @(posedge clk) cycle <= cycle + 1;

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

    function automatic integer pick(input integer low, input integer high);
        pick = low + {$random(seed)} % (high - low + 1);
    endfunction

    initial begin
        #(2.0 * HALF_PERIOD * WATCHDOG_CYCLES);
        $display("ERROR: watchdog after %0d cycles", WATCHDOG_CYCLES);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------

    // The buffer clock runs throughout, as it does while lanes carry
    // traffic.
    reg  [7:0]  close_tag = 8'd0;
    reg  [7:0]  root_done = 8'd0;
    reg  [63:0] root_data = 64'd0;
    reg  [2:0]  root_lane = 3'd0;
    reg         root_valid = 1'b0;
    wire        root_ready;
    reg  [7:0]  trunc_valid = 8'd0;
    reg  [63:0] trunc_tag = 64'd0;
    wire        reply_ready;
    wire [15:0] lost_events;
    wire        busy;
    wire [63:0] out_data;
    wire        out_valid;

    hca_event_path dut (
        .clk          (clk),
        .clk_aon      (clk),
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
        .reply_valid  (1'b0),
        .reply_ready  (reply_ready),
        .reply_status (4'd0),
        .reply_id     (8'd0),
        .reply_unit   (4'd0),
        .reply_addr   (8'd0),
        .reply_data   (32'd0),
        .lost_events  (lost_events),
        .busy         (busy),
        .txclk        (txclk),
        .txclk_rst_n  (txclk_rst_n),
        .out_data     (out_data),
        .out_valid    (out_valid),
        .out_ready    (1'b1)
    );

    // ----------------------------------------------------------------------
    // Tags and expected events
    // ----------------------------------------------------------------------

    // Tags count on without wrapping here, and the ports carry their low
    // eight bits. A tag is flagged only by a report made while the root's
    // done tag is still before it. It makes an event when the done tag
    // passes it, if it has records or a flag.
    int          close_abs = 0;
    int          done_abs = 0;
    bit          flagged [0:1023];
    int          records [0:1023];
    string       role    [0:1023];

    logic [63:0] record_data [$];
    logic [2:0]  record_lane [$];
    int          record_tag  [$];
    logic [63:0] expected_record [$];
    int          expected_tag   [$];
    int          expected_count [$];
    int          expected_first [$];
    bit          expected_trunc [$];
    int          record_serial = 0;
    int          records_assigned = 0;
    int          trunc_events = 0;

    function automatic [7:0] port_tag(input int tag);
        port_tag = tag % 256;
    endfunction

    task automatic add_records(input int tag, input int count);
        logic [63:0] data;
        logic [2:0]  lane;
        for (int i = 0; i < count; i++) begin
            data = {record_serial[31:0], 16'($random(seed)), 8'($random(seed)), port_tag(tag)};
            lane = 3'($random(seed));
            record_serial = record_serial + 1;
            record_data.push_back(data);
            record_lane.push_back(lane);
            record_tag.push_back(tag);
        end
        records[tag % 1024] = records[tag % 1024] + count;
    endtask

    always @(posedge clk) begin
        if (root_valid && root_ready && record_data.size() != 0) begin
            expected_record.push_back({root_data[63:8], 5'd0, root_lane});
            void'(record_data.pop_front());
            void'(record_lane.pop_front());
            void'(record_tag.pop_front());
        end
        root_valid <= rst_n && record_data.size() != 0;
        if (record_data.size() != 0) begin
            root_data <= record_data[0];
            root_lane <= record_lane[0];
        end
    end

    task automatic set_done(input int tag);
        while (done_abs < tag) begin
            done_abs = done_abs + 1;
            if (records[done_abs % 1024] != 0 || flagged[done_abs % 1024]) begin
                expected_tag.push_back(done_abs);
                expected_count.push_back(records[done_abs % 1024]);
                expected_first.push_back(records_assigned);
                expected_trunc.push_back(flagged[done_abs % 1024]);
                records_assigned = records_assigned + records[done_abs % 1024];
            end
            records[done_abs % 1024] = 0;
            flagged[done_abs % 1024] = 1'b0;
        end
        @(posedge clk);
        root_done <= port_tag(done_abs);
    endtask

    task automatic set_close(input int tag);
        close_abs = tag;
        @(posedge clk);
        close_tag <= port_tag(close_abs);
    endtask

    // ----------------------------------------------------------------------
    // Truncation reports
    // ----------------------------------------------------------------------

    // A report is made one cycle long on its port. A live report flags its
    // tag in the model. One for a tag that the builder has finished must
    // leave the tag 256 bunches later alone.
    int          report_port [$];
    int          report_tag  [$];
    bit          report_live [$];
    int          reports_made = 0;

    task automatic add_report(input int port, input int tag, input bit live);
        report_port.push_back(port);
        report_tag.push_back(tag);
        report_live.push_back(live);
    endtask

    always @(posedge clk) begin
        logic [7:0] ports_used;
        trunc_valid <= 8'd0;
        ports_used = 8'd0;
        for (int i = 0; i < report_port.size(); i++) begin
            if (!ports_used[report_port[i]]) begin
                ports_used[report_port[i]] = 1'b1;
                trunc_valid[report_port[i]] <= 1'b1;
                trunc_tag[8*report_port[i] +: 8] <= port_tag(report_tag[i]);
                if (report_live[i]) begin
                    check(report_tag[i] > done_abs && report_tag[i] <= close_abs + 127,
                          $sformatf("bench made a live report of tag %0d outside %0d to %0d", report_tag[i],
                                    done_abs + 1, close_abs + 127));
                    flagged[report_tag[i] % 1024] = 1'b1;
                end
                reports_made = reports_made + 1;
                report_port.delete(i);
                report_tag.delete(i);
                report_live.delete(i);
                i = i - 1;
            end
        end
    end

    task automatic wait_reports();
        while (report_port.size() != 0)
            @(posedge clk);
        repeat (2) @(posedge clk);
    endtask

    // ----------------------------------------------------------------------
    // CRC-32 as zlib computes it, bit by bit
    // ----------------------------------------------------------------------

    function automatic [31:0] crc_word(input [31:0] crc, input [63:0] word);
        for (int i = 0; i < 64; i++)
            crc = (crc[0] ^ word[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        return crc;
    endfunction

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
    int          events_seen = 0;
    int          last_event_tag = -1;

    // Events leave in tag order, so every expected event ahead of the one
    // received is missing.
    task automatic packet_done();
        int index;
        int tag;
        int first;
        int count;
        bit trunc;
        events_seen = events_seen + 1;
        trunc_events = trunc_events + rx_header[59];
        index = -1;
        for (int i = 0; i < expected_tag.size() && index < 0; i++)
            if (port_tag(expected_tag[i]) == rx_header[55:48])
                index = i;
        if (index < 0) begin
            tag = done_abs - port_tag(port_tag(done_abs) - rx_header[55:48]);
            fail($sformatf("event of tag %0d%s not expected, lane_trunc %0d, %0d records", rx_header[55:48],
                           role[tag % 1024], rx_header[59], rx_count));
            return;
        end
        for (int i = 0; i < index; i++) begin
            fail($sformatf("event of tag %0d%s missing before tag %0d, lane_trunc %0d and %0d records expected",
                           port_tag(expected_tag[0]), role[expected_tag[0] % 1024], rx_header[55:48],
                           expected_trunc[0], expected_count[0]));
            void'(expected_tag.pop_front());
            void'(expected_first.pop_front());
            void'(expected_count.pop_front());
            void'(expected_trunc.pop_front());
        end
        tag   = expected_tag.pop_front();
        first = expected_first.pop_front();
        count = expected_count.pop_front();
        trunc = expected_trunc.pop_front();
        last_event_tag = tag;
        check(rx_header[59] == trunc,
              $sformatf("tag %0d%s has lane_trunc %0d, %0d expected", port_tag(tag), role[tag % 1024], rx_header[59],
                        trunc));
        check(rx_header[58] == 1'b0 && rx_header[57:56] == 2'd0 && rx_header[35:20] == 16'd0
              && rx_header[19:0] == 20'd0, $sformatf("header %h has buffer_trunc, lost events or spare bits", rx_header));
        check(rx_count == count, $sformatf("tag %0d has %0d records, %0d expected", port_tag(tag), rx_count, count));
        for (int i = 0; i < rx_count && i < count; i++)
            check(rx_payload[i] == expected_record[first + i],
                  $sformatf("tag %0d record %0d is %h, %h expected", port_tag(tag), i, rx_payload[i],
                            expected_record[first + i]));
    endtask

    always @(posedge txclk) begin
        if (txclk_rst_n && out_valid) begin
            case (rx_state)
                RX_HEADER: begin
                    check(out_data[63:60] == 4'hE, $sformatf("word %h where an event header was due", out_data));
                    rx_header = out_data;
                    rx_count  = out_data[47:36];
                    rx_crc    = crc_word(32'hffffffff, out_data);
                    rx_payload.delete();
                    rx_state = (rx_count == 0) ? RX_TRAILER : RX_PAYLOAD;
                end
                RX_PAYLOAD: begin
                    rx_payload.push_back(out_data);
                    rx_crc = crc_word(rx_crc, out_data);
                    if (rx_payload.size() == rx_count)
                        rx_state = RX_TRAILER;
                end
                RX_TRAILER: begin
                    check(out_data == {8'h00, rx_header[55:48], 16'd0, ~rx_crc},
                          $sformatf("trailer %h after header %h", out_data, rx_header));
                    if (rx_count % 2 == 1) begin
                        rx_state = RX_PAD;
                    end else begin
                        packet_done();
                        rx_state = RX_HEADER;
                    end
                end
                default: begin
                    check(out_data == 64'd0, $sformatf("pad word %h", out_data));
                    packet_done();
                    rx_state = RX_HEADER;
                end
            endcase
        end
    end

    // ----------------------------------------------------------------------
    // Sequencing
    // ----------------------------------------------------------------------

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic drain(input string phase);
        int waited;
        int quiet;
        waited = 0;
        quiet = 0;
        while (quiet < 40 && waited < 20000) begin
            @(posedge clk);
            waited = waited + 1;
            if (!busy && record_data.size() == 0 && expected_tag.size() == 0 && rx_state == RX_HEADER && !out_valid)
                quiet = quiet + 1;
            else
                quiet = 0;
        end
        check(waited < 20000, $sformatf("%s: busy %0d, %0d events not received, first tag %0d", phase, busy,
                                        expected_tag.size(), expected_tag.size() != 0 ? port_tag(expected_tag[0]) : -1));
        expected_tag.delete();
        expected_count.delete();
        expected_first.delete();
        expected_trunc.delete();
    endtask

    task automatic wait_taken();
        while (record_data.size() != 0 || root_valid)
            @(posedge clk);
    endtask

    // Waits for the header of the given tag on out_*, which the builder
    // writes only after finishing the tag.
    task automatic wait_event(input int tag);
        int waited;
        waited = 0;
        while (last_event_tag != tag && waited < 20000) begin
            @(posedge clk);
            waited = waited + 1;
        end
        check(waited < 20000, $sformatf("event of tag %0d not received", tag));
    endtask

    // Moves close_tag on by one bunch a step and the done tag by up to
    // two, which stays behind close_tag and behind every record not yet
    // handed over. Records of a planned tag are queued when close_tag
    // reaches it.
    int planned [0:1023];

    task automatic advance(input int last_done);
        int target;
        while (done_abs < last_done) begin
            set_close(close_abs + 1);
            if (planned[close_abs % 1024] != 0) begin
                add_records(close_abs, planned[close_abs % 1024]);
                planned[close_abs % 1024] = 0;
            end
            wait_cycles(STEP_CYCLES);
            target = done_abs + 2;
            if (target > close_abs - 1)
                target = close_abs - 1;
            if (record_tag.size() != 0 && target > record_tag[0] - 1)
                target = record_tag[0] - 1;
            set_done(target);
        end
    endtask

    // ----------------------------------------------------------------------
    // Trial with a lagging cursor
    // ----------------------------------------------------------------------

    // The builder holds its cursor on tag first_tag while the done tag is
    // one before it, and close_tag runs lag bunches ahead. Reports then
    // arrive for tags at cursor + 127, cursor + 128 and close_tag + 127,
    // for other live tags, and for tags already finished. The run goes on
    // until the tags 256 after the finished ones have come round.
    int first_tag;
    int stale_tag;
    int back;
    int extra_tag;
    int port_order [0:7];

    task automatic shuffle_ports();
        int other;
        int swap;
        for (int i = 0; i < 8; i++)
            port_order[i] = i;
        for (int i = 7; i > 0; i--) begin
            other = pick(0, i);
            swap = port_order[i];
            port_order[i] = port_order[other];
            port_order[other] = swap;
        end
    endtask

    task automatic lag_trial(input int lag, input int backlog, input bit one_by_one);
        int trunc_before;
        int due_trunc;
        $display("lag %0d, %0d records of the open tag", lag, backlog);
        trunc_before = trunc_events;
        for (int i = 0; i < 1024; i++) begin
            flagged[i] = 1'b0;
            records[i] = 0;
            planned[i] = 0;
            role[i] = "";
        end

        // open the event and let close_tag run ahead of the cursor
        first_tag = close_abs + pick(2, 5);
        set_close(first_tag);
        add_records(first_tag, backlog);
        set_done(first_tag - 1);
        wait_cycles(pick(4, 40));
        for (int i = 0; i < lag; i++) begin
            set_close(close_abs + 1);
            wait_cycles(pick(0, 2));
        end

        // reports against the lagging cursor
        check(dut.u_builder.cursor_q == port_tag(first_tag) && root_done == port_tag(first_tag - 1),
              $sformatf("cursor %0d not held on tag %0d", dut.u_builder.cursor_q, port_tag(first_tag)));
        role[first_tag % 1024] = " (open tag)";
        role[(first_tag + 127) % 1024] = " (cursor + 127)";
        role[(first_tag + 128) % 1024] = " (cursor + 128)";
        role[(close_abs + 127) % 1024] = lag == 1 ? " (cursor + 128 and close_tag + 127)" : " (close_tag + 127)";
        shuffle_ports();
        if (one_by_one) begin
            add_report(1, close_abs + 127, 1'b1);
            wait_reports();
            add_report(port_order[0], first_tag + 127, 1'b1);
            wait_reports();
            add_report(port_order[1], first_tag + 128, 1'b1);
            wait_reports();
        end else begin
            add_report(port_order[0], first_tag + 127, 1'b1);
            add_report(port_order[1], first_tag + 128, 1'b1);
            add_report(port_order[2], close_abs + 127, 1'b1);
        end
        for (int i = 0; i < 3; i++) begin
            extra_tag = first_tag + pick(1, lag + 127);
            add_report(port_order[3 + i], extra_tag, 1'b1);
        end
        if (pick(0, 1) == 1)
            add_report(port_order[6], first_tag, 1'b1);

        // finished tags, down to close_tag - 128, which reads as
        // close_tag + 128 in eight bits
        for (int i = 0; i < 3; i++) begin
            back = i == 0 ? 1 : (i == 1 ? 128 - lag : pick(1, 128 - lag));
            stale_tag = first_tag - back;
            role[(stale_tag + 256) % 1024] = $sformatf(" (256 after tag %0d, finished when reported)",
                                                       port_tag(stale_tag));
            planned[(stale_tag + 256) % 1024] = pick(0, 1) * pick(1, 3);
            add_report(port_order[7], stale_tag, 1'b0);
        end
        role[(first_tag + 256) % 1024] = " (256 after the open tag, reported once finished)";
        wait_reports();

        // records for some of the flagged tags and for unflagged ones
        planned[(first_tag + 128) % 1024] = pick(1, 4);
        planned[(close_abs + 127) % 1024] = pick(0, 3);
        for (int i = 0; i < 6; i++)
            planned[(first_tag + pick(lag + 1, 250)) % 1024] = pick(1, 3);

        // finish the open tag, then report it once more
        wait_taken();
        set_done(first_tag);
        wait_event(first_tag);
        add_report(port_order[0], first_tag, 1'b0);
        wait_reports();
        planned[(first_tag + 256) % 1024] = pick(0, 1) * pick(1, 3);

        advance(first_tag + 260);
        wait_taken();
        set_done(close_abs);
        due_trunc = 2 + (lag > 1);
        drain($sformatf("lag %0d", lag));
        check(trunc_events - trunc_before >= due_trunc,
              $sformatf("lag %0d: %0d events with lane_trunc, at least %0d expected", lag,
                        trunc_events - trunc_before, due_trunc));
        check(lost_events == 16'd0, $sformatf("LOST_EVENTS %0d", lost_events));
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed %0d", seed);

        check(~crc_word(crc_word(32'hffffffff, 64'h0706050403020100), 64'h0f0e0d0c0b0a0908) == 32'hcecee288,
              "bench CRC differs from zlib crc32 of bytes 0 to 15");

        close_abs = 256 + pick(0, 255);
        done_abs = close_abs;
        close_tag = port_tag(close_abs);
        root_done = port_tag(done_abs);
        wait_cycles(10);
        txclk_rst_n = 1'b1;
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(20);

        lag_trial(2, 120, 1'b1);
        lag_trial(1, pick(1, 40), 1'b0);
        lag_trial(127, pick(1, 40), 1'b0);
        lag_trial(126, pick(1, 40), 1'b0);
        for (int trial = 0; trial < 4; trial++)
            lag_trial(pick(3, 125), pick(1, 200), 1'b0);

        $display("events %0d, with lane_trunc %0d, reports %0d, checks %0d", events_seen, trunc_events,
                 reports_made, checks);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
