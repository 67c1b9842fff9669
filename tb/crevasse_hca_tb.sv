// ==========================================================================
// crevasse_hca_tb.sv  self-checking top-level testbench of crevasse_hca
// ==========================================================================

`timescale 1ns / 1ps

module crevasse_hca_tb;

    // ======================================================================
    // Block under test
    // ======================================================================
    logic        cclk;
    logic        cclk_rst_n;
    logic [31:0] cmd_data;
    logic        cmd_valid;
    logic        cmd_ready;
    logic [7:0]  lclk;
    logic [7:0]  lclk_rst_n;
    logic [31:0] link_data  [8];
    logic [7:0]  link_valid;
    logic [63:0] out_data;
    logic        out_valid;
    logic        out_ready;
    logic        txclk;
    logic        txclk_rst_n;
    logic        sclk;
    logic        scan_mode;
    logic        scan_en;
    logic [35:0] scan_in;
    logic [35:0] scan_out;

    crevasse_hca dut (
        .cclk        (cclk),
        .cclk_rst_n  (cclk_rst_n),
        .cmd_data    (cmd_data),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .link0_data  (link_data[0]),
        .link0_valid (link_valid[0]),
        .lclk0       (lclk[0]),
        .lclk0_rst_n (lclk_rst_n[0]),
        .link1_data  (link_data[1]),
        .link1_valid (link_valid[1]),
        .lclk1       (lclk[1]),
        .lclk1_rst_n (lclk_rst_n[1]),
        .link2_data  (link_data[2]),
        .link2_valid (link_valid[2]),
        .lclk2       (lclk[2]),
        .lclk2_rst_n (lclk_rst_n[2]),
        .link3_data  (link_data[3]),
        .link3_valid (link_valid[3]),
        .lclk3       (lclk[3]),
        .lclk3_rst_n (lclk_rst_n[3]),
        .link4_data  (link_data[4]),
        .link4_valid (link_valid[4]),
        .lclk4       (lclk[4]),
        .lclk4_rst_n (lclk_rst_n[4]),
        .link5_data  (link_data[5]),
        .link5_valid (link_valid[5]),
        .lclk5       (lclk[5]),
        .lclk5_rst_n (lclk_rst_n[5]),
        .link6_data  (link_data[6]),
        .link6_valid (link_valid[6]),
        .lclk6       (lclk[6]),
        .lclk6_rst_n (lclk_rst_n[6]),
        .link7_data  (link_data[7]),
        .link7_valid (link_valid[7]),
        .lclk7       (lclk[7]),
        .lclk7_rst_n (lclk_rst_n[7]),
        .out_data    (out_data),
        .out_valid   (out_valid),
        .out_ready   (out_ready),
        .txclk       (txclk),
        .txclk_rst_n (txclk_rst_n),
        .sclk        (sclk),
        .scan_mode   (scan_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Scan held off
    initial begin
        sclk      = 1'b0;
        scan_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = 36'h0;
    end

    // ======================================================================
    // Failure and verdict
    // ======================================================================
    bit run_over       = 1'b0;
    bit settings_ready = 1'b0;

    task automatic fail(input string message);
        if (!run_over) begin
            run_over = 1'b1;
            $display("[%0.3f ns] mismatch: %s", $realtime, message);
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    task automatic note(input string message);
        if (!run_over)
            $display("[%0.3f ns] note: %s", $realtime, message);
    endtask

    // ======================================================================
    // Case file reading
    // ======================================================================
    string test_name;
    string case_dir;
    string tokens [$];

    // Fills tokens with the words of a line, and none for a comment line.
    function automatic void split_line(input string line);
        string word;
        tokens.delete();
        word = "";
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
                if (word.len() != 0)
                    tokens.push_back(word);
                word = "";
            end else begin
                word = {word, string'(line[i])};
            end
        end
        if (word.len() != 0)
            tokens.push_back(word);
        if (tokens.size() != 0 && tokens[0][0] == "#")
            tokens.delete();
    endfunction

    function automatic bit parse_hex(input string text, output logic [63:0] value);
        value = 64'h0;
        if (text.len() == 0 || text.len() > 16)
            return 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            int character;
            int digit;
            character = int'(text[i]);
            if (character >= "0" && character <= "9")
                digit = character - "0";
            else if (character >= "a" && character <= "f")
                digit = character - "a" + 10;
            else if (character >= "A" && character <= "F")
                digit = character - "A" + 10;
            else
                return 1'b0;
            value = {value[59:0], 4'(digit)};
        end
        return 1'b1;
    endfunction

    function automatic bit parse_decimal(input string text, output real value);
        bit seen_digit;
        value      = 0.0;
        seen_digit = 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            if (text[i] >= "0" && text[i] <= "9")
                seen_digit = 1'b1;
            else if (text[i] != ".")
                return 1'b0;
        end
        if (!seen_digit)
            return 1'b0;
        value = text.atoreal();
        return 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // run.txt
    // ----------------------------------------------------------------------
    real   cclk_period_ns     = 0.0;
    real   txclk_period_ns    = 0.0;
    real   lclk_period_ps [8] = '{default: 0.0};
    real   lclk_phase_ps  [8] = '{default: 0.0};
    real   end_ns             = 0.0;
    string check_mode;
    string figure_name;

    task automatic read_run_file();
        string file_name;
        string line;
        int    fd;
        int    line_number;
        real   value;
        real   cclk_file_ps;
        real   period_plusarg;
        bit    seen_lclk;
        bit    seen_phase;
        bit    seen_txclk;
        bit    seen_end;

        file_name = {case_dir, "/run.txt"};
        fd        = $fopen(file_name, "r");
        if (fd == 0) begin
            fail({"cannot open ", file_name});
            return;
        end

        cclk_file_ps = 0.0;
        check_mode   = "";
        figure_name  = "none";
        seen_lclk    = 1'b0;
        seen_phase   = 1'b0;
        seen_txclk   = 1'b0;
        seen_end     = 1'b0;
        line_number  = 0;

        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            line_number++;
            split_line(line);
            if (tokens.size() == 0)
                continue;

            case (tokens[0])
                "cclk_ps": begin
                    if (tokens.size() != 2 || !parse_decimal(tokens[1], cclk_file_ps))
                        fail($sformatf("%s line %0d unreadable", file_name, line_number));
                end
                "lclk_ps", "lclk_phase_ps": begin
                    if (tokens.size() != 9)
                        fail($sformatf("%s line %0d needs eight values", file_name, line_number));
                    for (int n = 0; n < 8 && tokens.size() == 9; n++) begin
                        if (!parse_decimal(tokens[n + 1], value))
                            fail($sformatf("%s line %0d unreadable", file_name, line_number));
                        if (tokens[0] == "lclk_ps")
                            lclk_period_ps[n] = value;
                        else
                            lclk_phase_ps[n] = value;
                    end
                    if (tokens[0] == "lclk_ps")
                        seen_lclk = 1'b1;
                    else
                        seen_phase = 1'b1;
                end
                "txclk_ps": begin
                    if (tokens.size() != 2 || !parse_decimal(tokens[1], value))
                        fail($sformatf("%s line %0d unreadable", file_name, line_number));
                    txclk_period_ns = value / 1000.0;
                    seen_txclk      = 1'b1;
                end
                "end_ns": begin
                    if (tokens.size() != 2 || !parse_decimal(tokens[1], end_ns))
                        fail($sformatf("%s line %0d unreadable", file_name, line_number));
                    seen_end = 1'b1;
                end
                "check": begin
                    if (tokens.size() != 2 || !(tokens[1] inside {"exact", "buffer", "reset"}))
                        fail($sformatf("%s line %0d: unknown check", file_name, line_number));
                    check_mode = tokens[1];
                end
                "figure": begin
                    if (tokens.size() != 2 || !(tokens[1] inside {"none", "hits_per_cycle"}))
                        fail($sformatf("%s line %0d: unknown figure", file_name, line_number));
                    figure_name = tokens[1];
                end
                default:
                    note($sformatf("%s line %0d: key %s ignored", file_name, line_number, tokens[0]));
            endcase
        end
        $fclose(fd);

        if (!seen_lclk || !seen_phase || !seen_txclk || !seen_end || check_mode == "")
            fail({file_name, " lacks lclk_ps, lclk_phase_ps, txclk_ps, end_ns or check"});

        // +period_ns comes from sign-off and wins over the case file
        if ($value$plusargs("period_ns=%f", period_plusarg))
            cclk_period_ns = period_plusarg;
        else if (cclk_file_ps > 0.0)
            cclk_period_ns = cclk_file_ps / 1000.0;
        else
            fail({file_name, " gives no cclk_ps and no +period_ns was given"});

        if (cclk_period_ns <= 0.0 || txclk_period_ns <= 0.0)
            fail("clock period of zero");
        for (int n = 0; n < 8; n++) begin
            if (lclk_period_ps[n] <= 0.0)
                fail($sformatf("lclk%0d period of zero", n));
        end
    endtask

    // ----------------------------------------------------------------------
    // cmd.txt
    // ----------------------------------------------------------------------
    longint      command_cycle [$];
    logic [31:0] command_word  [$];

    task automatic read_command_file();
        string       file_name;
        string       line;
        int          fd;
        int          line_number;
        real         cycle_read;
        logic [63:0] word_read;

        file_name = {case_dir, "/cmd.txt"};
        fd        = $fopen(file_name, "r");
        if (fd == 0)
            return;
        line_number = 0;

        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            line_number++;
            split_line(line);
            if (tokens.size() == 0)
                continue;
            if (tokens.size() != 2 || !parse_decimal(tokens[0], cycle_read) || !parse_hex(tokens[1], word_read)
                || word_read[63:32] != 0)
                fail($sformatf("%s line %0d unreadable", file_name, line_number));
            command_cycle.push_back(longint'(cycle_read));
            command_word.push_back(word_read[31:0]);
        end
        $fclose(fd);
    endtask

    // ----------------------------------------------------------------------
    // resets.txt
    // ----------------------------------------------------------------------
    // Signal numbers: 0 cclk_rst_n, 1 to 8 lclk0_rst_n to lclk7_rst_n, 9 txclk_rst_n.
    real reset_time_ns [$];
    int  reset_signal  [$];
    bit  reset_level   [$];

    task automatic read_reset_file();
        string file_name;
        string line;
        int    fd;
        int    line_number;
        int    signal_number;
        int    position;
        real   time_read;

        file_name = {case_dir, "/resets.txt"};
        fd        = $fopen(file_name, "r");
        if (fd == 0)
            return;
        line_number = 0;

        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            line_number++;
            split_line(line);
            if (tokens.size() == 0)
                continue;
            signal_number = -1;
            if (tokens.size() == 3) begin
                if (tokens[1] == "cclk_rst_n")
                    signal_number = 0;
                else if (tokens[1] == "txclk_rst_n")
                    signal_number = 9;
                for (int n = 0; n < 8; n++) begin
                    if (tokens[1] == $sformatf("lclk%0d_rst_n", n))
                        signal_number = n + 1;
                end
            end
            if (signal_number < 0 || !parse_decimal(tokens[0], time_read) || !(tokens[2] inside {"0", "1"}))
                fail($sformatf("%s line %0d unreadable", file_name, line_number));

            // Keep the list in time order, file order among equal times
            position = reset_time_ns.size();
            while (position > 0 && reset_time_ns[position - 1] > time_read)
                position--;
            reset_time_ns.insert(position, time_read);
            reset_signal.insert(position, signal_number);
            reset_level.insert(position, tokens[2] == "1");
        end
        $fclose(fd);
    endtask

    // ----------------------------------------------------------------------
    // ready.txt
    // ----------------------------------------------------------------------
    real ready_time_ns [$];
    bit  ready_level   [$];

    task automatic read_ready_file();
        string file_name;
        string line;
        int    fd;
        int    line_number;
        int    position;
        real   time_read;

        file_name = {case_dir, "/ready.txt"};
        fd        = $fopen(file_name, "r");
        if (fd == 0)
            return;
        line_number = 0;

        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            line_number++;
            split_line(line);
            if (tokens.size() == 0)
                continue;
            if (tokens.size() != 2 || !parse_decimal(tokens[0], time_read) || !(tokens[1] inside {"0", "1"}))
                fail($sformatf("%s line %0d unreadable", file_name, line_number));
            position = ready_time_ns.size();
            while (position > 0 && ready_time_ns[position - 1] > time_read)
                position--;
            ready_time_ns.insert(position, time_read);
            ready_level.insert(position, tokens[1] == "1");
        end
        $fclose(fd);
    endtask

    // ----------------------------------------------------------------------
    // expect.txt
    // ----------------------------------------------------------------------
    logic [63:0] expected_reply_header  [$];
    logic [63:0] expected_reply_payload [$];
    bit          expected_reply_known   [$];

    logic [7:0]  expected_event_tag      [$];
    bit          expected_event_trunc    [$];
    bit          expected_event_optional [$];
    bit          expected_event_lost     [$];
    int          expected_event_first    [$];
    int          expected_event_count    [$];
    logic [63:0] expected_record         [$];

    task automatic read_expect_file();
        string       file_name;
        string       line;
        int          fd;
        int          line_number;
        int          records_left;
        real         count_read;
        logic [63:0] value;
        logic [63:0] payload;
        bit          good;

        file_name = {case_dir, "/expect.txt"};
        fd        = $fopen(file_name, "r");
        if (fd == 0) begin
            fail({"cannot open ", file_name});
            return;
        end
        line_number  = 0;
        records_left = 0;

        while (!$feof(fd)) begin
            line = "";
            void'($fgets(line, fd));
            line_number++;
            split_line(line);
            if (tokens.size() == 0)
                continue;
            good = 1'b0;

            if (records_left > 0) begin
                if (tokens.size() == 1 && parse_hex(tokens[0], value)) begin
                    expected_record.push_back(value);
                    records_left--;
                    good = 1'b1;
                end
            end else if (tokens[0] == "reply" && tokens.size() == 3 && parse_hex(tokens[1], value)) begin
                if (tokens[2] == "*") begin
                    payload = 64'h0;
                    good    = 1'b1;
                end else begin
                    good = parse_hex(tokens[2], payload);
                end
                expected_reply_header.push_back(value);
                expected_reply_payload.push_back(payload);
                expected_reply_known.push_back(tokens[2] != "*");
            end else if (tokens[0] == "event" && tokens.size() inside {4, 5}) begin
                // The optional flag may be left out, which reads as 0
                good = parse_hex(tokens[1], value) && value <= 64'hff && tokens[2] inside {"0", "1"}
                       && parse_decimal(tokens[tokens.size() - 1], count_read);
                if (tokens.size() == 5)
                    good = good && tokens[3] inside {"0", "1"};
                expected_event_tag.push_back(value[7:0]);
                expected_event_trunc.push_back(tokens[2] == "1");
                expected_event_optional.push_back(tokens.size() == 5 && tokens[3] == "1");
                expected_event_lost.push_back(1'b0);
                expected_event_first.push_back(expected_record.size());
                expected_event_count.push_back(int'(count_read));
                records_left = int'(count_read);
            end else if (tokens[0] == "lost" && tokens.size() == 2) begin
                // An event that started while the buffer was certainly full
                good = parse_hex(tokens[1], value) && value <= 64'hff;
                expected_event_tag.push_back(value[7:0]);
                expected_event_trunc.push_back(1'b0);
                expected_event_optional.push_back(1'b0);
                expected_event_lost.push_back(1'b1);
                expected_event_first.push_back(expected_record.size());
                expected_event_count.push_back(0);
            end

            if (!good)
                fail($sformatf("%s line %0d unreadable", file_name, line_number));
        end
        $fclose(fd);

        if (records_left != 0)
            fail($sformatf("%s ends %0d records short", file_name, records_left));
    endtask

    // ======================================================================
    // Uplinks
    // ======================================================================
    for (genvar n = 0; n < 8; n++) begin : g_link
        hca_tb_link #(
            .LANE (n)
        ) u_link (
            .lclk       (lclk[n]),
            .link_data  (link_data[n]),
            .link_valid (link_valid[n])
        );

        initial begin
            string problem;
            wait (settings_ready);
            problem = u_link.configure(case_dir, lclk_period_ps[n] / 1000.0, lclk_phase_ps[n] / 1000.0);
            if (problem != "")
                fail(problem);
        end
    end

    // ======================================================================
    // CRC-32 of IEEE 802.3, word sent least significant byte first
    // ======================================================================
    function automatic logic [31:0] crc_add_word(input logic [31:0] crc, input logic [63:0] word);
        logic [31:0] state;
        state = crc;
        for (int i = 0; i < 64; i++)
            state = (state >> 1) ^ ((state[0] ^ word[i]) ? 32'hedb88320 : 32'h0);
        return state;
    endfunction

    // ======================================================================
    // Start
    // ======================================================================
    initial begin
        cclk_rst_n  = 1'b0;
        lclk_rst_n  = 8'h00;
        txclk_rst_n = 1'b0;
        cmd_data    = 32'h0;
        cmd_valid   = 1'b0;
        out_ready   = 1'b1;
        cclk        = 1'b0;
        txclk       = 1'b0;

        // zlib crc32 of "12345678" is 0x9ae0daaf
        if (~crc_add_word(32'hffffffff, 64'h3837363534333231) != 32'h9ae0daaf)
            fail("CRC-32 self-test");

        // +trace lists every packet received
        trace = $test$plusargs("trace");

        if (!$value$plusargs("test=%s", test_name))
            fail("no +test=<run> given");
        case_dir = {"tests/cases/", test_name};

        read_run_file();
        read_command_file();
        read_reset_file();
        read_ready_file();
        read_expect_file();

        if (!run_over) begin
            $display("crevasse_hca_tb: test %s, cclk %0.6f ns, txclk %0.4f ns, check %s, end %0.0f ns",
                     test_name, cclk_period_ns, txclk_period_ns, check_mode, end_ns);
            $display("crevasse_hca_tb: %0d command words, %0d replies and %0d events expected",
                     command_word.size(), expected_reply_header.size(), expected_event_tag.size());
            settings_ready = 1'b1;
        end
    end

    // ======================================================================
    // Resets
    // ======================================================================
    bit txclk_reset_seen = 1'b0;
    bit txclk_released   = 1'b0;

    initial begin : reset_driver
        wait (settings_ready);
        for (int i = 0; i < reset_time_ns.size(); i++) begin
            if (reset_time_ns[i] > $realtime)
                #(reset_time_ns[i] - $realtime);
            case (reset_signal[i])
                0:       cclk_rst_n = reset_level[i];
                9: begin
                    if (txclk_rst_n && !reset_level[i])
                        txclk_reset_seen = 1'b1;
                    if (reset_level[i])
                        txclk_released = 1'b1;
                    txclk_rst_n = reset_level[i];
                end
                default: lclk_rst_n[reset_signal[i] - 1] = reset_level[i];
            endcase
        end
    end

    // ======================================================================
    // cclk and command stream
    // ======================================================================
    // Inputs change a quarter period after the rising edge, and outputs are
    // read just before it, so no input races a clock tree in a netlist.
    longint cclk_cycle       = -1;
    int     command_next     = 0;
    int     cclk_reset_edges = 0;
    bit     cmd_ready_sample = 1'b0;

    initial begin : cclk_generator
        real    rise_ns;
        longint edge_index;

        wait (settings_ready);

        edge_index = 0;
        forever begin
            rise_ns = (edge_index + 0.5) * cclk_period_ns;
            #(rise_ns - $realtime);
            cmd_ready_sample = cmd_ready;
            cclk             = 1'b1;
            cclk_cycle       = edge_index;

            #(cclk_period_ns / 4.0);
            command_step();
            cclk_checks();

            #(rise_ns + cclk_period_ns / 2.0 - $realtime);
            cclk = 1'b0;
            edge_index++;
        end
    end

    task automatic command_step();
        if (cmd_valid && cmd_ready_sample)
            command_next++;

        if (command_next < command_word.size() && command_cycle[command_next] <= cclk_cycle) begin
            cmd_data  = command_word[command_next];
            cmd_valid = 1'b1;
        end else begin
            cmd_data  = 32'h0;
            cmd_valid = 1'b0;
        end
    endtask

    // A reset needs two synchronizer stages and one register stage to act,
    // so a port is judged from the fifth edge of its reset on.
    task automatic cclk_checks();
        if (cclk_reset_edges >= 5 && cmd_ready_sample)
            fail("cmd_ready high during cclk reset");
        cclk_reset_edges = cclk_rst_n ? 0 : cclk_reset_edges + 1;

        if ($realtime >= end_ns && cclk_cycle - last_word_cycle >= 2000)
            final_check();
    endtask

    // ======================================================================
    // txclk and output stream
    // ======================================================================
    int          ready_next        = 0;
    bit          reset_sample      = 1'b0;
    bit          out_valid_sample  = 1'b0;
    logic [63:0] out_data_sample   = 64'h0;

    // Offset from cclk so that edges of the two clocks seldom coincide
    localparam real TXCLK_FIRST_RISE_NS = 0.211;

    initial begin : txclk_generator
        real    rise_ns;
        longint edge_index;

        wait (settings_ready);

        edge_index = 0;
        forever begin
            rise_ns = TXCLK_FIRST_RISE_NS + edge_index * txclk_period_ns;
            #(rise_ns - $realtime);
            out_valid_sample = out_valid;
            out_data_sample  = out_data;
            reset_sample     = txclk_rst_n;
            txclk            = 1'b1;

            // Outputs mean nothing until the first reset has acted. From
            // then on out_valid is low at every edge in a txclk reset.
            #(txclk_period_ns / 4.0);
            if (!reset_sample && out_valid_sample && txclk_released)
                fail("out_valid high at a txclk edge in txclk reset");

            if (out_valid_sample && out_ready && txclk_released)
                take_word(out_data_sample);

            // out_ready follows its schedule at the next drive point
            while (ready_next < ready_time_ns.size() && ready_time_ns[ready_next] <= $realtime) begin
                out_ready = ready_level[ready_next];
                ready_next++;
            end

            #(rise_ns + txclk_period_ns / 2.0 - $realtime);
            txclk = 1'b0;
            edge_index++;
        end
    end

    // ----------------------------------------------------------------------
    // Packet framing
    // ----------------------------------------------------------------------
    typedef enum int {
        WAIT_HEADER,
        WAIT_PAYLOAD,
        WAIT_TRAILER,
        WAIT_PAD
    } receive_state_t;

    receive_state_t receive_state    = WAIT_HEADER;
    logic [63:0]    packet_words [$];
    int             packet_length    = 0;
    logic [31:0]    packet_crc       = 32'h0;
    longint         last_word_cycle  = 0;
    int             packets_received = 0;
    int             partial_packets  = 0;
    int             aborted_packets  = 0;
    bit             trace            = 1'b0;

    task automatic take_word(input logic [63:0] word);
        last_word_cycle = cclk_cycle;

        // The first word after a txclk reset must start a packet
        if (txclk_reset_seen && txclk_rst_n) begin
            txclk_reset_seen = 1'b0;
            if (receive_state inside {WAIT_PAYLOAD, WAIT_TRAILER}) begin
                note($sformatf("packet with header %016h cut by txclk reset after %0d words",
                               packet_words[0], packet_words.size()));
                partial_packets++;
            end
            receive_state = WAIT_HEADER;
        end

        case (receive_state)
            WAIT_HEADER: begin
                if (word[63:60] != 4'he && word[63:60] != 4'hc)
                    fail($sformatf("word %016h where a header was due", word));
                packet_words.delete();
                packet_words.push_back(word);
                packet_length = int'(word[47:36]);
                packet_crc    = crc_add_word(32'hffffffff, word);
                receive_state = packet_length != 0 ? WAIT_PAYLOAD : WAIT_TRAILER;
            end

            WAIT_PAYLOAD: begin
                packet_words.push_back(word);
                packet_crc = crc_add_word(packet_crc, word);
                if (packet_words.size() == packet_length + 1)
                    receive_state = WAIT_TRAILER;
            end

            WAIT_TRAILER: begin
                if (trace)
                    $display("[%0.3f ns] packet %016h, %0d words, trailer %016h", $realtime, packet_words[0],
                             packet_words.size() - 1, word);
                check_trailer(word);
                packets_received++;
                if (packet_words[0][63:60] == 4'hc)
                    check_reply(packet_words[0], packet_words[1], word[63]);
                else
                    check_event(word[63]);
                receive_state = packet_length % 2 == 1 ? WAIT_PAD : WAIT_HEADER;
            end

            WAIT_PAD: begin
                if (word != 64'h0)
                    fail($sformatf("pad word %016h after packet with header %016h", word, packet_words[0]));
                receive_state = WAIT_HEADER;
            end
        endcase
    endtask

    task automatic check_trailer(input logic [63:0] trailer);
        logic [63:0] header;
        header = packet_words[0];

        if (trailer[62:56] != 0 || trailer[47:32] != 0)
            fail($sformatf("trailer %016h has reserved bits set", trailer));
        if (trailer[55:48] != header[55:48])
            fail($sformatf("trailer %016h does not match header %016h", trailer, header));

        if (trailer[63]) begin
            aborted_packets++;
            if (check_mode != "reset")
                fail($sformatf("aborted packet, header %016h", header));
            if (trailer[31:0] != 0)
                fail($sformatf("aborted packet with CRC field %08h", trailer[31:0]));
        end else if (trailer[31:0] != ~packet_crc) begin
            fail($sformatf("CRC %08h, computed %08h, packet with header %016h",
                           trailer[31:0], ~packet_crc, header));
        end

        if (header[63:60] == 4'hc) begin
            if (header[47:36] != 1 || header[31:8] != 0)
                fail($sformatf("reply header %016h malformed", header));
        end else begin
            if (header[57:56] != 0 || header[19:0] != 0)
                fail($sformatf("event header %016h has reserved bits set", header));
        end
    endtask

    // ----------------------------------------------------------------------
    // Replies
    // ----------------------------------------------------------------------
    int          reply_next           = 0;
    logic [31:0] rate_first  [8]      = '{default: 32'h0};
    logic [31:0] rate_last   [8]      = '{default: 32'h0};
    int          rate_reads  [8]      = '{default: 0};
    logic [15:0] lost_events_register = 16'h0;
    bit          lost_events_read     = 1'b0;

    task automatic check_reply(input logic [63:0] header, input logic [63:0] payload, input bit aborted);
        int unit;

        if (aborted)
            fail($sformatf("reply %016h aborted", header));
        if (reply_next >= expected_reply_header.size())
            fail($sformatf("reply %016h %016h not expected, all %0d replies already received",
                           header, payload, expected_reply_header.size()));
        if (run_over)
            return;
        if (header != expected_reply_header[reply_next])
            fail($sformatf("reply %0d header %016h, expected %016h", reply_next, header,
                           expected_reply_header[reply_next]));
        if (expected_reply_known[reply_next] && payload != expected_reply_payload[reply_next])
            fail($sformatf("reply %0d (header %016h) payload %016h, expected %016h", reply_next, header,
                           payload, expected_reply_payload[reply_next]));
        reply_next++;

        // Register reads that the final check uses
        unit = int'(header[35:32]);
        if (header[59:56] == 0 && unit < 8 && header[7:0] == 8'h05) begin
            if (rate_reads[unit] == 0)
                rate_first[unit] = payload[31:0];
            rate_last[unit] = payload[31:0];
            rate_reads[unit]++;
        end
        if (header[59:56] == 0 && unit == 8 && header[7:0] == 8'h03) begin
            lost_events_register = payload[15:0];
            lost_events_read     = 1'b1;
        end
    endtask

    // ----------------------------------------------------------------------
    // Events
    // ----------------------------------------------------------------------
    int event_next      = 0;
    int events_missing  = 0;
    int events_received = 0;
    int lost_in_headers = 0;

    function automatic bit may_be_missing(input int index);
        return expected_event_lost[index] || check_mode == "buffer"
               || (check_mode == "reset" && expected_event_optional[index]);
    endfunction

    task automatic check_event(input bit aborted);
        logic [63:0] header;
        logic [7:0]  tag;
        bit          lane_trunc;
        bit          buffer_trunc;
        int          lost;
        int          match;
        bit          flagged;

        header       = packet_words[0];
        tag          = header[55:48];
        lane_trunc   = header[59];
        buffer_trunc = header[58];
        lost         = int'(header[35:20]);

        // Find the event in the list, passing only events that may be missing
        match = -1;
        for (int i = event_next; i < expected_event_tag.size(); i++) begin
            if (expected_event_tag[i] == tag) begin
                match = i;
                break;
            end
            if (!may_be_missing(i))
                break;
        end
        if (match < 0) begin
            if (event_next < expected_event_tag.size())
                fail($sformatf("event %02h (header %016h) not expected, next expected event %02h",
                               tag, header, expected_event_tag[event_next]));
            else
                fail($sformatf("event %02h (header %016h) not expected, all events already received",
                               tag, header));
            return;
        end
        if (expected_event_lost[match]) begin
            fail($sformatf("event %02h (header %016h) sent, but it started in a full buffer", tag, header));
            return;
        end
        for (int i = event_next; i < match; i++)
            note($sformatf("event %02h missing", expected_event_tag[i]));
        events_missing += match - event_next;
        event_next      = match + 1;
        events_received++;
        lost_in_headers += lost;

        if (check_mode == "exact" && lost != 0)
            fail($sformatf("event %02h header %016h counts %0d lost events", tag, header, lost));

        if (aborted) begin
            if (!expected_event_optional[match])
                fail($sformatf("event %02h aborted", tag));
            return;
        end

        // An optional event that came out flagged may hold any part of its records
        flagged = lane_trunc != expected_event_trunc[match] || buffer_trunc;
        if (check_mode == "reset" && expected_event_optional[match] && flagged)
            return;

        if (lane_trunc != expected_event_trunc[match])
            fail($sformatf("event %02h lane_trunc %0d, expected %0d", tag, lane_trunc, expected_event_trunc[match]));
        if (buffer_trunc && check_mode != "buffer")
            fail($sformatf("event %02h has buffer_trunc set", tag));
        compare_records(match, buffer_trunc);
    endtask

    // Records are compared as multisets, or as a sub-multiset when the
    // buffer cut the event short.
    task automatic compare_records(input int index, input bit subset);
        logic [63:0] expected [$];
        logic [63:0] received [$];
        int          e;
        int          r;
        logic [7:0]  tag;

        tag = expected_event_tag[index];
        for (int i = 0; i < expected_event_count[index]; i++)
            expected.push_back(expected_record[expected_event_first[index] + i]);
        for (int i = 1; i < packet_words.size(); i++)
            received.push_back(packet_words[i]);
        expected.sort();
        received.sort();

        e = 0;
        r = 0;
        while (r < received.size()) begin
            if (e >= expected.size() || received[r] < expected[e]) begin
                fail($sformatf("event %02h record %016h not expected (%0d records, %0d expected)",
                               tag, received[r], received.size(), expected.size()));
                return;
            end
            if (received[r] == expected[e]) begin
                r++;
                e++;
            end else if (subset) begin
                e++;
            end else begin
                fail($sformatf("event %02h record %016h missing (%0d records, %0d expected)",
                               tag, expected[e], received.size(), expected.size()));
                return;
            end
        end
        if (!subset && e < expected.size())
            fail($sformatf("event %02h record %016h missing (%0d records, %0d expected)",
                           tag, expected[e], received.size(), expected.size()));
    endtask

    // ======================================================================
    // End of run
    // ======================================================================
    task automatic final_check();
        real hits_per_cycle;
        real lane_ratio;
        int  taken;
        int  cycles;

        if (run_over)
            return;
        if (receive_state != WAIT_HEADER)
            fail($sformatf("packet with header %016h incomplete at the end", packet_words[0]));
        if (reply_next < expected_reply_header.size())
            fail($sformatf("reply %0d (header %016h) never received", reply_next,
                           expected_reply_header[reply_next]));

        for (int i = event_next; i < expected_event_tag.size(); i++) begin
            if (!may_be_missing(i))
                fail($sformatf("event %02h never received", expected_event_tag[i]));
            note($sformatf("event %02h missing", expected_event_tag[i]));
            events_missing++;
        end
        event_next = expected_event_tag.size();

        if (check_mode == "buffer") begin
            if (!lost_events_read)
                fail("no read of LOST_EVENTS to account for missing events");
            else if (lost_in_headers + int'(lost_events_register) != events_missing)
                fail($sformatf("%0d events missing, headers count %0d lost and LOST_EVENTS reads %0d",
                               events_missing, lost_in_headers, lost_events_register));
        end

        if (run_over)
            return;

        if (figure_name == "hits_per_cycle") begin
            hits_per_cycle = 1.0e9;
            for (int n = 0; n < 8; n++) begin
                if (rate_reads[n] < 2) begin
                    fail($sformatf("lane %0d RATE read %0d times, twice needed", n, rate_reads[n]));
                    return;
                end
                taken  = int'(16'(rate_last[n][15:0] - rate_first[n][15:0]));
                cycles = int'(16'(rate_last[n][31:16] - rate_first[n][31:16]));
                lane_ratio = cycles == 0 ? 0.0 : real'(taken) / real'(cycles);
                $display("lane %0d: %0d words taken in %0d cycles with a word waiting", n, taken, cycles);
                if (lane_ratio < hits_per_cycle)
                    hits_per_cycle = lane_ratio;
            end
            $display("FIGURE hits_per_cycle %0.4f", hits_per_cycle);
            for (int n = 0; n < 8; n++) begin
                cycles = int'(16'(rate_last[n][31:16] - rate_first[n][31:16]));
                if (cycles < 2000)
                    fail($sformatf("lane %0d backlog lasted %0d cycles, 2000 needed", n, cycles));
            end
        end

        if (run_over)
            return;
        $display("crevasse_hca_tb: %0d packets, %0d replies, %0d events, %0d events missing, %0d aborted, %0d cut by txclk reset",
                 packets_received, reply_next, events_received, events_missing, aborted_packets, partial_packets);
        run_over = 1'b1;
        $display("BENCH PASS");
        $finish;
    endtask

    // ======================================================================
    // Watchdog
    // ======================================================================
    // The quiet window after end_ns can outlast twice end_ns in a short run,
    // so the watchdog waits for it too.
    initial begin : watchdog
        real limit_ns;
        wait (settings_ready);
        limit_ns = 2.0 * end_ns;
        if (limit_ns < end_ns + 2100.0 * cclk_period_ns)
            limit_ns = end_ns + 2100.0 * cclk_period_ns;
        #(limit_ns);
        fail($sformatf("watchdog at %0.0f ns: %0d of %0d replies and %0d of %0d events seen, packet state %s",
                       $realtime, reply_next, expected_reply_header.size(), event_next,
                       expected_event_tag.size(), receive_state.name()));
    end

endmodule
