// ==========================================================================
// power_trace.sv  switching activity of one testbench run
// ==========================================================================

`timescale 1ns / 1ps

module power_trace;

    crevasse_hca_tb bench ();

    // Tracing runs from time 0 to +power_to_ns, where the run stops.
    // Without +power_saif the run goes to its own end.
    real   to_ns;
    string saif_name;

    initial begin
        if ($value$plusargs("power_saif=%s", saif_name)) begin
            if (!$value$plusargs("power_to_ns=%f", to_ns) || to_ns <= 0.0)
                $fatal(1, "power_trace: give +power_to_ns with +power_saif");
            $dumpfile(saif_name);
            $dumpvars(0, bench.dut);
            #(to_ns);
            $display("power_trace: trace closed at %0.1f ns", $realtime);
            $finish;
        end
    end

endmodule
