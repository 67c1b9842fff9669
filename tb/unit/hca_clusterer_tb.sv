// ==========================================================================
// hca_clusterer_tb.sv  unit testbench of the lane clusterer
// ==========================================================================

`timescale 1ns/1ps

module hca_clusterer_tb;

    // ======================================================================
    // Clock, reset and device
    // ======================================================================
    real period_ns = 0.892857;
    bit  clk = 1'b0;
    bit  rst_n = 1'b0;

    initial begin
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        forever begin
            #(period_ns / 2.0);
            clk = !clk;
        end
    end

    logic        end_valid;
    logic [7:0]  end_tag;
    logic        flag_a_valid;
    logic [7:0]  flag_a_tag;
    logic        flag_b_valid;
    logic [7:0]  flag_b_tag;
    logic        hit_valid;
    logic        hit_first;
    logic [8:0]  hit_col;
    logic [8:0]  hit_row;
    logic [4:0]  hit_tot;
    logic [7:0]  hit_tag;
    logic [7:0]  close_tag;
    wire  [63:0] clu_data;
    wire         clu_valid;
    logic        clu_ready;
    wire  [7:0]  done_tag;
    wire  [7:0]  trunc_tag;
    wire         trunc_valid;
    wire         lost_hit;
    wire         busy;

    hca_clusterer dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .end_valid    (end_valid),
        .end_tag      (end_tag),
        .flag_a_valid (flag_a_valid),
        .flag_a_tag   (flag_a_tag),
        .flag_b_valid (flag_b_valid),
        .flag_b_tag   (flag_b_tag),
        .hit_valid    (hit_valid),
        .hit_first    (hit_first),
        .hit_col      (hit_col),
        .hit_row      (hit_row),
        .hit_tot      (hit_tot),
        .hit_tag      (hit_tag),
        .close_tag    (close_tag),
        .clu_data     (clu_data),
        .clu_valid    (clu_valid),
        .clu_ready    (clu_ready),
        .done_tag     (done_tag),
        .trunc_tag    (trunc_tag),
        .trunc_valid  (trunc_valid),
        .lost_hit     (lost_hit),
        .busy         (busy)
    );

    // ======================================================================
    // Bookkeeping
    // ======================================================================
    int errors = 0;
    longint cycle = 0;
    int watchdog_cycles = 400000;

    // Tags are compared by their signed offset from close_tag
    function automatic bit at_or_before(input logic [7:0] a, input logic [7:0] b);
        logic signed [7:0] offset_a;
        logic signed [7:0] offset_b;
        offset_a = a - close_tag;
        offset_b = b - close_tag;
        return offset_a <= offset_b;
    endfunction

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Model of the open window
    typedef struct packed {
        logic [8:0] col;
        logic [8:0] row;
        logic [4:0] tot;
    } hit_t;

    hit_t        window_hits[$];
    logic [7:0]  window_tag;
    bit          window_open = 0;
    int          window_new  = 0;
    bit          model_limit = 0;

    logic [63:0] expected[int][$];
    logic [63:0] received[int][$];
    int          expected_count = 0;
    int          received_count = 0;
    int          lost_count = 0;
    int          lost_expected = 0;
    int          trunc_total = 0;
    int          trunc_seen[int];
    bit          trunc_wanted[int];

    // Brute-force connected components of one window, 8-connectivity
    task automatic finish_window();
        int n;
        int label[];
        bit changed;
        if (!window_open)
            return;
        n = window_hits.size();
        label = new[n];
        for (int i = 0; i < n; i++)
            label[i] = i;
        do begin
            changed = 0;
            for (int i = 0; i < n; i++) begin
                for (int j = i + 1; j < n; j++) begin
                    int dc;
                    int dr;
                    dc = int'(window_hits[i].col) - int'(window_hits[j].col);
                    dr = int'(window_hits[i].row) - int'(window_hits[j].row);
                    if (dc >= -1 && dc <= 1 && dr >= -1 && dr <= 1 && label[i] != label[j]) begin
                        int low;
                        low = (label[i] < label[j]) ? label[i] : label[j];
                        label[i] = low;
                        label[j] = low;
                        changed = 1;
                    end
                end
            end
        end while (changed);
        for (int root = 0; root < n; root++) begin
            int cmin, cmax, rmin, rmax, charge, count;
            bit any;
            any = 0;
            cmin = 511; cmax = 0; rmin = 511; rmax = 0; charge = 0; count = 0;
            for (int i = 0; i < n; i++) begin
                if (label[i] == root) begin
                    any = 1;
                    if (window_hits[i].col < cmin) cmin = window_hits[i].col;
                    if (window_hits[i].col > cmax) cmax = window_hits[i].col;
                    if (window_hits[i].row < rmin) rmin = window_hits[i].row;
                    if (window_hits[i].row > rmax) rmax = window_hits[i].row;
                    charge += window_hits[i].tot;
                    count++;
                end
            end
            if (any) begin
                logic [63:0] record;
                if (charge > 4095) charge = 4095;
                if (count > 255) count = 255;
                record = {cmin[8:0], cmax[8:0], rmin[8:0], rmax[8:0], charge[11:0], count[7:0], window_tag};
                expected[int'(window_tag)].push_back(record);
                expected_count++;
            end
        end
        window_hits.delete();
        window_open = 0;
    endtask

    // Does a hit start a cluster of its own, given the kept hits before it
    function automatic bit model_starts_cluster(input hit_t h);
        foreach (window_hits[i]) begin
            int dc;
            int dr;
            dc = int'(window_hits[i].col) - int'(h.col);
            dr = int'(window_hits[i].row) - int'(h.row);
            if (dc >= -1 && dc <= 1 && dr >= -1 && dr <= 0)
                return 0;
        end
        return 1;
    endfunction

    // ======================================================================
    // Driver: one call is one cycle
    // ======================================================================
    bit         carry_a = 0;
    logic [7:0] carry_a_tag;
    bit         carry_b = 0;
    logic [7:0] carry_b_tag;
    bit         late_optional[int];

    task automatic drive(input bit e, input bit h, input bit first, input int col, input int row,
                         input int tot, input logic [7:0] tag, input bit late);
        @(negedge clk);
        flag_a_valid = carry_a;
        flag_a_tag   = carry_a_tag;
        flag_b_valid = carry_b;
        flag_b_tag   = carry_b_tag;
        if (carry_a) trunc_wanted[int'(carry_a_tag)] = 1;
        if (carry_b) trunc_wanted[int'(carry_b_tag)] = 1;
        carry_a = 0;
        carry_b = 0;
        if (late) late_optional[int'(tag)] = 1;
        end_valid = e;
        end_tag   = window_tag;
        hit_valid = h;
        hit_first = first;
        hit_col   = col[8:0];
        hit_row   = row[8:0];
        hit_tot   = tot[4:0];
        hit_tag   = tag;
        if (e)
            finish_window();
        if (h) begin
            hit_t x;
            x.col = col[8:0];
            x.row = row[8:0];
            x.tot = tot[4:0];
            if (first || !window_open) begin
                finish_window();
                window_open = 1;
                window_tag  = tag;
                window_new  = 0;
            end
            if (late) begin
                lost_expected++;
            end else if (model_limit && model_starts_cluster(x) && window_new >= 128) begin
                lost_expected++;
            end else begin
                if (model_starts_cluster(x))
                    window_new++;
                window_hits.push_back(x);
            end
        end
    endtask

    task automatic idle(input int n);
        for (int i = 0; i < n; i++) begin
            @(negedge clk);
            end_valid    = 0;
            hit_valid    = 0;
            hit_first    = 0;
            flag_a_valid = 0;
            flag_b_valid = 0;
        end
    endtask

    task automatic flags(input bit a, input logic [7:0] a_tag, input bit b, input logic [7:0] b_tag);
        @(negedge clk);
        end_valid    = 0;
        hit_valid    = 0;
        hit_first    = 0;
        flag_a_valid = a;
        flag_a_tag   = a_tag;
        flag_b_valid = b;
        flag_b_tag   = b_tag;
        if (a) trunc_wanted[int'(a_tag)] = 1;
        if (b) trunc_wanted[int'(b_tag)] = 1;
        @(negedge clk);
        flag_a_valid = 0;
        flag_b_valid = 0;
    endtask

    // Records of one tag against the model, as a multiset
    function automatic void check_tag(input int t);
        if (received.exists(t)) begin
            foreach (received[t][i]) begin
                int found;
                logic [63:0] r;
                r = received[t][i];
                found = -1;
                if (expected.exists(t)) begin
                    foreach (expected[t][j])
                        if (found < 0 && expected[t][j] == r)
                            found = j;
                end
                if (found < 0)
                    fail($sformatf("unexpected record %016h (cols %0d-%0d rows %0d-%0d charge %0d count %0d tag %0d)",
                                   r, r[63:55], r[54:46], r[45:37], r[36:28], r[27:16], r[15:8], r[7:0]));
                else
                    expected[t].delete(found);
            end
            received.delete(t);
        end
        if (expected.exists(t)) begin
            if (expected[t].size() != 0)
                fail($sformatf("%0d records of tag %0d missing, first %016h", expected[t].size(), t, expected[t][0]));
            expected.delete(t);
        end
    endfunction

    // Truncation reports of one tag: exactly one when wanted, none
    // otherwise, at most one for late hits that may find the tag done
    function automatic void check_reports(input int t);
        int seen;
        seen = trunc_seen.exists(t) ? trunc_seen[t] : 0;
        if (trunc_wanted.exists(t)) begin
            if (seen != 1)
                fail($sformatf("tag %0d reported %0d times, once wanted", t, seen));
        end else if (late_optional.exists(t)) begin
            if (seen > 1)
                fail($sformatf("tag %0d reported %0d times", t, seen));
        end else if (seen != 0) begin
            fail($sformatf("tag %0d reported %0d times without cause", t, seen));
        end
        trunc_seen.delete(t);
        trunc_wanted.delete(t);
        late_optional.delete(t);
    endfunction

    // ======================================================================
    // Monitors
    // ======================================================================
    bit         close_back = 0;
    logic [7:0] done_pin;
    logic [7:0] done_last;
    bit         done_known = 0;
    logic [7:0] record_tag_last;
    bit         record_seen = 0;
    real        ready_rate = 1.0;
    int         read_cycles_busy = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            cycle++;
            if (cycle > watchdog_cycles) begin
                $display("ERROR watchdog expired at cycle %0d", cycle);
                $display("BENCH FAIL");
                $finish;
            end

            done_pin = busy ? done_tag : close_tag;
            // the clusterer follows a backward move of close_tag one cycle later
            if (!at_or_before(done_pin, close_tag) && !close_back)
                fail($sformatf("done_tag %0d passes close_tag %0d", done_pin, close_tag));
            if (done_known && !at_or_before(done_last, done_pin) && !close_back)
                fail($sformatf("done_tag moved back from %0d to %0d", done_last, done_pin));
            if (done_known && done_pin != done_last && at_or_before(done_last, done_pin) && !close_back) begin
                for (logic [7:0] t = done_last + 8'd1; t != done_pin + 8'd1; t++) begin
                    check_tag(int'(t));
                    check_reports(int'(t));
                end
            end
            done_last  = done_pin;
            done_known = 1;
            if (close_back && at_or_before(done_pin, close_tag))
                close_back = 0;

            if (clu_valid && clu_ready) begin
                logic [7:0] tag;
                int found;
                tag = clu_data[7:0];
                if (at_or_before(tag, done_pin))
                    fail($sformatf("record of tag %0d after done_tag %0d", tag, done_pin));
                if (!at_or_before(tag, close_tag))
                    fail($sformatf("record of tag %0d before close_tag %0d reached it", tag, close_tag));
                if (record_seen && !at_or_before(record_tag_last, tag))
                    fail($sformatf("record of tag %0d after tag %0d", tag, record_tag_last));
                record_tag_last = tag;
                record_seen = 1;
                received[int'(tag)].push_back(clu_data);
                received_count++;
            end

            if (trunc_valid) begin
                if (at_or_before(trunc_tag, done_pin))
                    fail($sformatf("trunc of tag %0d at done_tag %0d", trunc_tag, done_pin));
                trunc_total++;
                if (trunc_seen.exists(int'(trunc_tag)))
                    trunc_seen[int'(trunc_tag)]++;
                else
                    trunc_seen[int'(trunc_tag)] = 1;
            end

            if (lost_hit)
                lost_count++;
        end
    end

    always @(negedge clk) begin
        clu_ready = ($urandom_range(0, 999) < int'(ready_rate * 1000.0));
    end

    // ======================================================================
    // Test frame
    // ======================================================================
    int errors_before = 0;

    task automatic start_test(input string name);
        $display("test %s", name);
        errors_before = errors;
        expected.delete();
        received.delete();
        trunc_seen.delete();
        trunc_wanted.delete();
        late_optional.delete();
        expected_count = 0;
        received_count = 0;
        lost_count     = 0;
        lost_expected  = 0;
        trunc_total    = 0;
        record_seen    = 0;
        model_limit    = 0;
    endtask

    // Close every tag, wait for the records and check the counts
    task automatic end_test(input string name, input logic [7:0] last_tag);
        int wait_cycles;
        idle(1);
        finish_window();
        idle(12);
        close_tag = last_tag;
        wait_cycles = 0;
        while ((busy || received_count < expected_count) && wait_cycles < 20000) begin
            idle(1);
            wait_cycles++;
        end
        idle(4);
        if (busy)
            fail("busy stays high after the drain");
        if (received_count != expected_count)
            fail($sformatf("%0d records received, %0d expected", received_count, expected_count));
        foreach (received[t])
            check_tag(t);
        foreach (expected[t])
            check_tag(t);
        if (lost_count != lost_expected)
            fail($sformatf("%0d hits lost, %0d expected", lost_count, lost_expected));
        foreach (trunc_wanted[t])
            check_reports(t);
        foreach (trunc_seen[t])
            check_reports(t);
        $display("  %s: %0d records, %0d lost hits, %0d truncation reports, %0d errors",
                 name, received_count, lost_count, trunc_total, errors - errors_before);
    endtask

    // ======================================================================
    // Directed cases
    // ======================================================================
    logic [7:0] tag_now = 8'd10;

    function automatic logic [7:0] next_tag();
        tag_now = tag_now + 8'd1;
        return tag_now;
    endfunction

    // Row 7 at even columns, row 8 at 1, 5, 9: every row-8 hit joins two
    task automatic test_double_join();
        logic [7:0] t;
        int first_cycle;
        start_test("double_join");
        t = next_tag();
        close_tag = t - 8'd1;
        first_cycle = int'(cycle);
        for (int c = 0; c <= 126; c += 2)
            drive(0, 1, c == 0, c, 7, c % 32, t, 0);
        for (int c = 1; c <= 125; c += 4)
            drive(0, 1, 0, c, 8, 3, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("double_join", t);
    endtask

    // Row 5 at 10 and 12, then (11, 6) in the next cycle, with stale rows
    // of the same memory bank before
    task automatic test_row_end();
        logic [7:0] t;
        start_test("row_end");
        t = next_tag();
        close_tag = t - 8'd1;
        drive(0, 1, 1, 9, 3, 1, t, 0);
        drive(0, 1, 0, 10, 3, 1, t, 0);
        drive(0, 1, 0, 11, 3, 1, t, 0);
        drive(0, 1, 0, 12, 3, 1, t, 0);
        drive(0, 1, 0, 11, 4, 2, t, 0);
        drive(0, 1, 0, 10, 5, 4, t, 0);
        drive(0, 1, 0, 12, 5, 5, t, 0);
        drive(0, 1, 0, 11, 6, 6, t, 0);
        drive(0, 1, 0, 30, 6, 7, t, 0);
        drive(0, 1, 0, 11, 8, 8, t, 0);
        drive(0, 1, 0, 10, 9, 9, t, 0);
        drive(0, 1, 0, 12, 9, 9, t, 0);
        drive(0, 1, 0, 11, 10, 9, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("row_end", t);
    endtask

    // Row 1 at 8, 9 and 40, row 2 at 7
    task automatic test_label_reuse();
        logic [7:0] t;
        start_test("label_reuse");
        t = next_tag();
        close_tag = t - 8'd1;
        drive(0, 1, 1, 8, 1, 1, t, 0);
        drive(0, 1, 0, 9, 1, 2, t, 0);
        drive(0, 1, 0, 40, 1, 3, t, 0);
        drive(0, 1, 0, 7, 2, 4, t, 0);
        drive(0, 1, 0, 41, 3, 5, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("label_reuse", t);
    endtask

    // One cluster of 300 hits at the largest ToT
    task automatic test_saturation();
        logic [7:0] t;
        start_test("saturation");
        t = next_tag();
        close_tag = t - 8'd1;
        for (int r = 0; r < 15; r++)
            for (int c = 100; c < 120; c++)
                drive(0, 1, r == 0 && c == 100, c, 200 + r, 31, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("saturation", t);
    endtask

    // A trailer closing 100 clusters, then 16 short tags of one entry each.
    // No record leaves before close_tag reaches its tag, so all 116 wait in
    // the table together.
    task automatic test_close_burst();
        logic [7:0] t;
        logic [7:0] first_tag;
        start_test("close_burst");
        t = next_tag();
        first_tag = t;
        close_tag = t - 8'd1;
        for (int i = 0; i < 100; i++)
            drive(0, 1, i == 0, (i % 50) * 4, 20 + 3 * (i / 50), i % 32, t, 0);
        for (int k = 0; k < 16; k++) begin
            t = next_tag();
            drive(1, 1, 1, 5 + k, 9, k, t, 0);
            drive(0, 1, 0, 6 + k, 9, k, t, 0);
            drive(0, 1, 0, 6 + k, 10, k, t, 0);
        end
        drive(1, 0, 0, 0, 0, 0, t, 0);
        // records of the first tag leave only once close_tag lets them
        idle(30);
        close_tag = first_tag;
        idle(400);
        end_test("close_burst", t);
    endtask

    // Row r at 0, 2, 4, 6 in consecutive cycles, each below a cluster, and
    // row r+1 at 2 in the next cycle. A second row also merges across.
    task automatic test_row_turn();
        logic [7:0] t;
        start_test("row_turn");
        t = next_tag();
        close_tag = t - 8'd1;
        drive(0, 1, 1, 0, 40, 1, t, 0);
        drive(0, 1, 0, 2, 40, 1, t, 0);
        drive(0, 1, 0, 4, 40, 1, t, 0);
        drive(0, 1, 0, 6, 40, 1, t, 0);
        drive(0, 1, 0, 0, 41, 2, t, 0);
        drive(0, 1, 0, 2, 41, 2, t, 0);
        drive(0, 1, 0, 4, 41, 2, t, 0);
        drive(0, 1, 0, 6, 41, 2, t, 0);
        drive(0, 1, 0, 2, 42, 3, t, 0);
        drive(0, 1, 0, 5, 42, 3, t, 0);
        drive(0, 1, 0, 1, 43, 3, t, 0);
        drive(0, 1, 0, 7, 43, 3, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("row_turn", t);
    endtask

    // Row 30 at every even column to 110, then row 31 at every odd column
    // in the next cycles. Each row-31 hit reads the label memory, so the
    // last six words of row 30 are never written and are read from the
    // tail at the end of row 31.
    task automatic test_tail_depth();
        logic [7:0] t;
        start_test("tail_depth");
        t = next_tag();
        close_tag = t - 8'd1;
        for (int c = 0; c <= 110; c += 2)
            drive(0, 1, c == 0, c, 30, 1, t, 0);
        for (int c = 1; c <= 111; c += 2)
            drive(0, 1, 0, c, 31, 2, t, 0);
        drive(0, 1, 0, 112, 32, 3, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("tail_depth", t);
    endtask

    // 200 isolated hits of one tag: 128 kept, 72 lost, one report
    task automatic test_full_table();
        logic [7:0] t;
        start_test("full_table");
        model_limit = 1;
        t = next_tag();
        close_tag = t - 8'd1;
        trunc_wanted[int'(t)] = 1;
        for (int i = 0; i < 200; i++)
            drive(0, 1, i == 0, 2 * i, 60, 1, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        end_test("full_table", t);
    endtask

    // Late hits: dropped and counted, reported only while done_tag is
    // before their tag
    task automatic test_late();
        logic [7:0] t;
        logic [7:0] held;
        start_test("late");
        // a tag closed with nothing held: no report
        t = next_tag();
        close_tag = t;
        drive(0, 1, 1, 3, 3, 1, t, 1);
        drive(0, 1, 0, 5, 3, 1, t, 1);
        idle(10);
        // a tag held back by a record that cannot leave: reported
        held = next_tag();
        t = next_tag();
        close_tag = held - 8'd1;
        ready_rate = 0.0;
        drive(0, 1, 1, 3, 3, 1, held, 0);
        drive(1, 0, 0, 0, 0, 0, held, 0);
        idle(20);
        close_tag = t;
        idle(2);
        drive(0, 1, 1, 8, 8, 1, t, 1);
        drive(0, 1, 0, 9, 8, 1, t, 1);
        trunc_wanted[int'(t)] = 1;
        idle(20);
        ready_rate = 1.0;
        end_test("late", t);
    endtask

    // close_tag moves back while a record waits: done_tag follows it back,
    // never passes it, and the record still leaves once close_tag returns
    task automatic test_close_back();
        logic [7:0] t;
        start_test("close_back");
        t = next_tag();
        t = next_tag();
        close_tag = t - 8'd2;
        drive(0, 1, 1, 40, 40, 3, t, 0);
        drive(0, 1, 0, 41, 40, 3, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        idle(20);
        @(negedge clk);
        close_back = 1;
        close_tag = t - 8'd9;
        idle(20);
        drive(0, 1, 1, 100, 7, 5, t, 0);
        drive(1, 0, 0, 0, 0, 0, t, 0);
        idle(20);
        end_test("close_back", t);
    endtask

    // Flags from the front end, repeated, and one for a finished tag
    task automatic test_flags();
        logic [7:0] t;
        logic [7:0] u;
        start_test("flags");
        t = next_tag();
        u = next_tag();
        close_tag = t - 8'd1;
        drive(0, 1, 1, 3, 3, 1, t, 0);
        flags(1, t, 1, u);
        flags(1, t, 0, 0);
        drive(0, 1, 0, 4, 3, 1, t, 0);
        flags(0, 0, 1, t);
        drive(1, 1, 1, 30, 30, 1, u, 0);
        flags(1, u, 1, u);
        drive(1, 0, 0, 0, 0, 0, u, 0);
        idle(20);
        close_tag = u;
        idle(40);
        // a flag for a tag that is done cannot be reported any more
        @(negedge clk);
        flag_b_valid = 1;
        flag_b_tag   = t;
        @(negedge clk);
        flag_b_valid = 0;
        end_test("flags", u);
    endtask

    // ======================================================================
    // Random streams
    // ======================================================================
    // Windows of blobs and noise in raster order. Each window gets a new
    // tag; close_tag follows the finished windows.
    task automatic test_random(input string name, input int windows, input int gap_percent, input real ready);
        logic [7:0] t;
        logic [7:0] finished[$];
        int finished_cycle[$];
        logic [7:0] last;
        int hits_driven;
        int start_cycle;
        start_test(name);
        ready_rate = ready;
        t = next_tag();
        close_tag = t - 8'd1;
        hits_driven = 0;
        start_cycle = int'(cycle);
        for (int w = 0; w < windows; w++) begin
            bit grid[32][64];
            int height, width, row_base, col_base, blobs, mode;
            hit_t list[$];
            height   = $urandom_range(1, 24);
            width    = $urandom_range(4, 64);
            row_base = $urandom_range(0, 511 - height);
            case ($urandom_range(0, 5))
                0: col_base = 0;
                1: col_base = 512 - width;
                default: col_base = $urandom_range(0, 512 - width);
            endcase
            for (int r = 0; r < 32; r++)
                for (int c = 0; c < 64; c++)
                    grid[r][c] = 0;
            blobs = $urandom_range(1, 10);
            for (int b = 0; b < blobs; b++) begin
                int r, c, len;
                r = $urandom_range(0, height - 1);
                c = $urandom_range(0, width - 1);
                len = $urandom_range(1, 30);
                for (int s = 0; s < len; s++) begin
                    grid[r][c] = 1;
                    r = r + $urandom_range(0, 2) - 1;
                    c = c + $urandom_range(0, 2) - 1;
                    if (r < 0) r = 0;
                    if (r >= height) r = height - 1;
                    if (c < 0) c = 0;
                    if (c >= width) c = width - 1;
                end
            end
            for (int s = 0; s < $urandom_range(0, 12); s++)
                grid[$urandom_range(0, height - 1)][$urandom_range(0, width - 1)] = 1;
            for (int r = 0; r < height; r++)
                for (int c = 0; c < width; c++)
                    if (grid[r][c]) begin
                        hit_t x;
                        x.col = col_base + c;
                        x.row = row_base + r;
                        x.tot = $urandom_range(0, 31);
                        list.push_back(x);
                    end

            // window start: alone, with the trailer of the last one, or
            // with no trailer at all
            mode = $urandom_range(0, 3);
            if (w > 0 && $urandom_range(0, 9) == 0) begin
                // the same tag again as a new window
            end else begin
                t = t + 8'd1 + (($urandom_range(0, 4) == 0) ? 8'd1 : 8'd0);
            end
            foreach (list[i]) begin
                bit first;
                bit with_end;
                first = (i == 0);
                with_end = first && w > 0 && mode == 1;
                while ($urandom_range(0, 99) < gap_percent)
                    idle(1);
                drive(with_end, 1, first, list[i].col, list[i].row, list[i].tot, t, 0);
                hits_driven++;
            end
            if ($urandom_range(0, 2) == 0)
                drive(1, 0, 0, 0, 0, 0, t, 0);
            if (finished.size() == 0 || finished[$] != t) begin
                finished.push_back(t);
                finished_cycle.push_back(int'(cycle));
            end

            // close_tag follows every finished tag but the last two
            while (finished.size() > 2 && finished_cycle[0] + 12 < int'(cycle)) begin
                close_tag = finished.pop_front();
                void'(finished_cycle.pop_front());
            end
            if (gap_percent > 0)
                idle($urandom_range(0, 8));
        end
        last = t;
        $display("  %s: %0d hits in %0d cycles", name, hits_driven, int'(cycle) - start_cycle);
        ready_rate = 1.0;
        tag_now = t;
        end_test(name, last);
    endtask

    // Short windows of many tags with flags, late hits between windows,
    // tags wrapping and a slow output. close_tag holds back for a while,
    // so closed clusters of many tags wait in the table together.
    task automatic test_stress(input int windows);
        logic [7:0] t;
        logic [7:0] finished[$];
        int finished_cycle[$];
        start_test("stress");
        ready_rate = 0.7;
        t = next_tag();
        close_tag = t - 8'd1;
        for (int w = 0; w < windows; w++) begin
            int hits;
            int row;
            int col;
            t = t + 8'd1;
            hits = $urandom_range(1, 6);
            row = $urandom_range(0, 500);
            col = $urandom_range(0, 400);
            for (int i = 0; i < hits; i++) begin
                if ($urandom_range(0, 9) == 0) begin
                    carry_a = 1;
                    carry_a_tag = t;
                end
                if ($urandom_range(0, 19) == 0) begin
                    carry_b = 1;
                    carry_b_tag = t + 8'd1;
                end
                drive(i == 0 && $urandom_range(0, 1) == 1 && w > 0, 1, i == 0, col, row, $urandom_range(0, 31), t, 0);
                col = col + $urandom_range(1, 3);
                if ($urandom_range(0, 2) == 0) begin
                    row = row + 1;
                    col = col - $urandom_range(0, 6);
                    if (col < 0) col = 0;
                end
            end
            drive(1, 0, 0, 0, 0, 0, t, 0);
            finished.push_back(t);
            finished_cycle.push_back(int'(cycle));

            // late hits of a closed tag, as a window of their own
            if ($urandom_range(0, 7) == 0) begin
                logic [7:0] old;
                old = close_tag - 8'($urandom_range(0, 3));
                drive(0, 1, 1, 5, 5, 1, old, 1);
                drive(0, 1, 0, 6, 5, 1, old, 1);
                drive(1, 0, 0, 0, 0, 0, old, 0);
            end

            // close_tag jumps in bursts
            if (finished.size() > 24 || $urandom_range(0, 15) == 0) begin
                while (finished.size() > 1 && finished_cycle[0] + 12 < int'(cycle)) begin
                    close_tag = finished.pop_front();
                    void'(finished_cycle.pop_front());
                end
            end
            idle($urandom_range(4, 16));
        end
        ready_rate = 1.0;
        tag_now = t;
        end_test("stress", t);
    endtask

    // ======================================================================
    // Sequence
    // ======================================================================
    string test_name;
    int    stress_windows = 1500;

    initial begin
        end_valid    = 0;
        end_tag      = 0;
        flag_a_valid = 0;
        flag_a_tag   = 0;
        flag_b_valid = 0;
        flag_b_tag   = 0;
        hit_valid    = 0;
        hit_first    = 0;
        hit_col      = 0;
        hit_row      = 0;
        hit_tot      = 0;
        hit_tag      = 0;
        close_tag    = 8'd9;
        clu_ready    = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "all";
        if ($value$plusargs("windows=%d", stress_windows)) begin
        end
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        idle(5);

        if (test_name == "all" || test_name == "directed") begin
            test_double_join();
            test_row_end();
            test_label_reuse();
            test_saturation();
            test_close_burst();
            test_row_turn();
            test_tail_depth();
            test_full_table();
            test_late();
            test_flags();
            test_close_back();
        end
        if (test_name == "all" || test_name == "random") begin
            test_random("random_backlog", 300, 0, 1.0);
            test_random("random_gaps", 300, 30, 0.6);
        end
        if (test_name == "all" || test_name == "stress")
            test_stress(stress_windows);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
