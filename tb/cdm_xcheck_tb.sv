// ------------------------------------------------------------------------------
// cdm_xcheck_tb.sv     Four-state reset check of the control outputs
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module cdm_xcheck_tb;

// ------------------------------------------------------------------------------
// Constants
// ------------------------------------------------------------------------------

localparam real CLK_PERIOD        = 13.333;
localparam real RING_PERIOD       = 40.0;
localparam real RING_OFFSET       = 7.1;                   // ring_clk phase, asynchronous to clk

localparam int  CORE_RESET_CYCLES = 16;                    // rst_n minimum, clk cycles
localparam int  RING_RESET_CYCLES = 4;                     // ring_rst_n minimum, ring_clk cycles
localparam int  START_CYCLES      = 4;                     // clk cycles of X state before reset
localparam int  RUN_CYCLES        = 300;                   // clk cycles checked after release

// ------------------------------------------------------------------------------
// Ports
// ------------------------------------------------------------------------------

// Every register and memory starts unknown: nothing here or in the design has an initial value
// except the testbench's own inputs.
logic        clk          = 1'b0;
logic        rst_n        = 1'b1;
logic [31:0] pix_tdata    = '0;
logic        pix_tvalid   = 1'b0;
logic        pix_tready;
logic        pix_tuser    = 1'b0;
logic        pix_tlast    = 1'b0;
logic [31:0] cmd_tdata    = '0;
logic        cmd_tvalid   = 1'b0;
logic        cmd_tready;
logic        cmd_tlast    = 1'b0;
logic [63:0] match_tdata;
logic        match_tvalid;
logic        match_tready = 1'b1;
logic        match_tlast;
logic        ring_clk     = 1'b0;
logic        ring_rst_n   = 1'b1;
logic        ring_in      = 1'b0;
logic        ring_out;
logic        ring_shift   = 1'b0;
logic        ring_capture = 1'b0;
logic        ring_update  = 1'b0;
logic        scan_en      = 1'b0;
logic        test_mode    = 1'b0;
logic [7:0]  scan_in      = '0;
logic [7:0]  scan_out;

cdm dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pix_tdata    (pix_tdata),
    .pix_tvalid   (pix_tvalid),
    .pix_tready   (pix_tready),
    .pix_tuser    (pix_tuser),
    .pix_tlast    (pix_tlast),
    .cmd_tdata    (cmd_tdata),
    .cmd_tvalid   (cmd_tvalid),
    .cmd_tready   (cmd_tready),
    .cmd_tlast    (cmd_tlast),
    .match_tdata  (match_tdata),
    .match_tvalid (match_tvalid),
    .match_tready (match_tready),
    .match_tlast  (match_tlast),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
);

// ------------------------------------------------------------------------------
// Clocks
// ------------------------------------------------------------------------------

always #(CLK_PERIOD / 2.0) clk = ~clk;

initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
end

// ------------------------------------------------------------------------------
// Control outputs
// ------------------------------------------------------------------------------

// match_tdata is data: it is checked only while match_tvalid is high.
localparam int CONTROLS = 13;

logic [CONTROLS-1:0] control;
string               control_name [CONTROLS];
int                  unknown_count [CONTROLS];
realtime             first_unknown [CONTROLS];

assign control = {scan_out, ring_out, match_tlast, match_tvalid, cmd_tready, pix_tready};

initial begin
    control_name[0] = "pix_tready";
    control_name[1] = "cmd_tready";
    control_name[2] = "match_tvalid";
    control_name[3] = "match_tlast";
    control_name[4] = "ring_out";
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
        control_name[5 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
end

// ------------------------------------------------------------------------------
// Sampling after release
// ------------------------------------------------------------------------------

logic    checking       = 1'b0;
int      samples        = 0;
int      data_unknown   = 0;
realtime release_time;

task automatic sample_outputs();
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
            if (unknown_count[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown_count[index]++;
        end
    end
    if (match_tvalid === 1'b1 && $isunknown(match_tdata)) begin
        data_unknown++;
    end
endtask

always @(negedge clk) begin
    if (checking) begin
        sample_outputs();
    end
end

always @(negedge ring_clk) begin
    if (checking) begin
        sample_outputs();
    end
end

// ------------------------------------------------------------------------------
// Reset sequence
// ------------------------------------------------------------------------------

initial begin
    for (int index = 0; index < CONTROLS; index++) begin
        unknown_count[index] = 0;
    end

    repeat (START_CYCLES) @(posedge clk);
    @(negedge clk);

    // Both resets at their minimum lengths, asserted together
    fork
        begin
            rst_n = 1'b0;
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b1;
        end
        begin
            ring_rst_n = 1'b0;
            repeat (RING_RESET_CYCLES) @(posedge ring_clk);
            @(negedge ring_clk);
            ring_rst_n = 1'b1;
        end
    join

    release_time = $realtime;
    checking = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    $display("XCHECK released at %0.3f ns, %0d samples over %0d clk cycles", release_time, samples,
             RUN_CYCLES);
    report();
    $finish;
end

task automatic report();
    int failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
        if (unknown_count[index] == 0) begin
            $display("XCHECK known    %-14s final %b", control_name[index], control[index]);
        end else begin
            failures++;
            $display("XCHECK UNKNOWN  %-14s %0d samples, first at %0.3f ns, final %b", control_name[index],
                     unknown_count[index], first_unknown[index], control[index]);
        end
    end
    if (data_unknown != 0) begin
        failures++;
        $display("XCHECK UNKNOWN  match_tdata    %0d samples while match_tvalid is high", data_unknown);
    end else begin
        $display("XCHECK data     match_tdata    unknown bits at the end %0d, allowed while match_tvalid is low",
                 $countbits(match_tdata, 1'bx, 1'bz));
    end
    if (failures == 0) begin
        $display("XCHECK PASS");
    end else begin
        $display("XCHECK FAIL %0d outputs unknown after reset", failures);
    end
endtask

// ------------------------------------------------------------------------------
// Watchdog
// ------------------------------------------------------------------------------

initial begin
    #(100_000.0);
    $display("XCHECK FAIL watchdog");
    $finish;
end

endmodule
