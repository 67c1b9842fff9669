// ==========================================================================
// hca_link_fifo_tb.sv  link FIFO, resets, wake and loss marks
// ==========================================================================

`timescale 1ns/1fs

module hca_link_fifo_tb;

    localparam integer RELEASE_LIMIT = 24;

    // Clock periods, changed with +lclk_ps and +cclk_ps to try other ratios
    real    LCLK_PERIOD = 3.125;
    real    CCLK_PERIOD = 0.892857;
    integer period_ps;
    bit     nominal = 1'b1;

    initial begin
        if ($value$plusargs("lclk_ps=%d", period_ps)) begin
            LCLK_PERIOD = period_ps / 1000.0;
            nominal     = 1'b0;
        end
        if ($value$plusargs("cclk_ps=%d", period_ps)) begin
            CCLK_PERIOD = period_ps / 1000.0;
            nominal     = 1'b0;
        end
        $display("lclk %0.4f ns, cclk %0.4f ns", LCLK_PERIOD, CCLK_PERIOD);
    end

    // ----------------------------------------------------------------------
    // Clocks, resets and errors
    // ----------------------------------------------------------------------
    reg  lclk = 1'b0;
    reg  cclk_aon = 1'b0;
    reg  lclk_port_rst_n = 1'b0;
    reg  cclk_port_rst_n = 1'b0;
    wire lclk_rst_n;
    wire core_rst_n;
    wire rst_n;
    wire reset_region_req;
    wire clk;

    initial begin
        #1.37;
        forever #(LCLK_PERIOD / 2.0) lclk = ~lclk;
    end

    always #(CCLK_PERIOD / 2.0) cclk_aon = ~cclk_aon;

    hca_reset_sync u_lclk_reset (
        .clk       (lclk),
        .scan_mode (1'b0),
        .rst_n_raw (lclk_port_rst_n),
        .rst_n     (lclk_rst_n)
    );

    hca_reset_sync u_cclk_reset (
        .clk       (cclk_aon),
        .scan_mode (1'b0),
        .rst_n_raw (cclk_port_rst_n),
        .rst_n     (core_rst_n)
    );

    hca_region_reset u_region_reset (
        .clk_aon    (cclk_aon),
        .clk        (clk),
        .scan_mode  (1'b0),
        .rst_n_sync (core_rst_n),
        .rst_n      (rst_n),
        .region_req (reset_region_req)
    );

    integer errors = 0;
    integer checks = 0;

    // Reset edges land 100 fs off the picosecond grid, so they never tie
    // with a clock edge.
    task automatic set_link_reset(input bit value);
        #0.0001;
        lclk_port_rst_n = value;
    endtask

    task automatic set_core_reset(input bit value);
        #0.0001;
        cclk_port_rst_n = value;
    endtask

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    initial begin
        #(20000.0 * (LCLK_PERIOD + CCLK_PERIOD));
        $display("ERROR: watchdog at %0.1f ns", $realtime);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Region gate, modelled on the top's region control
    // ----------------------------------------------------------------------
    // The enable is registered on cclk_aon and latched while the clock is
    // low, so the first gated edge comes one cycle after the register edge.
    wire fifo_region_req;
    wire region_req = fifo_region_req | reset_region_req;
    reg  freeze = 1'b0;
    reg  region_enable = 1'b1;
    reg  gate_open = 1'b1;

    always @(posedge cclk_aon) begin
        region_enable <= !freeze & (region_req | !core_rst_n);
    end

    always_latch begin
        if (!cclk_aon)
            gate_open = region_enable;
    end

    assign clk = cclk_aon & gate_open;

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------
    reg  [31:0] link_data = 32'd0;
    reg         link_valid = 1'b0;
    reg         lane_enable = 1'b1;
    wire [32:0] word;
    wire        word_valid;
    wire        waiting;
    wire        take;

    hca_link_fifo dut (
        .lclk        (lclk),
        .lclk_rst_n  (lclk_rst_n),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .lane_enable (lane_enable),
        .clk         (clk),
        .clk_aon     (cclk_aon),
        .rst_n       (rst_n),
        .word        (word),
        .word_valid  (word_valid),
        .waiting     (waiting),
        .take        (take),
        .region_req  (fifo_region_req)
    );

    // ----------------------------------------------------------------------
    // Link driver
    // ----------------------------------------------------------------------
    // Each word carries its sequence number twice, the second copy scrambled,
    // so a word that comes out corrupted or twice is caught.
    localparam integer WORDS = 8192;

    integer lcycle = 0;
    integer next_seq = 0;
    integer offer_rate = 0;
    integer burst_left = 0;
    real    offer_time [0:WORDS-1];
    integer offer_cycle [0:WORDS-1];
    bit     must_drop [0:WORDS-1];
    bit     must_take [0:WORDS-1];
    bit     delivered [0:WORDS-1];
    bit     take_window = 1'b0;

    real    lclk_rise_time = -1.0e9;
    integer lclk_rise_cycle = -1000000;
    real    cclk_fall_time = -1.0e9;
    real    lclk_fall_time = -1.0e9;

    function automatic [31:0] word_of(input integer seq);
        word_of = {seq[15:0], seq[15:0] ^ 16'h5a3c};
    endfunction

    // A word set at edge k is sampled by the design at edge k + 1, where its
    // offer time, cycle and expectations are recorded.
    integer sampled_seq = -1;

    always @(posedge lclk) begin
        reg offer;
        lcycle = lcycle + 1;
        if (sampled_seq >= 0) begin
            offer_time[sampled_seq]  = $realtime;
            offer_cycle[sampled_seq] = lcycle;
            must_drop[sampled_seq]   = !lclk_port_rst_n || (lcycle - lclk_rise_cycle <= 2);
            must_take[sampled_seq]   = take_window && lclk_port_rst_n && rst_n
                                       && ($realtime >= lclk_rise_time + RELEASE_LIMIT * LCLK_PERIOD);
        end
        sampled_seq = -1;
        offer = 1'b0;
        if (burst_left > 0) begin
            offer = 1'b1;
            burst_left = burst_left - 1;
        end else if (offer_rate > 0) begin
            offer = ($urandom_range(99) < offer_rate);
        end
        if (offer && next_seq < WORDS) begin
            link_valid <= 1'b1;
            link_data  <= word_of(next_seq);
            offer_time[next_seq] = $realtime + LCLK_PERIOD;
            sampled_seq = next_seq;
            next_seq = next_seq + 1;
        end else begin
            link_valid <= 1'b0;
            link_data  <= 32'd0;
        end
    end

    // lclk edge count at the reset's rise, so that edge rise_cycle + 1 is
    // the first edge after it
    always @(posedge lclk_port_rst_n) begin
        lclk_rise_time  = $realtime;
        lclk_rise_cycle = lcycle;
    end

    always @(negedge lclk_port_rst_n) begin
        lclk_fall_time = $realtime;
    end

    always @(negedge cclk_port_rst_n) begin
        cclk_fall_time = $realtime;
    end

    // ----------------------------------------------------------------------
    // Read monitor
    // ----------------------------------------------------------------------
    // A mark is owed when words were lost between two delivered words or the
    // link side was reset alone in between. A gap without a mark is allowed
    // only across a core reset, which empties the FIFO without a drop.
    integer last_seq = -1;
    integer outputs = 0;
    integer marks = 0;

    always @(posedge clk) begin
        integer seq;
        bit     gap;
        bit     link_reset_between;
        bit     core_reset_between;
        if (word_valid) begin
            seq     = word[31:16];
            outputs = outputs + 1;
            checks  = checks + 1;
            if (word[15:0] != (word[31:16] ^ 16'h5a3c)) begin
                fail($sformatf("corrupt word %h", word[31:0]));
            end else if (seq <= last_seq || seq >= next_seq) begin
                fail($sformatf("word %0d out of order after %0d", seq, last_seq));
            end else begin
                gap = (seq != last_seq + 1);
                link_reset_between = (last_seq < 0) ? 1'b0 : (lclk_fall_time > offer_time[last_seq] && lclk_fall_time < offer_time[seq]);
                core_reset_between = (last_seq < 0) ? 1'b1 : (cclk_fall_time > offer_time[last_seq] && cclk_fall_time < offer_time[seq]);
                if (must_drop[seq])
                    fail($sformatf("word %0d offered in reset or within two cycles after it was taken", seq));
                // Resets that overlap at power-up owe no mark
                if (last_seq < 0 && word[32])
                    fail($sformatf("first word %0d after power-up marked", seq));
                if (word[32] && !gap && !link_reset_between && !core_reset_between)
                    fail($sformatf("word %0d marked without a loss", seq));
                if (!word[32] && gap && !core_reset_between)
                    fail($sformatf("word %0d unmarked after a gap from %0d", seq, last_seq));
                if (!word[32] && link_reset_between && !core_reset_between)
                    fail($sformatf("word %0d unmarked after a link reset", seq));
                if (word[32])
                    marks = marks + 1;
                delivered[seq] = 1'b1;
                last_seq = seq;
            end
        end
    end

    // Handshake states reached
    integer link_arm_cycles = 0;
    integer core_arm_cycles = 0;
    integer stopped_in_hold = 0;

    always @(posedge lclk) begin
        if (dut.wr_arm)
            link_arm_cycles = link_arm_cycles + 1;
    end

    always @(posedge cclk_aon) begin
        if (dut.rd_arm)
            core_arm_cycles = core_arm_cycles + 1;
        if (!gate_open && dut.wr_request_seen)
            stopped_in_hold = stopped_in_hold + 1;
    end

    // ----------------------------------------------------------------------
    // Tasks
    // ----------------------------------------------------------------------
    // Offer rate in percent of lclk cycles that the read side keeps up with
    function automatic integer room_rate(input integer rate);
        integer limit;
        limit = $rtoi(80.0 * LCLK_PERIOD / CCLK_PERIOD);
        room_rate = (rate < limit) ? rate : limit;
    endfunction

    function automatic integer room_burst(input integer count);
        room_burst = (CCLK_PERIOD < 0.8 * LCLK_PERIOD) ? count : 0;
    endfunction

    task automatic lclk_cycles(input integer count);
        repeat (count) @(posedge lclk);
    endtask

    task automatic drain;
        integer quiet;
        offer_rate = 0;
        burst_left = 0;
        lclk_cycles(12);
        quiet = 0;
        while (quiet < 20) begin
            @(posedge cclk_aon);
            quiet = (waiting || word_valid) ? 0 : quiet + 1;
        end
    endtask

    task automatic check_taken(input integer from_seq, input integer to_seq, input string phase);
        for (integer s = from_seq; s < to_seq; s = s + 1) begin
            checks = checks + 1;
            if (must_take[s] && !delivered[s])
                fail($sformatf("%s: word %0d offered at lclk %0d was not delivered", phase, s, offer_cycle[s]));
        end
    endtask

    // First delivered word offered after a given time, in lclk cycles after it
    function automatic integer first_taken_after(input real start_time, input integer from_seq);
        first_taken_after = -1;
        for (integer s = from_seq; s < next_seq; s = s + 1) begin
            if (first_taken_after < 0 && delivered[s] && offer_time[s] > start_time)
                first_taken_after = $rtoi((offer_time[s] - start_time) / LCLK_PERIOD + 0.999);
        end
    endfunction

    // Region must be closed before an idle test
    task automatic wait_idle;
        integer closed;
        closed = 0;
        while (closed < 8) begin
            @(posedge cclk_aon);
            closed = (!gate_open && !region_req) ? closed + 1 : 0;
        end
    endtask

    // Wake latency: cclk_aon edges from the write edge to the first gated edge
    integer wake_worst = 0;

    task automatic measure_wake(input string phase);
        integer edges;
        wait_idle();
        burst_left = 1;
        @(dut.wr_gray);
        edges = 0;
        fork
            begin
                @(posedge clk);
            end
            begin
                forever begin
                    @(posedge cclk_aon);
                    edges = edges + 1;
                end
            end
        join_any
        disable fork;
        checks = checks + 1;
        if (edges > wake_worst)
            wake_worst = edges;
        if (edges > 5)
            fail($sformatf("%s: region opened %0d cycles after the FIFO went non-empty", phase, edges));
    endtask

    // ----------------------------------------------------------------------
    // Reset cases
    // ----------------------------------------------------------------------
    // Every reset pulse spans at least one edge of its clock, so the
    // synchronizer sees it.
    integer release_worst = 0;

    task automatic link_reset_pulse(input real low_ns, input string phase);
        integer start_seq;
        integer first;
        #($urandom_range(3000) / 1000.0);
        set_link_reset(1'b0);
        #(low_ns);
        set_link_reset(1'b1);
        start_seq = next_seq;
        take_window = 1'b1;
        lclk_cycles(60);
        take_window = 1'b0;
        drain();
        check_taken(start_seq, next_seq, phase);
        first = first_taken_after(lclk_rise_time, start_seq);
        if (first > release_worst)
            release_worst = first;
        $display("%s: first word taken %0d lclk cycles after the reset rose", phase, first);
    endtask

    task automatic core_reset_pulse(input real low_ns, input string phase);
        integer start_seq;
        integer first;
        real    rise_time;
        #($urandom_range(1000) / 1000.0);
        set_core_reset(1'b0);
        #(low_ns);
        set_core_reset(1'b1);
        rise_time = $realtime;
        start_seq = next_seq;
        lclk_cycles(60);
        drain();
        first = first_taken_after(rise_time, start_seq);
        $display("%s: first word taken %0d lclk cycles after the core reset rose", phase, first);
        checks = checks + 1;
        if (first < 0 || first > RELEASE_LIMIT)
            fail($sformatf("%s: link side not released %0d lclk cycles after a core reset", phase, first));
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------
    integer phase_seq;

    initial begin
        for (integer s = 0; s < WORDS; s = s + 1) begin
            must_drop[s] = 1'b0;
            must_take[s] = 1'b0;
            delivered[s] = 1'b0;
        end

        // Power-up with the core released first
        #40.0;
        set_core_reset(1'b1);
        #30.0;
        set_link_reset(1'b1);
        lclk_cycles(40);

        // Steady traffic
        phase_seq  = next_seq;
        take_window = 1'b1;
        offer_rate = room_rate(60);
        lclk_cycles(300);
        burst_left = room_burst(200);
        lclk_cycles(220);
        take_window = 1'b0;
        drain();
        check_taken(phase_seq, next_seq, "steady traffic");

        // Wake from a stopped region
        repeat (20) measure_wake("wake");
        drain();

        // Full FIFO while the region is held closed
        freeze = 1'b1;
        wait_idle();
        phase_seq  = next_seq;
        burst_left = 20;
        lclk_cycles(30);
        freeze = 1'b0;
        drain();
        for (integer s = phase_seq; s < phase_seq + 20; s = s + 1) begin
            checks = checks + 1;
            if (delivered[s] != (s < phase_seq + 16))
                fail($sformatf("full FIFO: word %0d delivered %0d", s - phase_seq, delivered[s]));
        end
        burst_left = 3;
        lclk_cycles(8);
        drain();

        // Lane disabled, then enabled again
        offer_rate = room_rate(100);
        lclk_cycles(10);
        lane_enable = 1'b0;
        phase_seq = next_seq;
        lclk_cycles(20);
        for (integer s = phase_seq + 4; s < next_seq; s = s + 1) begin
            checks = checks + 1;
            if (delivered[s])
                fail($sformatf("disabled lane: word %0d delivered", s));
        end
        lane_enable = 1'b1;
        lclk_cycles(4);
        phase_seq = next_seq;
        lclk_cycles(20);
        drain();
        for (integer s = phase_seq; s < next_seq; s = s + 1) begin
            checks = checks + 1;
            if (!delivered[s])
                fail($sformatf("enabled lane: word %0d not delivered", s));
        end

        // Link reset alone in mid-traffic, region running
        for (integer n = 0; n < 6; n = n + 1) begin
            offer_rate = room_rate(100);
            lclk_cycles(25);
            link_reset_pulse(4.0 + n * 4.0, "link reset, traffic");
        end

        // Link reset alone in an idle lane, with a word in every cycle from
        // the first after the rise
        for (integer n = 0; n < 6; n = n + 1) begin
            integer first;
            wait_idle();
            set_link_reset(1'b0);
            lclk_cycles(1 + n);
            #(n * 0.4);
            set_link_reset(1'b1);
            phase_seq   = next_seq;
            take_window = 1'b1;
            burst_left  = RELEASE_LIMIT + 6;
            lclk_cycles(RELEASE_LIMIT + 8);
            take_window = 1'b0;
            drain();
            check_taken(phase_seq, next_seq, "idle link reset");
            checks = checks + 1;
            if (delivered[phase_seq])
                fail("idle link reset: word in the first cycle after the rise was taken");
            first = first_taken_after(lclk_rise_time, phase_seq);
            if (first > release_worst)
                release_worst = first;
            $display("idle link reset: first word taken %0d lclk cycles after the reset rose", first);
        end

        // A long link reset lets the region stop while it lasts
        wait_idle();
        set_link_reset(1'b0);
        lclk_cycles(60);
        checks = checks + 1;
        if (gate_open)
            fail("long link reset: region kept running");
        set_link_reset(1'b1);
        phase_seq = next_seq;
        lclk_cycles(RELEASE_LIMIT);
        burst_left = 1;
        lclk_cycles(4);
        drain();
        checks = checks + 1;
        if (!delivered[phase_seq])
            fail("long link reset: word 24 cycles after the rise was dropped");

        // Two link resets close together, so the second meets a stale
        // acknowledgement
        for (integer n = 0; n < 6; n = n + 1) begin
            offer_rate = room_rate(100);
            lclk_cycles(20);
            set_link_reset(1'b0);
            lclk_cycles(2);
            set_link_reset(1'b1);
            lclk_cycles(4 + 3 * n);
            link_reset_pulse(4.0, "double link reset");
        end

        // Core reset alone in mid-traffic
        for (integer n = 0; n < 6; n = n + 1) begin
            offer_rate = 100;
            lclk_cycles(25);
            core_reset_pulse(5.0 + n * 3.0, "core reset, traffic");
        end

        // Core reset alone, one word in the first cycle after it ends
        for (integer n = 0; n < 4; n = n + 1) begin
            wait_idle();
            set_core_reset(1'b0);
            #(6.0 + n);
            set_core_reset(1'b1);
            @(posedge lclk);
            phase_seq = next_seq;
            burst_left = 1;
            lclk_cycles(RELEASE_LIMIT);
            burst_left = 1;
            lclk_cycles(3);
            drain();
            checks = checks + 1;
            if (!delivered[phase_seq + 1])
                fail("idle core reset: word 24 cycles after the rise was dropped");
        end

        // Two core resets close together
        for (integer n = 0; n < 6; n = n + 1) begin
            offer_rate = 100;
            lclk_cycles(20);
            set_core_reset(1'b0);
            #(3.0);
            set_core_reset(1'b1);
            #(2.0 + 2.5 * n);
            core_reset_pulse(3.0, "double core reset");
        end

        // Both resets overlapping, in both orders
        for (integer n = 0; n < 4; n = n + 1) begin
            offer_rate = 80;
            lclk_cycles(20);
            set_link_reset(1'b0);
            #(1.0 + n);
            set_core_reset(1'b0);
            #(10.0);
            if (n[0]) begin
                set_core_reset(1'b1);
                #(4.0 * n);
                set_link_reset(1'b1);
            end else begin
                set_link_reset(1'b1);
                #(4.0 * n);
                set_core_reset(1'b1);
            end
            lclk_cycles(60);
            drain();
        end

        // Random mix of resets, freezes and enables under traffic
        for (integer n = 0; n < 40; n = n + 1) begin
            offer_rate = $urandom_range(100);
            lclk_cycles($urandom_range(40));
            case ($urandom_range(4))
                0: begin
                    set_link_reset(1'b0);
                    #($urandom_range(20000) / 1000.0 + 4.0);
                    set_link_reset(1'b1);
                end
                1: begin
                    set_core_reset(1'b0);
                    #($urandom_range(20000) / 1000.0 + 2.0);
                    set_core_reset(1'b1);
                end
                2: begin
                    freeze = 1'b1;
                    lclk_cycles($urandom_range(30));
                    freeze = 1'b0;
                end
                3: begin
                    lane_enable = 1'b0;
                    lclk_cycles($urandom_range(10));
                    lane_enable = 1'b1;
                end
                default: begin
                    burst_left = $urandom_range(40);
                end
            endcase
        end
        offer_rate = 0;
        lclk_cycles(80);
        drain();

        // Steady traffic again, everything delivered
        phase_seq   = next_seq;
        take_window = 1'b1;
        offer_rate  = room_rate(70);
        lclk_cycles(200);
        take_window = 1'b0;
        drain();
        check_taken(phase_seq, next_seq, "final traffic");

        // The cases are timed for the nominal clocks, where every handshake
        // state must be reached.
        checks = checks + 1;
        if (nominal && (link_arm_cycles == 0 || core_arm_cycles == 0 || stopped_in_hold == 0))
            fail($sformatf("handshake states not reached: link arm %0d, core arm %0d, stopped in hold %0d",
                           link_arm_cycles, core_arm_cycles, stopped_in_hold));
        $display("words offered %0d, delivered %0d, marked %0d, checks %0d", next_seq, outputs, marks, checks);
        $display("worst wake %0d cclk cycles, worst first take after a link reset %0d lclk cycles", wake_worst, release_worst);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
