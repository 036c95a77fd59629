// Waveform of the bench's measurement window, for the IR report's activity
module rce_ir_dump;

    string file_name;

    // The dump runs on to the end of the run, and the activity script cuts it at the window's end.
    initial begin
        if ($value$plusargs("ir_vcd=%s", file_name)) begin
            wait (rce_engine_tb.measure_from >= 0 && rce_engine_tb.cyc >= rce_engine_tb.measure_from);
            $dumpfile(file_name);
            $dumpvars(0, rce_engine_tb.dut);
        end
    end

endmodule

bind rce_engine_tb rce_ir_dump u_ir_dump ();
