// ==========================================================================
// hca_event_path_reset_tb.sv  output stream across core and txclk resets
// ==========================================================================

`timescale 1ns/1ps

module hca_event_path_reset_tb;

    localparam real    HALF_PERIOD     = 0.446;
    localparam real    TX_HALF_PERIOD  = 0.78125;
    localparam integer WATCHDOG_CYCLES = 400000;

    // ----------------------------------------------------------------------
    // Clocks, resets and errors
    // ----------------------------------------------------------------------
    reg clk_aon = 1'b0;
    reg txclk = 1'b0;
    reg rst_n = 1'b0;
    reg txclk_rst_n = 1'b0;

    always #(HALF_PERIOD) clk_aon = ~clk_aon;

    initial begin
        #0.2;
        forever #(TX_HALF_PERIOD) txclk = ~txclk;
    end

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;
    integer seed;

    always @(posedge clk_aon) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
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
    // Buffer region gate
    // ----------------------------------------------------------------------
    // The clock runs while the bench keeps it running, as it does while
    // lanes carry traffic, and otherwise only on the event path's request.
    bit  keep_running = 1'b1;
    wire busy;
    reg  gate_enable = 1'b1;
    reg  gate_open = 1'b1;
    wire clk;

    always_latch begin
        if (!clk_aon)
            gate_open = gate_enable;
    end

    assign clk = clk_aon & gate_open;

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------
    reg  [7:0]  done_tag = 8'd0;
    reg  [63:0] root_data = 64'd0;
    reg  [2:0]  root_lane = 3'd0;
    reg         root_valid = 1'b0;
    wire        root_ready;
    wire        reply_ready;
    wire [15:0] lost_events;
    wire [63:0] out_data;
    wire        out_valid;
    reg         out_ready = 1'b1;

    hca_event_path dut (
        .clk          (clk),
        .clk_aon      (clk_aon),
        .rst_n        (rst_n),
        .scan_mode    (1'b0),
        .close_tag    (done_tag),
        .root_data    (root_data),
        .root_lane    (root_lane),
        .root_valid   (root_valid),
        .root_ready   (root_ready),
        .root_done    (done_tag),
        .trunc_valid  (8'd0),
        .trunc_tag    (64'd0),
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
        .out_ready    (out_ready)
    );

    // The core reset request reaches txclk a cycle after the write pointer,
    // the order in which a pointer cleared early would be read as data.
    defparam dut.u_fifo.u_write_req_sync.STAGES = 3;

    // ----------------------------------------------------------------------
    // Expected events
    // ----------------------------------------------------------------------
    // An event that was queued when a core reset came is old: it may be
    // missing, aborted or whole. Every other event must arrive whole and in
    // order.
    logic [63:0] record_data [$];
    logic [2:0]  record_lane [$];
    logic [63:0] expected_record [$];
    logic [7:0]  expected_tag   [$];
    int          expected_count [$];
    int          expected_first [$];
    bit          expected_old   [$];
    int          expected_next = 0;
    int          record_serial = 0;
    int          fifo_entries = 0;

    always @(posedge clk_aon) begin
        if (root_valid && root_ready && gate_open && record_data.size() != 0) begin
            void'(record_data.pop_front());
            void'(record_lane.pop_front());
        end
        root_valid <= rst_n && record_data.size() != 0;
        if (record_data.size() != 0) begin
            root_data <= record_data[0];
            root_lane <= record_lane[0];
        end
        gate_enable <= keep_running | !rst_n | busy | (record_data.size() != 0);
    end

    // The builder finishes the tag once the done tag reaches it, so the
    // records are handed over first.
    task automatic make_event(input int count);
        logic [7:0]  tag;
        logic [63:0] data;
        logic [2:0]  lane;
        int          waited;
        tag = done_tag + 8'd1;
        expected_tag.push_back(tag);
        expected_count.push_back(count);
        expected_first.push_back(expected_record.size());
        expected_old.push_back(1'b0);
        for (int i = 0; i < count; i++) begin
            data = {record_serial[31:0], 16'($random(seed)), 8'($random(seed)), tag};
            lane = 3'($random(seed));
            record_serial = record_serial + 1;
            record_data.push_back(data);
            record_lane.push_back(lane);
            expected_record.push_back({data[63:8], 5'd0, lane});
        end
        waited = 0;
        while (record_data.size() != 0 && waited < 5000) begin
            @(posedge clk_aon);
            waited = waited + 1;
        end
        check(waited < 5000, $sformatf("records of tag %0d not taken", tag));
        repeat (2) @(posedge clk_aon);
        done_tag <= tag;
        @(posedge clk_aon);
        fifo_entries = fifo_entries + (count + 3) / 2;
    endtask

    task automatic core_reset(input int length);
        @(posedge clk_aon);
        rst_n <= 1'b0;
        record_data.delete();
        record_lane.delete();
        for (int i = expected_next; i < expected_old.size(); i++)
            expected_old[i] = 1'b1;
        repeat (length) @(posedge clk_aon);
        rst_n <= 1'b1;
        fifo_entries = 0;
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
    // Serializer on txclk
    // ----------------------------------------------------------------------
    // The serializer shares txclk_rst_n and keeps out_ready high through
    // it, so a word at an edge in reset is dropped with the partial packet.
    localparam int RX_HEADER  = 0;
    localparam int RX_PAYLOAD = 1;
    localparam int RX_TRAILER = 2;
    localparam int RX_PAD     = 3;

    int          rx_state = RX_HEADER;
    logic [63:0] rx_header;
    logic [63:0] rx_payload [$];
    logic [31:0] rx_crc;
    int          rx_count;
    bit          rx_aborted;
    bit          offer_held = 1'b0;
    logic [63:0] offer_data;
    int          reset_edges = 0;
    int          packets = 0;
    int          aborted = 0;
    int          cut = 0;
    int          old_missing = 0;

    task automatic packet_done();
        int index;
        int first;
        index = -1;
        while (expected_next < expected_tag.size() && index < 0) begin
            if (expected_tag[expected_next] == rx_header[55:48]) begin
                index = expected_next;
            end else if (expected_old[expected_next]) begin
                old_missing = old_missing + 1;
            end else begin
                fail($sformatf("event of tag %0d missing before the packet with header %h",
                               expected_tag[expected_next], rx_header));
            end
            expected_next = expected_next + 1;
        end
        packets = packets + 1;
        if (index < 0) begin
            fail($sformatf("packet with header %h not expected%s", rx_header, rx_aborted ? ", aborted" : ""));
            return;
        end
        if (rx_aborted) begin
            aborted = aborted + 1;
            check(expected_old[index], $sformatf("packet with header %h aborted, but it was not started before a core reset",
                                                 rx_header));
            return;
        end
        first = expected_first[index];
        check(rx_header[59:56] == 4'd0 && rx_header[35:0] == 36'd0, $sformatf("header %h has flags or counts set", rx_header));
        check(rx_count == expected_count[index],
              $sformatf("tag %0d has %0d records, %0d expected", rx_header[55:48], rx_count, expected_count[index]));
        for (int i = 0; i < rx_count && i < expected_count[index]; i++)
            check(rx_payload[i] == expected_record[first + i],
                  $sformatf("tag %0d record %0d is %h, %h expected", rx_header[55:48], i, rx_payload[i],
                            expected_record[first + i]));
    endtask

    task automatic take_word(input logic [63:0] word);
        case (rx_state)
            RX_HEADER: begin
                check(word[63:60] == 4'hE, $sformatf("word %h where a header was due", word));
                rx_header  = word;
                rx_count   = word[47:36];
                rx_crc     = crc_word(32'hffffffff, word);
                rx_aborted = 1'b0;
                rx_payload.delete();
                rx_state = (rx_count == 0) ? RX_TRAILER : RX_PAYLOAD;
            end
            RX_PAYLOAD: begin
                rx_payload.push_back(word);
                rx_crc = crc_word(rx_crc, word);
                if (rx_payload.size() == rx_count)
                    rx_state = RX_TRAILER;
            end
            RX_TRAILER: begin
                check(word[55:48] == rx_header[55:48] && word[62:56] == 7'd0 && word[47:32] == 16'd0,
                      $sformatf("trailer %h after header %h", word, rx_header));
                if (word[63]) begin
                    rx_aborted = 1'b1;
                    check(word[31:0] == 32'd0, "abort trailer with a CRC");
                end else begin
                    check(word[31:0] == ~rx_crc, $sformatf("CRC %h, %h expected, header %h", word[31:0], ~rx_crc, rx_header));
                end
                if (rx_count % 2 == 1) begin
                    rx_state = RX_PAD;
                end else begin
                    packet_done();
                    rx_state = RX_HEADER;
                end
            end
            default: begin
                check(word == 64'd0, $sformatf("pad word %h", word));
                packet_done();
                rx_state = RX_HEADER;
            end
        endcase
    endtask

    // Outputs are judged from the end of the power-up reset on.
    bit tx_started = 1'b0;

    always @(posedge txclk_rst_n) tx_started = 1'b1;

    always @(posedge txclk) begin
        if (!txclk_rst_n && tx_started) begin
            reset_edges = reset_edges + 1;
            check(!out_valid, $sformatf("out_valid high at edge %0d of a txclk reset, out_data %h", reset_edges, out_data));
            check(!dut.u_fifo.sent, $sformatf("word counted as sent at edge %0d of a txclk reset", reset_edges));
            if (rx_state != RX_HEADER)
                cut = cut + 1;
            rx_state = RX_HEADER;
        end else if (txclk_rst_n) begin
            reset_edges = 0;
            if (offer_held)
                check(out_valid && out_data == offer_data, $sformatf("offered word %h withdrawn", offer_data));
            if (out_valid && out_ready)
                take_word(out_data);
        end
        offer_held = txclk_rst_n && out_valid && !out_ready;
        offer_data = out_data;
    end

    // ----------------------------------------------------------------------
    // Sequencing
    // ----------------------------------------------------------------------
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk_aon);
    endtask

    function automatic int events_due();
        events_due = 0;
        for (int i = expected_next; i < expected_tag.size(); i++)
            events_due = events_due + !expected_old[i];
    endfunction

    task automatic drain(input string phase);
        int waited;
        int quiet;
        waited = 0;
        quiet = 0;
        while (quiet < 40 && waited < 20000) begin
            @(posedge clk_aon);
            waited = waited + 1;
            if (!busy && record_data.size() == 0 && events_due() == 0 && rx_state == RX_HEADER && !out_valid)
                quiet = quiet + 1;
            else
                quiet = 0;
        end
        check(waited < 20000, $sformatf("%s: %0d events not received", phase, events_due()));
        old_missing = old_missing + expected_tag.size() - expected_next;
        expected_next = expected_tag.size();
    endtask

    // Drops txclk_rst_n between two edges and raises it again between two
    // edges, tx_cycles later.
    task automatic txclk_reset(input int tx_cycles);
        #(0.2 + pick(0, 1000) / 1000.0);
        txclk_rst_n = 1'b0;
        repeat (tx_cycles) @(posedge txclk);
        #(0.3 + pick(0, 900) / 1000.0);
        txclk_rst_n = 1'b1;
    endtask

    // Waits for an edge after which the word offered next is the one
    // named, and returns just after that edge.
    task automatic wait_offer(input int state, input int left, input int parity);
        int waited;
        waited = 0;
        forever begin
            @(posedge txclk);
            #0.05;
            waited = waited + 1;
            if (out_valid && rx_state == state && (parity < 0 || rx_count % 2 == parity)
                && (state != RX_PAYLOAD || rx_count - rx_payload.size() >= left))
                break;
            if (waited > 20000) begin
                fail($sformatf("no offer in receiver state %0d", state));
                break;
            end
        end
    endtask

    task automatic txclk_reset_at(input int state, input int parity, input string phase);
        fork
            begin
                for (int i = 0; i < 4; i++)
                    make_event(parity < 0 ? pick(10, 30) : 2 * pick(5, 15) + parity);
            end
            begin
                wait_offer(state, 4, parity);
                txclk_reset(pick(4, 10));
            end
        join
        drain(phase);
    endtask

    integer pointer;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed %0d", seed);

        check(~crc_word(crc_word(32'hffffffff, 64'h0706050403020100), 64'h0f0e0d0c0b0a0908) == 32'hcecee288,
              "bench CRC differs from zlib crc32 of bytes 0 to 15");

        done_tag = 8'd40;
        wait_cycles(10);
        txclk_rst_n = 1'b1;
        wait_cycles(4);
        rst_n = 1'b1;
        wait_cycles(20);

        for (int i = 0; i < 6; i++)
            make_event(pick(1, 12));
        drain("start");

        // ------------------------------------------------------------------
        // Core reset while the output rests between packets
        // ------------------------------------------------------------------

        // The output FIFO is drained with its write pointer off a multiple
        // of 16. Odd trials let the buffer clock stop first.
        for (int trial = 0; trial < 10; trial++) begin
            make_event(pick(1, 12));
            if (fifo_entries % 16 == 0)
                make_event(pick(1, 12));
            drain("before a core reset between packets");
            pointer = fifo_entries % 16;
            keep_running = trial % 2 == 0;
            wait_cycles(pick(20, 60));
            #(pick(0, 1500) / 1000.0);
            core_reset(pick(3, 12));
            repeat (300) begin
                @(posedge txclk);
                check(!out_valid, $sformatf("word %h offered after core reset %0d between packets, write pointer %0d",
                                            out_data, trial, pointer));
            end
            keep_running = 1'b1;
            for (int i = 0; i < 3; i++)
                make_event(pick(1, 12));
            drain($sformatf("core reset %0d between packets, write pointer %0d", trial, pointer));
        end

        // ------------------------------------------------------------------
        // Core reset in mid-packet
        // ------------------------------------------------------------------

        for (int trial = 0; trial < 4; trial++) begin
            out_ready = 1'b1;
            fork
                begin
                    for (int i = 0; i < 3; i++)
                        make_event(pick(20, 40));
                end
                begin
                    wait_offer(RX_PAYLOAD, 4, -1);
                    core_reset(pick(3, 12));
                end
            join
            drain("core reset in mid-packet");
            for (int i = 0; i < 3; i++)
                make_event(pick(1, 12));
            drain("after core reset in mid-packet");
        end
        check(aborted >= 4, $sformatf("%0d aborted packets after 4 core resets in mid-packet", aborted));

        // ------------------------------------------------------------------
        // txclk reset with out_ready high
        // ------------------------------------------------------------------

        for (int trial = 0; trial < 3; trial++) begin
            txclk_reset_at(RX_PAYLOAD, -1, "txclk reset in mid-payload");
            txclk_reset_at(RX_TRAILER, 0, "txclk reset before the trailer");
            txclk_reset_at(RX_TRAILER, 1, "txclk reset before the trailer, odd length");
            txclk_reset_at(RX_PAD, 1, "txclk reset before the pad");
        end

        // The output FIFO fills while out_ready is low. The reset then
        // falls as out_ready rises, or one or two transfers later.
        for (int trial = 0; trial < 3; trial++) begin
            out_ready = 1'b0;
            for (int i = 0; i < 5; i++)
                make_event(pick(14, 30));
            wait_cycles(200);
            check(dut.u_fifo.write_count == 4'd8, $sformatf("output FIFO holds %0d entries, 8 expected",
                                                           dut.u_fifo.write_count));
            @(posedge txclk);
            #0.3;
            out_ready = 1'b1;
            repeat (trial) @(posedge txclk);
            txclk_reset(pick(4, 10));
            drain("txclk reset with the output FIFO full");
        end

        check(cut >= 12, $sformatf("only %0d packets cut by a txclk reset", cut));
        $display("packets %0d, aborted %0d, cut by txclk reset %0d, old events missing %0d, checks %0d",
                 packets, aborted, cut, old_missing, checks);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
