// ==========================================================================
// scan_shift_tb.sv  shift patterns through placed scan chains
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int FIRST  = `SCAN_FIRST;
    localparam int CHAINS = `SCAN_CHAINS;
    localparam int LIMIT  = `SCAN_LIMIT;
    localparam int PERIOD = 10;
    localparam int TOTAL  = 4 * LIMIT;

    logic shift_clock = 1'b0;
    logic [CHAINS-1:0] chain_in = '0;

    `include "scan_dut.svh"

    always_comb begin
        scan_in_bus = '0;
        scan_in_bus[FIRST +: CHAINS] = chain_in;
    end

    int   expect_length [CHAINS];
    logic expect_invert [CHAINS];
    `include "scan_expect.svh"

    // ----------------------------------------------------------------------
    // Patterns
    // ----------------------------------------------------------------------
    // A lone one, then alternating bits, then a chain's own pseudo-random
    // word, each LIMIT bits long and followed by zeros.
    bit pattern [CHAINS][TOTAL];

    initial begin
        logic [31:0] lfsr;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr = 32'hACE1_0000 + FIRST + chain;
            for (int bit_index = 0; bit_index < TOTAL; bit_index++) begin
                if (bit_index < LIMIT)
                    pattern[chain][bit_index] = (bit_index == 0);
                else if (bit_index < 2 * LIMIT)
                    pattern[chain][bit_index] = bit_index[0];
                else if (bit_index < 3 * LIMIT) begin
                    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                    pattern[chain][bit_index] = lfsr[0];
                end
                else
                    pattern[chain][bit_index] = 1'b0;
            end
        end
    end

    // ----------------------------------------------------------------------
    // Shift
    // ----------------------------------------------------------------------
    // Inputs change on the falling edge and outputs are read just before
    // the rising edge.
    task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
        #(PERIOD / 2) chain_in = bits;
        #(PERIOD / 2 - 1) seen = scan_out_bus[FIRST +: CHAINS];
        #1 shift_clock = 1'b1;
        #(PERIOD / 2) shift_clock = 1'b0;
    endtask

    int   length     [CHAINS];
    int   misses     [CHAINS];
    logic flushed    [CHAINS];
    logic [CHAINS-1:0] seen;
    logic [CHAINS-1:0] bits;
    int   failures;

    initial begin
        // Flush
        for (int cycle = 0; cycle < LIMIT; cycle++)
            shift('0, seen);
        for (int chain = 0; chain < CHAINS; chain++) begin
            flushed[chain] = seen[chain];
            length[chain]  = -1;
            misses[chain]  = 0;
        end

        // Patterns in, chain lengths from the first change
        for (int cycle = 0; cycle < TOTAL; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                bits[chain] = pattern[chain][cycle];
            shift(bits, seen);
            if (cycle % 1000 == 0) begin
                $display("shift cycle %0d of %0d", cycle, TOTAL);
                $fflush;
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (length[chain] < 0) begin
                    if (seen[chain] !== flushed[chain])
                        length[chain] = cycle;
                end
                if (length[chain] >= 0) begin
                    if (seen[chain] !== (pattern[chain][cycle - length[chain]] ^ flushed[chain]))
                        misses[chain]++;
                end
            end
        end

        // Results
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            string verdict;
            string polarity;
            polarity = flushed[chain] === 1'b1 ? "inverting" :
                       flushed[chain] === 1'b0 ? "non-inverting" : "unknown";
            if (flushed[chain] !== 1'b0 && flushed[chain] !== 1'b1)
                verdict = "FAIL: output unknown after flush";
            else if (length[chain] < 0)
                verdict = $sformatf("FAIL: no pattern out within %0d cycles", TOTAL);
            else if (misses[chain] > 0)
                verdict = $sformatf("FAIL: %0d bits differ", misses[chain]);
            else if (expect_length[chain] < 0)
                verdict = "FAIL: chain not traced in the netlist";
            else if (length[chain] != expect_length[chain])
                verdict = $sformatf("FAIL: netlist chain has %0d flops", expect_length[chain]);
            else if (flushed[chain] !== expect_invert[chain])
                verdict = "FAIL: polarity differs from the netlist";
            else
                verdict = "PASS";
            if (verdict != "PASS")
                failures++;
            $display("scan chain %0d  length %0d  %s  %s", FIRST + chain, length[chain], polarity, verdict);
        end
        $display("scan %s: %0d of %0d chains shift", failures ? "FAIL" : "PASS", CHAINS - failures, CHAINS);
        $finish;
    end

endmodule
