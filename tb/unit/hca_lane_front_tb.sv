// ==========================================================================
// hca_lane_front_tb.sv  lane registers, mask, limits and wake
// ==========================================================================

`timescale 1ns/1ps

module hca_lane_front_tb;

    localparam real    LCLK_PERIOD = 3.125;
    localparam real    CCLK_PERIOD = 0.892857;
    localparam integer MASK_ENTRIES = 32;
    localparam real    WATCHDOG_NS = 40000.0;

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

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, message);
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("ERROR: watchdog at %0.1f ns", $realtime);
        $display("UNIT FAIL");
        $finish;
    end

    // ----------------------------------------------------------------------
    // Region gate, modelled on the top's region control
    // ----------------------------------------------------------------------
    wire region_req;
    reg  access_request = 1'b0;
    reg  freeze = 1'b0;
    reg  core_reset_seen = 1'b0;
    reg  region_enable = 1'b1;
    reg  gate_open = 1'b1;
    wire cclk;

    always @(posedge cclk_aon) begin
        core_reset_seen <= !cclk_rst_n;
        region_enable   <= !freeze & (region_req | access_request | core_reset_seen);
    end

    always_latch begin
        if (!cclk_aon)
            gate_open = region_enable;
    end

    assign cclk = cclk_aon & gate_open;

    // ----------------------------------------------------------------------
    // Design under test
    // ----------------------------------------------------------------------
    reg  [31:0] link_data = 32'd0;
    reg         link_valid = 1'b0;
    reg         clu_ready = 1'b1;
    // The test hits carry tags 40 to 42, which are late against this
    // close_tag, so a clusterer keeps nothing of them and the region can
    // close between cases.
    reg  [7:0]  close_tag = 8'd100;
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
    // Register access, as the command unit makes it
    // ----------------------------------------------------------------------
    task automatic access(input bit write, input bit [7:0] address, input bit [31:0] data, output bit [31:0] value);
        integer waited;
        integer done_count;
        @(posedge cclk_aon);
        access_request <= 1'b1;
        repeat (2) @(posedge cclk_aon);
        cfg_valid <= 1'b1;
        cfg_write <= write;
        cfg_addr  <= address;
        cfg_wdata <= data;
        @(posedge cclk_aon);
        cfg_valid <= 1'b0;
        cfg_wdata <= 32'hdeadbeef;
        waited = 0;
        done_count = 0;
        value = 32'hx;
        repeat (6) begin
            @(posedge cclk_aon);
            if (cfg_done) begin
                done_count = done_count + 1;
                value = cfg_rdata;
                if (waited >= 4)
                    fail($sformatf("cfg_done %0d cycles after cfg_valid", waited + 1));
            end
            waited = waited + 1;
        end
        checks = checks + 1;
        if (done_count != 1)
            fail($sformatf("%0d cfg_done pulses for address %h", done_count, address));
        access_request <= 1'b0;
    endtask

    task automatic expect_read(input bit [7:0] address, input bit [31:0] wanted, input string name);
        bit [31:0] value;
        access(1'b0, address, 32'd0, value);
        checks = checks + 1;
        if (value !== wanted)
            fail($sformatf("%s reads %h, expected %h", name, value, wanted));
    endtask

    task automatic expect_write(input bit [7:0] address, input bit [31:0] data, input bit [31:0] wanted, input string name);
        bit [31:0] value;
        access(1'b1, address, data, value);
        checks = checks + 1;
        if (value !== wanted)
            fail($sformatf("%s write answers %h, expected %h", name, value, wanted));
    endtask

    // ----------------------------------------------------------------------
    // Link words and the hits that reach the clusterer
    // ----------------------------------------------------------------------
    function automatic bit [31:0] hit_word(input integer col, input integer row, input integer tag);
        hit_word = {1'b0, col[8:0], row[8:0], 5'd1, tag[7:0]};
    endfunction

    task automatic send(input bit [31:0] w);
        @(posedge lclk);
        link_valid <= 1'b1;
        link_data  <= w;
        @(posedge lclk);
        link_valid <= 1'b0;
        link_data  <= 32'd0;
    endtask

    integer hits_seen = 0;
    bit [8:0] last_col;
    bit [8:0] last_row;
    realtime done_time = -1.0;
    integer  takes = 0;
    realtime take_time [0:511];
    bit      col_passed [0:511];

    // A word is taken at the regional edge that sees take high, and a write
    // lands at the edge that raises cfg_done.
    always @(posedge cclk_aon) begin
        if (cfg_done && done_time < 0.0)
            done_time = $realtime - CCLK_PERIOD;
    end

    always @(posedge cclk) begin
        if (dut.fifo_take) begin
            takes = takes + 1;
            take_time[dut.u_link_fifo.storage[dut.u_link_fifo.rd_bin[3:0]][30:22]] = $realtime;
        end
        if (dut.hit_valid) begin
            hits_seen = hits_seen + 1;
            last_col  = dut.hit_col;
            last_row  = dut.hit_row;
            col_passed[dut.hit_col] = 1'b1;
        end
    end

    task automatic expect_hit(input integer col, input integer row, input bit passes, input string name);
        integer earlier;
        earlier = hits_seen;
        send(hit_word(col, row, 40));
        repeat (24) @(posedge cclk_aon);
        checks = checks + 1;
        if ((hits_seen != earlier) != passes)
            fail($sformatf("%s: hit at column %0d row %0d %s", name, col, row, passes ? "dropped" : "passed"));
        else if (passes && (last_col != col || last_row != row))
            fail($sformatf("%s: hit arrived as column %0d row %0d", name, last_col, last_row));
    endtask

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------
    bit [31:0] value;
    integer    wake_cycles;

    initial begin
        #30.0;
        cclk_rst_n = 1'b1;
        lclk_rst_n = 1'b1;
        repeat (20) @(posedge cclk_aon);

        // Control outputs are known after reset (a four-state simulator
        // starts every flop unknown)
        checks = checks + 1;
        if ($isunknown({region_req, cfg_done, done_tag, trunc_valid, clu_valid, scan_out}))
            fail("control output unknown after reset");

        // Reset values and unknown addresses
        expect_read(8'h00, 32'h00000001, "CTRL");
        expect_read(8'h01, 32'h01ff0000, "COLS");
        expect_read(8'h02, 32'h01ff0000, "ROWS");
        expect_read(8'h03, 32'h00000000, "LINK_LOSS");
        expect_read(8'h04, 32'h00000000, "LOST_HITS");
        expect_read(8'h05, 32'h00000000, "RATE");
        expect_read(8'h40, 32'h00000000, "MASK0");
        expect_read(8'h40 + MASK_ENTRIES - 1, 32'h00000000, "last MASK");
        expect_read(8'h40 + MASK_ENTRIES, 32'h00000000, "MASK beyond the table");
        expect_read(8'h06, 32'h00000000, "address 0x06");
        expect_read(8'hff, 32'h00000000, "address 0xff");

        // Writes answer with the stored value; read-only registers keep theirs
        expect_write(8'h01, 32'hffffffff, 32'h01ff01ff, "COLS");
        expect_write(8'h01, 32'h01ff0000, 32'h01ff0000, "COLS");
        expect_write(8'h03, 32'h12345678, 32'h00000000, "LINK_LOSS");
        expect_write(8'h06, 32'h12345678, 32'h00000000, "address 0x06");
        for (integer i = 0; i < MASK_ENTRIES; i = i + 1)
            expect_write(8'h40 + i, {1'b0, 6'h3f, 9'(i + 100), 7'h7f, 9'(i)}, {1'b0, 6'd0, 9'(i + 100), 7'd0, 9'(i)}, "MASK");
        for (integer i = 0; i < MASK_ENTRIES; i = i + 1)
            expect_read(8'h40 + i, {1'b0, 6'd0, 9'(i + 100), 7'd0, 9'(i)}, "MASK");

        // Wake from a stopped region, and the region closes again
        repeat (10) @(posedge cclk_aon);
        checks = checks + 1;
        if (gate_open)
            fail("region open while idle");
        checks = checks + 1;
        if (done_tag !== close_tag)
            fail("done_tag differs from close_tag while idle");
        fork
            send(hit_word(1, 1, 40));
            begin
                @(posedge dut.u_link_fifo.wr_gray[0]);
                wake_cycles = 0;
                while (!gate_open) begin
                    @(posedge cclk_aon);
                    wake_cycles = wake_cycles + 1;
                end
            end
        join
        checks = checks + 1;
        if (wake_cycles > 5)
            fail($sformatf("region opened %0d cycles after the word was written", wake_cycles));
        repeat (30) @(posedge cclk_aon);
        checks = checks + 1;
        if (gate_open || region_req)
            fail("region still open after the word was decoded");

        // Limits and mask
        expect_write(8'h01, 32'h00c80064, 32'h00c80064, "COLS");
        expect_write(8'h02, 32'h012c0032, 32'h012c0032, "ROWS");
        expect_hit(100, 50, 1, "low corner");
        expect_hit(200, 300, 1, "high corner");
        expect_hit(99, 60, 0, "column below");
        expect_hit(201, 60, 0, "column above");
        expect_hit(150, 49, 0, "row below");
        expect_hit(150, 301, 0, "row above");
        expect_write(8'h01, 32'h01ff0000, 32'h01ff0000, "COLS");
        expect_write(8'h02, 32'h01ff0000, 32'h01ff0000, "ROWS");
        expect_write(8'h40 + 7, 32'h80960007, 32'h80960007, "MASK7");
        expect_write(8'h40 + MASK_ENTRIES - 1, 32'h81ff01ff, 32'h81ff01ff, "last MASK");
        expect_hit(7, 150, 0, "masked pixel");
        expect_hit(8, 150, 1, "next column");
        expect_hit(7, 151, 1, "next row");
        expect_hit(511, 511, 0, "masked corner");
        expect_write(8'h40 + 7, 32'h00960007, 32'h00960007, "MASK7 invalid");
        expect_hit(7, 150, 1, "invalid mask entry");

        // A write applies from the edge that raises cfg_done. The FIFO is
        // filled behind a closed region and drains one word a cycle while
        // the write lands.
        for (integer round = 0; round < 4; round = round + 1) begin
            integer earlier;
            integer later;
            for (integer c = 0; c < 512; c = c + 1) begin
                col_passed[c] = 1'b0;
                take_time[c]  = -1.0;
            end
            freeze = 1'b1;
            repeat (4) @(posedge cclk_aon);
            for (integer n = 1; n <= 16; n = n + 1) begin
                @(posedge lclk);
                link_valid <= 1'b1;
                link_data  <= hit_word(n, 200 + 2 * round, 41);
            end
            @(posedge lclk);
            link_valid <= 1'b0;
            repeat (10) @(posedge lclk);
            done_time = -1.0;
            repeat (round) @(posedge cclk_aon);
            fork
                begin
                    @(posedge cclk_aon);
                    freeze = 1'b0;
                end
                access(1'b1, 8'h01, 32'h00000000, value);
            join
            repeat (30) @(posedge cclk_aon);
            earlier = 0;
            later   = 0;
            for (integer n = 1; n <= 16; n = n + 1) begin
                checks = checks + 1;
                if (take_time[n] < 0.0)
                    fail($sformatf("word %0d not taken", n));
                else if (col_passed[n] != (take_time[n] < done_time - CCLK_PERIOD / 2.0))
                    fail($sformatf("word taken at %0.3f ns, write at %0.3f ns, passed %0d", take_time[n], done_time,
                                   col_passed[n]));
                if (take_time[n] >= 0.0 && take_time[n] < done_time - CCLK_PERIOD / 2.0)
                    earlier = earlier + 1;
                else
                    later = later + 1;
            end
            checks = checks + 1;
            if (earlier == 0 || later == 0)
                fail($sformatf("write did not fall inside the drain (%0d before, %0d after)", earlier, later));
            expect_write(8'h01, 32'h01ff0000, 32'h01ff0000, "COLS");
        end

        // Lane disabled: the link words are lost and the next one is marked
        expect_write(8'h00, 32'hfffffffe, 32'h00000000, "CTRL");
        repeat (4) @(posedge lclk);
        send(hit_word(1, 300, 42));
        send(hit_word(2, 300, 42));
        expect_write(8'h00, 32'h00000001, 32'h00000001, "CTRL");
        repeat (4) @(posedge lclk);
        expect_read(8'h03, 32'h00000000, "LINK_LOSS before");
        send(hit_word(3, 300, 42));
        repeat (24) @(posedge cclk_aon);
        expect_read(8'h03, 32'h00000001, "LINK_LOSS after");

        // RATE counts words taken and cycles with a word waiting
        expect_read(8'h05, {takes[15:0], takes[15:0]}, "RATE");

        $display("checks %0d, hits %0d, wake %0d cycles", checks, hits_seen, wake_cycles);
        if (errors == 0 && checks > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
