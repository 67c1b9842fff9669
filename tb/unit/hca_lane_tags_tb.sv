// ==========================================================================
// hca_lane_tags_tb.sv  lane tags over quiet spells and a lagging scan
// ==========================================================================

`timescale 1ns/1ps

module hca_lane_tags_tb;

    localparam real    LCLK_PERIOD  = 3.125;
    localparam real    CCLK_PERIOD  = 0.892857;
    localparam integer BUNCH_CYCLES = 28;
    localparam real    WATCHDOG_NS  = 500000.0;

    // ----------------------------------------------------------------------
    // Clocks, resets and errors
    // ----------------------------------------------------------------------
    reg lclk = 1'b0;
    reg cclk_aon = 1'b0;
    reg lclk_rst_n = 1'b0;
    reg cclk_rst_n = 1'b0;

    initial begin
        #0.71;
        forever #(LCLK_PERIOD / 2.0) lclk = ~lclk;
    end

    always #(CCLK_PERIOD / 2.0) cclk_aon = ~cclk_aon;

    integer errors = 0;
    integer checks = 0;
    string  test_name = "start";

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 60)
            $display("ERROR at %0.3f ns, %s: %s", $realtime, test_name, message);
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("ERROR: watchdog at %0.1f ns in %s", $realtime, test_name);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Region gate, modelled on the top's region control
    // ----------------------------------------------------------------------
    wire region_req;
    reg  access_request = 1'b0;
    reg  core_reset_seen = 1'b0;
    reg  region_enable = 1'b1;
    reg  gate_open = 1'b1;
    wire cclk;

    always @(posedge cclk_aon) begin
        core_reset_seen <= !cclk_rst_n;
        region_enable   <= region_req | access_request | core_reset_seen;
    end

    always_latch begin
        if (!cclk_aon)
            gate_open = region_enable;
    end

    assign cclk = cclk_aon & gate_open;

    // ----------------------------------------------------------------------
    // Lane
    // ----------------------------------------------------------------------
    reg  [31:0] link_data = 32'd0;
    reg         link_valid = 1'b0;
    reg         clu_ready = 1'b1;
    reg  [7:0]  close_tag = 8'd0;
    reg         cfg_valid = 1'b0;
    reg         cfg_write = 1'b0;
    reg  [7:0]  cfg_addr = 8'd0;
    reg  [31:0] cfg_wdata = 32'd0;
    wire [63:0] clu_data;
    wire        clu_valid;
    wire [7:0]  done_tag;
    wire [7:0]  trunc_tag;
    wire        trunc_valid;
    wire [31:0] cfg_rdata;
    wire        cfg_done;
    wire [3:0]  scan_out;

    hca_lane dut (
        .lclk        (lclk),
        .lclk_rst_n  (lclk_rst_n),
        .link_data   (link_data),
        .link_valid  (link_valid),
        .cclk        (cclk),
        .cclk_aon    (cclk_aon),
        .cclk_rst_n  (cclk_rst_n),
        .clu_data    (clu_data),
        .clu_valid   (clu_valid),
        .clu_ready   (clu_ready),
        .close_tag   (close_tag),
        .done_tag    (done_tag),
        .trunc_tag   (trunc_tag),
        .trunc_valid (trunc_valid),
        .cfg_valid   (cfg_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_rdata   (cfg_rdata),
        .cfg_done    (cfg_done),
        .region_req  (region_req),
        .scan_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (4'd0),
        .scan_out    (scan_out)
    );

    // ----------------------------------------------------------------------
    // Tags and words
    // ----------------------------------------------------------------------
    // A tag is judged by its offset from close_tag, as the lane judges it,
    // because a tag far ahead of a lagging done_tag can lie 128 or more
    // beyond it.
    function automatic integer offset(input [7:0] tag);
        reg [7:0] distance;
        begin
            distance = tag - close_tag;
            offset = distance[7] ? distance - 256 : distance;
        end
    endfunction

    function automatic bit done_short_of(input [7:0] tag);
        done_short_of = offset(done_tag) < offset(tag);
    endfunction

    function automatic [31:0] hit_word(input integer col, input integer row, input integer tot, input [7:0] tag);
        hit_word = {1'b0, col[8:0], row[8:0], tot[4:0], tag};
    endfunction

    function automatic [31:0] trailer_word(input [7:0] tag);
        trailer_word = {24'h800000, tag};
    endfunction

    // The link is driven at the falling edge, because Verilator makes a
    // non-blocking write in an initial block a blocking one.
    task automatic offer(input [31:0] word);
        @(negedge lclk);
        link_valid = 1'b1;
        link_data  = word;
    endtask

    task automatic link_idle();
        @(negedge lclk);
        link_valid = 1'b0;
        link_data  = 32'd0;
    endtask

    task automatic bunches(input integer count);
        repeat (count) begin
            repeat (BUNCH_CYCLES) @(negedge cclk_aon);
            close_tag = close_tag + 8'd1;
        end
    endtask

    // ----------------------------------------------------------------------
    // Register access, as the command unit makes it
    // ----------------------------------------------------------------------
    task automatic write_register(input [7:0] address, input [31:0] data);
        integer waited;
        @(negedge cclk_aon);
        access_request = 1'b1;
        repeat (2) @(negedge cclk_aon);
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_addr  = address;
        cfg_wdata = data;
        @(negedge cclk_aon);
        cfg_valid = 1'b0;
        waited = 0;
        while (!cfg_done && waited < 8) begin
            @(negedge cclk_aon);
            waited = waited + 1;
        end
        checks = checks + 1;
        if (!cfg_done)
            fail($sformatf("no cfg_done for the write of address %h", address));
        @(negedge cclk_aon);
        access_request = 1'b0;
    endtask

    // ----------------------------------------------------------------------
    // Reports and records
    // ----------------------------------------------------------------------
    // trunc_valid and done_tag are read on the free-running clock, as the
    // top reads them, and records at the regional edges that transfer them.
    integer     reports = 0;
    reg  [7:0]  report_tag [0:63];
    integer     records = 0;
    reg  [63:0] record_data [0:255];
    integer     stopped_cycles = 0;

    always @(posedge cclk_aon) begin
        if (cclk_rst_n && trunc_valid) begin
            if (reports < 64)
                report_tag[reports] = trunc_tag;
            reports = reports + 1;
            checks = checks + 1;
            if (!done_short_of(trunc_tag))
                fail($sformatf("report of tag %h with done_tag at %h", trunc_tag, done_tag));
        end
        if (!gate_open)
            stopped_cycles = stopped_cycles + 1;
    end

    always @(posedge cclk) begin
        if (cclk_rst_n && clu_valid && clu_ready) begin
            if (records < 256)
                record_data[records] = clu_data;
            records = records + 1;
        end
    end

    function automatic integer records_of(input [7:0] tag);
        records_of = 0;
        for (integer i = 0; i < records && i < 256; i = i + 1)
            if (record_data[i][7:0] == tag)
                records_of = records_of + 1;
    endfunction

    function automatic bit reported(input [7:0] tag);
        reported = 1'b0;
        for (integer i = 0; i < reports && i < 64; i = i + 1)
            if (report_tag[i] == tag)
                reported = 1'b1;
    endfunction

    task automatic expect_record(input integer index, input [7:0] tag, input integer col_min, input integer col_max,
                                 input integer row, input integer count);
        reg [63:0] wanted;
        wanted = {col_min[8:0], col_max[8:0], row[8:0], row[8:0], 12'd0, count[7:0], tag};
        checks = checks + 1;
        if (index >= records)
            fail($sformatf("record %0d of tag %h missing, %0d records", index, tag, records));
        else if ({record_data[index][63:28], record_data[index][15:0]} != {wanted[63:28], wanted[15:0]})
            fail($sformatf("record %0d is %h, expected tag %h columns %0d to %0d row %0d count %0d", index,
                           record_data[index], tag, col_min, col_max, row, count));
    endtask

    // ----------------------------------------------------------------------
    // Lane reset between tests
    // ----------------------------------------------------------------------
    // A core reset alone leaves the link FIFO open 24 lclk plus 40 cclk
    // cycles after its release.
    task automatic lane_reset(input [7:0] close, input string name);
        @(negedge cclk_aon);
        test_name  = name;
        cclk_rst_n = 1'b0;
        close_tag  = close;
        clu_ready  = 1'b1;
        repeat (8) @(negedge cclk_aon);
        cclk_rst_n = 1'b1;
        repeat (26) @(posedge lclk);
        repeat (50) @(negedge cclk_aon);
        reports = 0;
        records = 0;
        checks = checks + 1;
        if (done_tag !== close_tag)
            fail($sformatf("done_tag %h differs from close_tag %h after reset", done_tag, close_tag));
    endtask

    // ----------------------------------------------------------------------
    // Tag in progress over a quiet spell
    // ----------------------------------------------------------------------
    // Tag T = close_tag + 4 gets two hits and loses its trailer in a link
    // reset (or the trailer is left out), and the link stays quiet until
    // close_tag is spell bunches past T. A jump moves close_tag at once
    // two bunches into the spell, as a BUNCH or CLOSE_LATENCY write does.
    // With masked set, T's hits lie below the column limit, so the lane
    // holds nothing and its region stops. Then a hit of close_tag + 4 and
    // its trailer arrive.
    task automatic quiet_spell(input [7:0] base, input integer spell, input integer jump, input bit marked,
                               input bit masked);
        reg [7:0] tag;
        reg [7:0] next_tag;

        lane_reset(base, $sformatf("quiet spell %0d, jump %0d, marked %0d, masked %0d", spell, jump, marked,
                                   masked));
        tag = close_tag + 8'd4;
        if (masked) begin
            write_register(8'h01, 32'h01ff0001);
            offer(hit_word(0, 10, 4, tag));
            offer(hit_word(0, 11, 4, tag));
        end else begin
            offer(hit_word(10, 10, 4, tag));
            offer(hit_word(11, 10, 4, tag));
        end
        link_idle();
        repeat (20) @(posedge lclk);
        if (marked) begin
            @(negedge lclk);
            lclk_rst_n = 1'b0;
            offer(trailer_word(tag));
            link_idle();
            repeat (4) @(negedge lclk);
            lclk_rst_n = 1'b1;
        end

        stopped_cycles = 0;
        if (jump > 0) begin
            bunches(2);
            @(negedge cclk_aon);
            close_tag = close_tag + jump[7:0];
            bunches(spell + 2 - jump);
        end else begin
            bunches(spell + 4);
        end
        checks = checks + 1;
        if (close_tag != tag + spell[7:0])
            fail($sformatf("close_tag %h, spell planned to end at %h", close_tag, tag + spell[7:0]));
        checks = checks + 1;
        if (stopped_cycles < 100)
            fail($sformatf("region stopped for %0d cycles of the spell", stopped_cycles));

        next_tag = close_tag + 8'd4;
        offer(hit_word(30, 30, 3, next_tag));
        offer(trailer_word(next_tag));
        link_idle();
        bunches(12);
        repeat (10) @(negedge cclk_aon);

        checks = checks + 1;
        if (reported(tag))
            fail($sformatf("tag %h reported %0d bunches after close_tag reached it", tag, spell));
        checks = checks + 1;
        if (marked && (reports != 1 || !reported(next_tag)))
            fail($sformatf("%0d reports, expected one of the marked hit's tag %h", reports, next_tag));
        if (!marked && reports != 0)
            fail($sformatf("%0d reports, expected none", reports));
        checks = checks + 1;
        if (records != 2 - masked)
            fail($sformatf("%0d records, expected %0d", records, 2 - masked));
        if (!masked)
            expect_record(0, tag, 10, 11, 10, 2);
        expect_record(1 - masked, next_tag, 30, 30, 30, 1);
        checks = checks + 1;
        if (done_tag !== close_tag)
            fail($sformatf("done_tag %h differs from close_tag %h at the end", done_tag, close_tag));
    endtask

    // ----------------------------------------------------------------------
    // Flag of a tag far ahead of a lagging scan
    // ----------------------------------------------------------------------
    // clu_ready holds the records of tag A, so the scan stays at A while
    // close_tag passes A by lag bunches. Then tag F = close_tag + 127 loses
    // work. With full set, 128 clusters of A fill the table. The record
    // that waits on clu_data may already have left its entry, so F gets
    // two hits and the second is dropped at the latest. Otherwise 100
    // clusters of A leave room, and F's hit is followed by a hit of another
    // tag instead of its trailer.
    task automatic far_flag(input [7:0] base, input integer lag, input bit full);
        reg [7:0] tag_a;
        reg [7:0] far;
        integer   clusters;

        lane_reset(base, $sformatf("far flag, lag %0d, full %0d", lag, full));
        @(negedge cclk_aon);
        clu_ready = 1'b0;
        tag_a = close_tag + 8'd3;
        clusters = full ? 128 : 100;
        for (integer k = 0; k < clusters; k = k + 1)
            offer(hit_word(2 * k, 20, 1 + k % 31, tag_a));
        offer(trailer_word(tag_a));
        link_idle();
        repeat (40) @(negedge cclk_aon);
        bunches(3 + lag);
        checks = checks + 1;
        if (!done_short_of(tag_a))
            fail($sformatf("done_tag %h reached tag A %h while its records wait", done_tag, tag_a));

        far = close_tag + 8'd127;
        offer(hit_word(300, 300, 5, far));
        if (full) begin
            offer(hit_word(302, 300, 6, far));
            offer(trailer_word(far));
        end else begin
            offer(hit_word(50, 50, 6, far - 8'd40));
            offer(trailer_word(far - 8'd40));
        end
        link_idle();
        repeat (60) @(negedge cclk_aon);
        clu_ready = 1'b1;

        while (!reported(far) && done_short_of(far))
            bunches(1);
        repeat (20)
            if (records_of(tag_a) < clusters)
                bunches(1);
        checks = checks + 1;
        if (!reported(far))
            fail($sformatf("tag %h never reported, done_tag now %h", far, done_tag));
        checks = checks + 1;
        if (reports != 1)
            fail($sformatf("%0d reports, expected one of tag %h", reports, far));
        checks = checks + 1;
        if (records_of(tag_a) != clusters)
            fail($sformatf("%0d records of tag A %h, expected %0d", records_of(tag_a), tag_a, clusters));
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------
    initial begin
        #30.0;
        cclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        repeat (20) @(posedge cclk_aon);

        // A scan 65 bunches behind puts close_tag + 127 at 192 beyond it,
        // which must trip far_reach. The case runs alone and never passes.
        if ($test$plusargs("far_reach")) begin
            far_flag(8'h66, 65, 1'b1);
            $display("ERROR: the flag 192 beyond the scan tag went unnoticed");
            $display("UNIT FAIL");
            $finish;
        end

        quiet_spell(8'hf0, 127, 0, 1'b1, 1'b0);
        quiet_spell(8'h20, 128, 0, 1'b1, 1'b0);
        quiet_spell(8'h50, 129, 0, 1'b1, 1'b0);
        quiet_spell(8'h7e, 130, 0, 1'b1, 1'b0);
        quiet_spell(8'ha0, 255, 0, 1'b1, 1'b0);
        quiet_spell(8'hc3, 256, 0, 1'b1, 1'b0);
        quiet_spell(8'h05, 300, 0, 1'b1, 1'b0);
        quiet_spell(8'h40, 200, 0, 1'b0, 1'b0);
        quiet_spell(8'h90, 130, 100, 1'b1, 1'b0);
        quiet_spell(8'he0, 130, 119, 1'b1, 1'b1);

        for (integer lag = 2; lag <= 7; lag = lag + 1) begin
            far_flag(8'h10 + 8'(37 * lag), lag, 1'b1);
            far_flag(8'h30 + 8'(41 * lag), lag, 1'b0);
        end
        far_flag(8'h66, 63, 1'b1);
        far_flag(8'h99, 63, 1'b0);

        $display("checks %0d", checks);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
