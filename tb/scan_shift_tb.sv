// ------------------------------------------------------------------------------
// scan_shift_tb.sv     Shift test of the eight scan chains
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

// ------------------------------------------------------------------------------
// Constants
// ------------------------------------------------------------------------------

localparam int  CHAINS      = 8;
localparam int  RING_CHAIN  = 7;
localparam real PERIOD      = 40.0;                        // scan shift, 25 MHz on both clocks
localparam real RING_OFFSET = 10.0;                        // ring_clk lags clk by a quarter period

// ------------------------------------------------------------------------------
// Ports
// ------------------------------------------------------------------------------

// Shift mode: scan_en and test_mode high, both resets released, functional inputs idle.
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
logic        match_tready = 1'b0;
logic        match_tlast;
logic        ring_clk     = 1'b0;
logic        ring_rst_n   = 1'b1;
logic        ring_in      = 1'b0;
logic        ring_out;
logic        ring_shift   = 1'b0;
logic        ring_capture = 1'b0;
logic        ring_update  = 1'b0;
logic        scan_en      = 1'b1;
logic        test_mode    = 1'b1;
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

always #(PERIOD / 2.0) clk = ~clk;

initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
end

// ------------------------------------------------------------------------------
// Settings
// ------------------------------------------------------------------------------

// +lengthK is chain K's flop count from the netlist (0 leaves the chain out), +invertK is 1 where
// the path from scan_in to scan_out inverts, and +tail adds shifts beyond the longest chain.
int lengths  [CHAINS];
int inverts  [CHAINS];
int seed     = 1;
int tail     = 32;
int shifts   = 0;
int finished = 0;
int setting;

initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tail=%d", tail));
    for (int chain = 0; chain < CHAINS; chain++) begin
        setting = 0;
        void'($value$plusargs($sformatf("length%0d=%%d", chain), setting));
        lengths[chain] = setting;
        setting = 0;
        void'($value$plusargs($sformatf("invert%0d=%%d", chain), setting));
        inverts[chain] = setting;
        if (lengths[chain] + tail > shifts) begin
            shifts = lengths[chain] + tail;
        end
    end
    $display("SHIFT %0d shifts on every chain, seed %0d", shifts, seed);
end

// ------------------------------------------------------------------------------
// Chains
// ------------------------------------------------------------------------------

// Each chain gets its own random bits in at scan_in and compares scan_out against the same bits
// delayed by the chain's length. Inputs change and outputs are sampled on falling edges.
for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = (chain == RING_CHAIN) ? ring_clk : clk;

    initial begin
        int        length;
        bit [31:0] state;
        int        compared;
        int        mismatches;
        int        unknown;
        int        first_bad;
        bit        pattern [];
        logic      expected;

        #0.001;
        length     = lengths[chain];
        state      = 32'h9e3779b9 * (seed * CHAINS + chain + 1);
        compared   = 0;
        mismatches = 0;
        unknown    = 0;
        first_bad  = -1;
        pattern    = new[shifts + 1];
        // xorshift32, since the low bits of $random start out alternating
        foreach (pattern[index]) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            pattern[index] = state[31];
        end

        @(negedge shift_clk);
        scan_in[chain] = pattern[0];
        for (int cycle = 0; cycle < shifts; cycle++) begin
            @(posedge shift_clk);
            @(negedge shift_clk);

            // After cycle + 1 shifts the last flop holds the bit entered at cycle + 1 - length.
            if (length > 0 && cycle + 1 >= length) begin
                expected = pattern[cycle + 1 - length] ^ (inverts[chain] != 0);
                compared++;
                if (scan_out[chain] !== expected) begin
                    mismatches++;
                    if ($isunknown(scan_out[chain])) begin
                        unknown++;
                    end
                    if (first_bad < 0) begin
                        first_bad = cycle + 1;
                    end
                end
            end
            scan_in[chain] = pattern[cycle + 1];
        end

        if (length == 0) begin
            $display("SHIFT chain %0d skipped", chain);
        end else begin
            $display("SHIFT chain %0d length %0d compared %0d mismatches %0d unknown %0d first %0d", chain,
                     length, compared, mismatches, unknown, first_bad);
        end
        finished++;
    end
end

initial begin
    wait (finished == CHAINS);
    $display("SHIFT done at %0.1f ns", $realtime);
    $finish;
end

endmodule
