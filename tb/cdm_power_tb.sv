// ------------------------------------------------------------------------------
// cdm_power_tb.sv      Activity window around the top-level testbench
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module cdm_power_tb;

cdm_tb bench ();

// ------------------------------------------------------------------------------
// Window marks
// ------------------------------------------------------------------------------

realtime reset_end   = -1.0;
realtime last_record = -1.0;

always @(posedge bench.rst_n)
    if (reset_end < 0.0)
        reset_end = $realtime;

// Sampled on the falling edge, as the bench does, so both netlist and RTL give the same time
always @(negedge bench.clk)
    if (bench.rst_n && bench.match_tvalid && bench.match_tready)
        last_record = $realtime;

final begin
    $display("POWER mark reset_end_ns %0d", longint'(reset_end));
    $display("POWER mark last_record_ns %0d", longint'(last_record));
end

// ------------------------------------------------------------------------------
// Activity dump
// ------------------------------------------------------------------------------

// The dump covers only the window, and the run stops at its end. Its duration is corrected
// afterwards, because the SAIF writer counts time from zero.
initial begin
    string   saif_file;
    realtime from_ns;
    realtime to_ns;
    if ($value$plusargs("saif_file=%s", saif_file)) begin
        if (!$value$plusargs("saif_from_ns=%f", from_ns) || !$value$plusargs("saif_to_ns=%f", to_ns)
                || to_ns <= from_ns) begin
            $display("POWER ERROR the window needs +saif_from_ns and a later +saif_to_ns");
            $finish;
        end
        #(from_ns);
        $dumpfile(saif_file);
        $dumpvars(1, bench.dut);
        $display("POWER window open at %0d ns", longint'($realtime));
        #(to_ns - from_ns);
        $display("POWER window closed at %0d ns", longint'($realtime));
        $finish;
    end
end

endmodule
