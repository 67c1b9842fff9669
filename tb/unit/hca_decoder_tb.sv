// ==========================================================================
// hca_decoder_tb.sv  decoder steps 1 to 5 against a reference model
// ==========================================================================

`timescale 1ns/1ps

module hca_decoder_tb;

    localparam real    HALF_PERIOD = 0.446;
    localparam integer WATCHDOG_CYCLES = 200000;

    // ----------------------------------------------------------------------
    // Clock, reset and errors
    // ----------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    integer errors = 0;
    integer checks = 0;
    integer cycle = 0;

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
    reg  [32:0] word = 33'd0;
    reg         word_valid = 1'b0;
    reg         lane_enable = 1'b1;
    reg  [7:0]  close_tag = 8'd0;
    reg         drop = 1'b0;
    wire        end_valid;
    wire [7:0]  end_tag;
    wire        flag_a_valid;
    wire [7:0]  flag_a_tag;
    wire        flag_b_valid;
    wire [7:0]  flag_b_tag;
    wire        hit_valid;
    wire        hit_first;
    wire [8:0]  hit_col;
    wire [8:0]  hit_row;
    wire [4:0]  hit_tot;
    wire [7:0]  hit_tag;
    wire        loss_word;
    wire        busy;

    hca_decoder dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .word         (word),
        .word_valid   (word_valid),
        .lane_enable  (lane_enable),
        .close_tag    (close_tag),
        .drop         (drop),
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
        .loss_word    (loss_word),
        .busy         (busy)
    );

    // ----------------------------------------------------------------------
    // Reference model, written from the word steps
    // ----------------------------------------------------------------------
    typedef struct {
        bit       end_valid;
        bit [7:0] end_tag;
        bit       flag_a_valid;
        bit [7:0] flag_a_tag;
        bit       flag_b_valid;
        bit [7:0] flag_b_tag;
        bit       hit_valid;
        bit       hit_first;
        bit [8:0] col;
        bit [8:0] row;
        bit [4:0] tot;
        bit [7:0] tag;
        bit       loss_word;
        bit       masked;
    } result_t;

    bit       model_valid = 1'b0;
    bit [7:0] model_tag;
    bit [8:0] model_row;
    bit [8:0] model_col;
    bit       model_loss = 1'b0;
    bit       model_first_owed = 1'b0;

    function automatic bit at_or_before(input bit [7:0] a, input bit [7:0] b);
        bit [7:0] distance;
        distance = b - a;
        at_or_before = distance < 8'd128;
    endfunction

    // close_seen is close_tag as the decoder sees it for this word
    function automatic result_t model_step(input bit [32:0] w, input bit enable, input bit [7:0] close_seen,
                                           input bit masked);
        result_t  r;
        bit       mark;
        bit       before_valid;
        bit [7:0] before_tag;
        bit       breaks;
        r = '{default: 0};
        r.masked = masked;
        if (!enable) begin
            model_loss = 1'b1;
            return r;
        end
        mark       = w[32] | model_loss;
        model_loss = 1'b0;
        r.loss_word = mark;

        // Step 1
        if (model_valid && at_or_before(model_tag, close_seen))
            model_valid = 1'b0;
        before_valid = model_valid;
        before_tag   = model_tag;

        if (w[31]) begin
            // Step 2
            if (model_valid && w[7:0] == model_tag) begin
                r.end_valid = 1'b1;
                r.end_tag   = model_tag;
                model_valid = 1'b0;
            end
        end else begin
            // Step 3
            breaks = model_valid && (w[7:0] != model_tag || w[21:13] < model_row
                     || (w[21:13] == model_row && w[30:22] <= model_col));
            if (breaks) begin
                r.end_valid    = 1'b1;
                r.end_tag      = model_tag;
                r.flag_a_valid = 1'b1;
                r.flag_a_tag   = model_tag;
            end
            r.hit_first = !model_valid || breaks;
            model_valid = 1'b1;
            model_tag   = w[7:0];
            model_row   = w[21:13];
            model_col   = w[30:22];
            r.col = w[30:22];
            r.row = w[21:13];
            r.tot = w[12:8];
            r.tag = w[7:0];
        end

        // Step 4
        if (mark && before_valid) begin
            r.flag_a_valid = 1'b1;
            r.flag_a_tag   = before_tag;
        end
        if (mark && !w[31] && !(before_valid && w[7:0] == before_tag)) begin
            r.flag_b_valid = 1'b1;
            r.flag_b_tag   = w[7:0];
        end

        // Step 5, with the window start carried to the first hit that passes
        if (!w[31]) begin
            if (masked) begin
                model_first_owed = model_first_owed | r.hit_first;
            end else begin
                r.hit_valid      = 1'b1;
                r.hit_first      = r.hit_first | model_first_owed;
                model_first_owed = 1'b0;
            end
        end
        return r;
    endfunction

    // ----------------------------------------------------------------------
    // Checker
    // ----------------------------------------------------------------------
    result_t expected [$];
    result_t nothing = '{default: 0};
    integer  ends = 0;
    integer  flags_a = 0;
    integer  flags_b = 0;
    integer  hits = 0;
    integer  firsts = 0;

    task automatic compare(input result_t e);
        checks = checks + 1;
        if (end_valid !== e.end_valid || (e.end_valid && end_tag !== e.end_tag))
            fail($sformatf("end %b/%h, expected %b/%h", end_valid, end_tag, e.end_valid, e.end_tag));
        if (flag_a_valid !== e.flag_a_valid || (e.flag_a_valid && flag_a_tag !== e.flag_a_tag))
            fail($sformatf("flag a %b/%h, expected %b/%h", flag_a_valid, flag_a_tag, e.flag_a_valid, e.flag_a_tag));
        if (flag_b_valid !== e.flag_b_valid || (e.flag_b_valid && flag_b_tag !== e.flag_b_tag))
            fail($sformatf("flag b %b/%h, expected %b/%h", flag_b_valid, flag_b_tag, e.flag_b_valid, e.flag_b_tag));
        if (hit_valid !== e.hit_valid)
            fail($sformatf("hit_valid %b, expected %b", hit_valid, e.hit_valid));
        if (e.hit_valid && {hit_first, hit_col, hit_row, hit_tot, hit_tag} !== {e.hit_first, e.col, e.row, e.tot, e.tag})
            fail($sformatf("hit %b %0d %0d %0d %h, expected %b %0d %0d %0d %h", hit_first, hit_col, hit_row, hit_tot, hit_tag,
                           e.hit_first, e.col, e.row, e.tot, e.tag));
        if (loss_word !== e.loss_word)
            fail($sformatf("loss_word %b, expected %b", loss_word, e.loss_word));
        ends    = ends + e.end_valid;
        flags_a = flags_a + e.flag_a_valid;
        flags_b = flags_b + e.flag_b_valid;
        hits    = hits + e.hit_valid;
        firsts  = firsts + (e.hit_valid & e.hit_first);
    endtask

    // ----------------------------------------------------------------------
    // Stimulus
    // ----------------------------------------------------------------------
    // Each cycle takes the next entry of the word list, or idles. The close
    // tag that applies to a word is the one set one cycle before it.
    typedef struct {
        bit        valid;
        bit [32:0] w;
        bit        enable;
        bit        masked;
        bit [7:0]  close;
    } stimulus_t;

    stimulus_t schedule [$];

    function automatic bit [32:0] hit_word(input bit mark, input integer col, input integer row,
                                           input integer tot, input integer tag);
        hit_word = {mark, 1'b0, col[8:0], row[8:0], tot[4:0], tag[7:0]};
    endfunction

    function automatic bit [32:0] trailer_word(input bit mark, input integer tag);
        trailer_word = {mark, 1'b1, 23'd0, tag[7:0]};
    endfunction

    bit [7:0] current_close = 8'd0;

    task automatic push(input bit [32:0] w, input bit masked = 1'b0, input bit enable = 1'b1);
        stimulus_t s;
        s.valid  = 1'b1;
        s.w      = w;
        s.enable = enable;
        s.masked = masked;
        s.close  = current_close;
        schedule.push_back(s);
    endtask

    task automatic idle(input integer count);
        stimulus_t s;
        s = '{default: 0};
        s.enable = 1'b1;
        s.close  = current_close;
        repeat (count) schedule.push_back(s);
    endtask

    // Driver: applies one entry per edge and queues the model's answer
    bit [7:0] close_applied = 8'd0;
    bit       running = 1'b0;

    always @(posedge clk) begin
        stimulus_t s;
        result_t   r;
        cycle = cycle + 1;
        if (running) begin
            compare(expected.pop_front());
            if (schedule.size() > 0) begin
                s = schedule.pop_front();
            end else begin
                s = '{default: 0};
                s.enable = 1'b1;
                s.close  = close_applied;
            end
            r = nothing;
            if (s.valid)
                r = model_step(s.w, s.enable, close_applied, s.masked);
            expected.push_back(r);
            word        <= s.w;
            word_valid  <= s.valid;
            lane_enable <= s.enable;
            close_tag   <= s.close;
            close_applied = s.close;
            drop        <= expected[0].masked;
        end
    end

    // ----------------------------------------------------------------------
    // Sequence
    // ----------------------------------------------------------------------
    integer tag;
    integer row;
    integer col;

    initial begin
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        @(posedge clk);
        expected.push_back(nothing);
        expected.push_back(nothing);
        running = 1'b1;

        // Every field at its maximum, then trailers of the tag and another
        push(hit_word(0, 511, 510, 31, 255));
        push(hit_word(0, 511, 511, 31, 255));
        push(trailer_word(0, 254));
        push(trailer_word(0, 255));
        push(trailer_word(0, 255));
        idle(2);

        // Tag change, lower row, same row at an equal and a lower column
        current_close = 8'd10;
        idle(1);
        push(hit_word(0, 5, 3, 1, 20));
        push(hit_word(0, 6, 3, 2, 20));
        push(hit_word(0, 2, 4, 3, 20));
        push(hit_word(0, 2, 4, 4, 20));
        push(hit_word(0, 1, 4, 5, 20));
        push(hit_word(0, 9, 2, 6, 20));
        push(hit_word(0, 9, 3, 7, 21));
        push(hit_word(0, 10, 3, 8, 21));
        push(trailer_word(0, 21));

        // Loss marks: with and without a tag in progress, same and other tag
        push(hit_word(1, 0, 0, 0, 30));
        push(hit_word(1, 1, 0, 0, 30));
        push(hit_word(1, 2, 0, 0, 31));
        push(trailer_word(1, 40));
        push(trailer_word(1, 31));
        push(trailer_word(1, 31));

        // close_tag passes the tag in progress, so its trailer ends nothing
        push(hit_word(0, 3, 3, 3, 50));
        current_close = 8'd50;
        idle(2);
        push(trailer_word(0, 50));
        push(hit_word(0, 4, 4, 4, 51));
        push(hit_word(0, 5, 4, 4, 51));
        current_close = 8'd51;
        idle(1);
        push(hit_word(0, 6, 4, 4, 51));

        // Tags across the wrap of the counter
        current_close = 8'd250;
        idle(1);
        push(hit_word(0, 1, 1, 1, 254));
        push(hit_word(0, 1, 2, 1, 0));
        push(hit_word(0, 1, 3, 1, 0));
        current_close = 8'd255;
        idle(1);
        push(hit_word(0, 1, 4, 1, 0));
        push(trailer_word(0, 0));

        // Lane disabled: words discarded, the next word marked
        push(hit_word(0, 1, 1, 1, 2));
        push(hit_word(0, 2, 1, 1, 2), 0, 0);
        push(hit_word(0, 3, 1, 1, 2), 0, 0);
        idle(1);
        push(hit_word(0, 4, 1, 1, 2));
        push(hit_word(0, 5, 1, 1, 2));

        // Masked first hit: the next hit that passes opens the window
        push(hit_word(0, 1, 1, 1, 3), 1);
        push(hit_word(0, 2, 1, 1, 3), 1);
        push(hit_word(0, 3, 1, 1, 3));
        push(hit_word(0, 4, 1, 1, 3));
        push(hit_word(0, 1, 1, 1, 3), 1);
        push(trailer_word(0, 3));
        push(hit_word(0, 2, 2, 1, 4));
        idle(3);

        // Random streams of ordered tags with faults, marks, masks and gaps
        tag = 5;
        current_close = 8'd0;
        for (integer n = 0; n < 6000; n = n + 1) begin
            integer hits_left;
            integer faults;
            hits_left = $urandom_range(12);
            row = $urandom_range(8);
            col = $urandom_range(8);
            faults = $urandom_range(9);
            for (integer h = 0; h < hits_left; h = h + 1) begin
                bit mark;
                bit masked;
                bit enable;
                mark   = ($urandom_range(40) == 0);
                masked = ($urandom_range(6) == 0);
                enable = ($urandom_range(60) != 0);
                if (faults == 0 && $urandom_range(5) == 0)
                    row = row - $urandom_range(2);
                else if ($urandom_range(2) == 0)
                    row = row + 1;
                col = (faults == 1 && $urandom_range(4) == 0) ? col : col + 1 + $urandom_range(2);
                row = row & 511;
                col = col & 511;
                if (faults == 2 && $urandom_range(5) == 0)
                    push(hit_word(mark, col, row, $urandom_range(31), tag + 1), masked, enable);
                else
                    push(hit_word(mark, col, row, $urandom_range(31), tag), masked, enable);
                if ($urandom_range(3) == 0)
                    idle($urandom_range(3));
            end
            if (faults != 3)
                push(trailer_word($urandom_range(30) == 0, (faults == 4) ? tag + 2 : tag));
            if ($urandom_range(2) == 0)
                idle($urandom_range(5));
            tag = (tag + 1 + ($urandom_range(3) == 0)) & 255;
            if ($urandom_range(3) == 0)
                current_close = (tag - $urandom_range(6)) & 255;
        end

        while (schedule.size() > 0)
            @(posedge clk);
        repeat (4) @(posedge clk);

        $display("checks %0d: ends %0d, flags a %0d, flags b %0d, hits %0d, first hits %0d", checks, ends, flags_a, flags_b,
                 hits, firsts);
        if (errors == 0 && checks > 0 && ends > 0 && flags_a > 0 && flags_b > 0 && hits > 0) begin
            $display("UNIT PASS");
        end else begin
            $display("errors %0d", errors);
            $display("UNIT FAIL");
        end
        $finish;
    end

endmodule
