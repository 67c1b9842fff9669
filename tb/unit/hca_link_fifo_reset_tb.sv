// ==========================================================================
// hca_link_fifo_reset_tb.sv  link FIFO pointer crossings and RATE at resets
// ==========================================================================

`timescale 1ns/1fs

module hca_link_fifo_reset_tb;

    localparam real    LCLK_PERIOD   = 3.125;
    localparam real    CCLK_PERIOD   = 0.892857;
    localparam integer RELEASE_LIMIT = 24;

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
    integer seed;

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

    initial begin
        #(40000.0 * LCLK_PERIOD);
        $display("ERROR: watchdog at %0.1f ns", $realtime);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Region gate, as the top's region control drives it
    // ----------------------------------------------------------------------
    wire fifo_region_req;
    wire region_req = fifo_region_req | reset_region_req;
    reg  region_enable = 1'b1;
    reg  gate_open = 1'b1;

    always @(posedge cclk_aon) begin
        region_enable <= region_req | !core_rst_n;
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
    wire [32:0] word;
    wire        word_valid;
    wire        waiting;
    wire        take;

    hca_link_fifo dut (
        .lclk        (lclk),
        .lclk_rst_n  (lclk_rst_n),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .lane_enable (1'b1),
        .clk         (clk),
        .clk_aon     (cclk_aon),
        .rst_n       (rst_n),
        .word        (word),
        .word_valid  (word_valid),
        .waiting     (waiting),
        .take        (take),
        .region_req  (fifo_region_req)
    );

    // The read side's reset request reaches lclk a cycle after the read
    // pointer, the order in which a pointer jump would do harm.
    defparam dut.u_rd_request_sync.STAGES = 3;

    // ----------------------------------------------------------------------
    // Link driver
    // ----------------------------------------------------------------------
    integer next_seq = 0;
    integer burst_left = 0;
    integer taken_seq = -1;

    function automatic [31:0] word_of(input integer seq);
        word_of = {seq[15:0], seq[15:0] ^ 16'h5a3c};
    endfunction

    always @(posedge lclk) begin
        if (burst_left > 0) begin
            link_valid <= 1'b1;
            link_data  <= word_of(next_seq);
            next_seq = next_seq + 1;
            burst_left = burst_left - 1;
        end else begin
            link_valid <= 1'b0;
            link_data  <= 32'd0;
        end
    end

    // ----------------------------------------------------------------------
    // Read monitor and RATE counters
    // ----------------------------------------------------------------------
    // The counters follow the lane's RATE register: cleared by the core
    // reset, counted on the regional clock.
    integer delivered = 0;
    integer wait_count = 0;
    integer take_count = 0;

    always @(posedge clk) begin
        integer seq;
        if (word_valid) begin
            seq       = word[31:16];
            delivered = delivered + 1;
            if (word[15:0] != (word[31:16] ^ 16'h5a3c))
                fail($sformatf("corrupt word %h", word[31:0]));
            else if (seq <= taken_seq || seq >= next_seq)
                fail($sformatf("word %0d out of order after %0d", seq, taken_seq));
            else
                taken_seq = seq;
        end
        if (!rst_n) begin
            wait_count = 0;
            take_count = 0;
        end else begin
            wait_count = wait_count + waiting;
            take_count = take_count + take;
        end
    end

    // ----------------------------------------------------------------------
    // Pointer crossings
    // ----------------------------------------------------------------------
    // A pointer seen through a live synchronizer may only move forward, and
    // never past the pointer it copies. Each side is sampled between edges
    // of its clock, where its own registers are steady. A capture counts as
    // live when the synchronizer's clear was low before the edge.
    function automatic [4:0] from_gray(input [4:0] gray);
        from_gray[4] = gray[4];
        for (int i = 3; i >= 0; i--)
            from_gray[i] = from_gray[i + 1] ^ gray[i];
    endfunction

    bit       monitor_on = 1'b0;
    bit       read_seen_held = 1'b1;
    reg [4:0] read_seen_before = 5'd0;
    bit       write_seen_held = 1'b1;
    reg [4:0] write_seen_before = 5'd0;
    integer   pointer_faults = 0;

    always @(negedge lclk) begin
        reg [4:0] now;
        reg [4:0] moved;
        reg [4:0] room;
        now   = from_gray(dut.rd_gray_seen);
        moved = now - read_seen_before;
        room  = dut.wr_bin - read_seen_before;
        if (monitor_on && !read_seen_held) begin
            checks = checks + 1;
            if (moved > room) begin
                pointer_faults = pointer_faults + 1;
                fail($sformatf("read pointer seen on lclk went from %0d to %0d with the write pointer at %0d (rd_request_seen %0d)",
                               read_seen_before, now, dut.wr_bin, dut.rd_request_seen));
            end
        end
        read_seen_before = now;
        read_seen_held   = dut.wr_hold;
    end

    always @(negedge cclk_aon) begin
        reg [4:0] now;
        reg [4:0] moved;
        reg [4:0] room;
        now   = from_gray(dut.wr_gray_seen);
        moved = now - write_seen_before;
        room  = dut.wr_bin - write_seen_before;
        if (monitor_on && !write_seen_held) begin
            checks = checks + 1;
            if (moved > room) begin
                pointer_faults = pointer_faults + 1;
                fail($sformatf("write pointer seen on cclk went from %0d to %0d with the write pointer at %0d",
                               write_seen_before, now, dut.wr_bin));
            end
        end
        write_seen_before = now;
        write_seen_held   = dut.rd_hold;
    end

    // ----------------------------------------------------------------------
    // Tasks
    // ----------------------------------------------------------------------
    task automatic lclk_cycles(input integer count);
        repeat (count) @(posedge lclk);
    endtask

    task automatic cclk_cycles(input integer count);
        repeat (count) @(posedge cclk_aon);
    endtask

    task automatic drain;
        integer quiet;
        lclk_cycles(12);
        quiet = 0;
        while (quiet < 20) begin
            @(posedge cclk_aon);
            quiet = (waiting || word_valid || burst_left > 0) ? 0 : quiet + 1;
        end
    endtask

    task automatic wait_stopped;
        integer closed;
        closed = 0;
        while (closed < 8) begin
            @(posedge cclk_aon);
            closed = (!gate_open && !region_req) ? closed + 1 : 0;
        end
    endtask

    // Words sent once both sides are released must all arrive.
    task automatic send_checked(input integer count, input string phase);
        integer delivered_before;
        delivered_before = delivered;
        burst_left = count;
        lclk_cycles(count + 2);
        drain();
        check(delivered == delivered_before + count,
              $sformatf("%s: %0d of %0d words delivered", phase, delivered - delivered_before, count));
    endtask

    // Keeps the read pointer off 0 before a reset.
    task automatic move_read_pointer(input string phase);
        send_checked(pick(1, 13), phase);
        if (dut.rd_bin == 5'd0)
            send_checked(1, phase);
        check(dut.rd_bin != 5'd0, $sformatf("%s: read pointer at 0 before the reset", phase));
    endtask

    task automatic check_rate(input string phase);
        check(wait_count == take_count,
              $sformatf("%s: RATE would read %04h%04h, %0d waiting cycles against %0d words taken", phase,
                        wait_count[15:0], take_count[15:0], wait_count, take_count));
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------
    integer length;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed %0d", seed);

        #40.0;
        set_core_reset(1'b1);
        #30.0;
        set_link_reset(1'b1);
        lclk_cycles(40);
        monitor_on = 1'b1;

        // ------------------------------------------------------------------
        // Link reset of a stopped lane, then a hit and a trailer
        // ------------------------------------------------------------------

        // The first reset meets a link that has carried nothing.
        for (integer n = 0; n < 10; n = n + 1) begin
            if (n > 0)
                move_read_pointer("stopped lane");
            wait_stopped();
            length = 4 + n % 5;
            set_link_reset(1'b0);
            lclk_cycles(length);
            set_link_reset(1'b1);
            lclk_cycles(RELEASE_LIMIT + 4);
            send_checked(2, "hit and trailer");
            wait_stopped();
            check_rate($sformatf("link reset of %0d lclk cycles, stopped lane", length));
        end

        // ------------------------------------------------------------------
        // Core reset with the read pointer off 0
        // ------------------------------------------------------------------

        // Half the trials let the region stop first, so the read side sees
        // the reset only when the region opens again.
        for (integer n = 0; n < 12; n = n + 1) begin
            move_read_pointer("before core reset");
            if (n % 2 == 1)
                wait_stopped();
            else
                cclk_cycles(pick(0, 6));
            #(pick(0, 1000) / 1000.0);
            set_core_reset(1'b0);
            cclk_cycles(pick(4, 12));
            set_core_reset(1'b1);
            lclk_cycles(RELEASE_LIMIT);
            cclk_cycles(40);
            send_checked(pick(3, 15), "after core reset");
            check_rate("after core reset");
        end

        // ------------------------------------------------------------------
        // Core reset in mid-traffic
        // ------------------------------------------------------------------

        for (integer n = 0; n < 6; n = n + 1) begin
            move_read_pointer("before core reset in traffic");
            burst_left = 40;
            lclk_cycles(pick(2, 20));
            set_core_reset(1'b0);
            cclk_cycles(pick(4, 10));
            set_core_reset(1'b1);
            lclk_cycles(60);
            drain();
            send_checked(pick(3, 15), "after core reset in traffic");
            check_rate("after core reset in traffic");
        end

        $display("words offered %0d, delivered %0d, pointer faults %0d, RATE %0d waiting, %0d taken, checks %0d",
                 next_seq, delivered, pointer_faults, wait_count, take_count, checks);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
