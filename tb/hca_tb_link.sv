// ==========================================================================
// hca_tb_link.sv  uplink clock and word driver for the testbench
// ==========================================================================

`timescale 1ns / 1ps

module hca_tb_link #(
    parameter int LANE = 0
) (
    output logic        lclk,
    output logic [31:0] link_data,
    output logic        link_valid
);

    longint      word_cycle [$];
    logic [31:0] word_value [$];
    real         period_ns     = 0.0;
    real         first_rise_ns = 0.0;
    bit          configured    = 1'b0;

    initial begin
        lclk       = 1'b0;
        link_data  = 32'h0;
        link_valid = 1'b0;
    end

    // ----------------------------------------------------------------------
    // Case file
    // ----------------------------------------------------------------------
    // Returns an empty string when the file reads cleanly, else the problem.
    function automatic string configure(input string case_dir, input real period, input real phase);
        string       file_name;
        string       line;
        int          fd;
        int          fields;
        int          line_number;
        longint      cycle_read;
        logic [31:0] value_read;
        string       problem;

        period_ns     = period;
        first_rise_ns = phase;
        problem       = "";
        file_name     = $sformatf("%s/link%0d.txt", case_dir, LANE);
        fd            = $fopen(file_name, "r");
        line_number   = 0;

        if (fd != 0) begin
            while (!$feof(fd)) begin
                line = "";
                void'($fgets(line, fd));
                line_number++;
                if (is_blank_or_comment(line))
                    continue;
                fields = $sscanf(line, "%d %h", cycle_read, value_read);
                if (fields != 2) begin
                    problem = $sformatf("%s line %0d unreadable", file_name, line_number);
                    break;
                end
                if (word_cycle.size() != 0 && cycle_read <= word_cycle[$]) begin
                    problem = $sformatf("%s line %0d: cycle %0d not after %0d", file_name, line_number,
                                        cycle_read, word_cycle[$]);
                    break;
                end
                word_cycle.push_back(cycle_read);
                word_value.push_back(value_read);
            end
            $fclose(fd);
        end

        configured = 1'b1;
        return problem;
    endfunction

    function automatic bit is_blank_or_comment(input string line);
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] == "#")
                return 1'b1;
            if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // ----------------------------------------------------------------------
    // Clock and words
    // ----------------------------------------------------------------------
    // Edges are placed from absolute times, so rounding to 1 ps never drifts
    // the frequency. The word of cycle k is set a quarter period after edge k
    // and is sampled by the block at edge k+1.
    initial begin : generator
        longint edge_index;
        int     next_word;
        real    rise_ns;

        wait (configured);
        edge_index = 0;
        next_word  = 0;

        forever begin
            rise_ns = first_rise_ns + edge_index * period_ns;
            #(rise_ns - $realtime);
            lclk = 1'b1;

            #(period_ns / 4.0);
            if (next_word < word_cycle.size() && word_cycle[next_word] == edge_index) begin
                link_data  = word_value[next_word];
                link_valid = 1'b1;
                next_word++;
            end else begin
                link_data  = 32'h0;
                link_valid = 1'b0;
            end

            #(rise_ns + period_ns / 2.0 - $realtime);
            lclk = 1'b0;
            edge_index++;
        end
    end

endmodule
