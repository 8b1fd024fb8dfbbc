// Activity window around the top-level testbench
`timescale 1ns/1ps

// the configuration's top-level testbench, from its design file
`ifndef POWER_BENCH
`define POWER_BENCH jabbah_irc_tb
`endif

module power_trace;

    `POWER_BENCH bench ();

    real   from_ns;
    real   to_ns;
    string file;

    initial begin
        if (!$value$plusargs("trace_from_ns=%f", from_ns) || !$value$plusargs("trace_to_ns=%f", to_ns)
                || !$value$plusargs("trace_file=%s", file)) begin
            $display("power_trace: give +trace_from_ns, +trace_to_ns and +trace_file");
            $finish;
        end

        // dump the design only inside the window
        #(from_ns);
        $display("power_trace: window opens at %0.3f us", $realtime / 1000.0);
        $dumpfile(file);
        $dumpvars(0, bench.dut);
        #(to_ns - from_ns);
        $dumpflush;
        $dumpoff;
        $display("power_trace: window closes at %0.3f us", $realtime / 1000.0);
    end

endmodule
