// ------------------------------------------------------------------------------
// cdm_tb.sv           Self-checking top-level testbench of cdm
// ------------------------------------------------------------------------------

`timescale 1ns/1ps

module cdm_tb;

// ------------------------------------------------------------------------------
// Constants
// ------------------------------------------------------------------------------

localparam logic [127:0] CONFIG_RESET = {25'd0,              // reserved
                                         4'd2,               // min_support
                                         3'd3,               // tol_shift
                                         4'd12,              // nn_ratio
                                         16'd4096,           // gate
                                         4'd12,              // peak_ratio
                                         16'd256,            // min_score
                                         4'd0,               // sun_y
                                         4'd1,               // sun_x
                                         16'd4088,           // cy
                                         16'd4088,           // cx
                                         16'd8192};          // focal

// The reset sweeps land this value before each pulse, so a torn transfer leaves a visible mix
localparam logic [127:0] CONFIG_FLIP  = {25'd0, {103{1'b1}}};

localparam logic [127:0] STATUS_LANDED = 128'd1 << 99;

localparam int BEAT_WAIT_LIMIT  = 200000;                   // clk cycles for one beat or word
localparam int DRAIN_WAIT_LIMIT = 250000;                   // clk cycles without a record
localparam int LANDING_LIMIT    = 30;                       // ring_clk cycles after a reset ends

// A core reset clears the request synchronizer, so no transfer can land and
// open a port within three clk edges of rst_n rising.
localparam int FIRST_CLOSED     = 3;

// ------------------------------------------------------------------------------
// Ports
// ------------------------------------------------------------------------------

logic        clk          = 1'b0;
logic        rst_n        = 1'b0;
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
logic        ring_rst_n   = 1'b0;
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
// Run state
// ------------------------------------------------------------------------------

string       case_name    = "";
string       case_dir     = "tests/cases";
real         clk_period   = 13.333;
real         ring_period  = 40.0;
real         ring_start   = 7.1;
int          seed         = 1;
int          max_errors   = 1;
int          gap_percent  = 0;
int          sweep_count  = 0;
bit          mid_reset    = 1'b0;
bit          minimum_reset = 1'b0;
longint      timeout_cycles = 3000000;

bit          finished     = 1'b0;
int          errors       = 0;
int          checked      = 0;
int          dropped      = 0;
longint      cycle        = 0;
logic [31:0] rng_state    = 32'h1234_5678;

// ------------------------------------------------------------------------------
// Failure reporting
// ------------------------------------------------------------------------------

function automatic void finish_run();
    if (finished)
        return;
    finished = 1'b1;
    if (errors == 0 && checked > 0) begin
        $display("BENCH checked %0d records in case %s", checked, case_name);
        $display("BENCH PASS");
    end else begin
        if (checked == 0)
            $display("BENCH ERROR case %s: no record was checked", case_name);
        $display("BENCH FAIL");
    end
    $finish;
endfunction

function automatic void fail(string message);
    if (finished)
        return;
    errors++;
    $display("BENCH ERROR case %s at %0.1f ns (cycle %0d): %s", case_name, $realtime, cycle, message);
    if (errors >= max_errors) begin
        finished = 1'b1;
        $display("BENCH FAIL");
        $finish;
    end
endfunction

function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
endfunction

function automatic int rnd_below(int limit);
    if (limit <= 1)
        return 0;
    return int'(rnd() % limit);
endfunction

// ------------------------------------------------------------------------------
// Clocks
// ------------------------------------------------------------------------------

// Waits for the n-th falling edge of clk from now with two wake-ups, not n
task automatic wait_cycles(int cycles);
    if (clk && cycles > 0) begin
        @(negedge clk);
        cycles--;
    end
    if (cycles <= 0)
        return;
    #((cycles - 1) * clk_period + clk_period / 8.0);
    @(negedge clk);
endtask

// The ring clock starts at a seeded phase, so its edges fall anywhere against clk
task automatic start_clocks();
    fork
        forever #(clk_period / 2.0) clk = ~clk;
        begin
            #(ring_start);
            forever #(ring_period / 2.0) ring_clk = ~ring_clk;
        end
    join_none
endtask

always @(posedge clk)
    cycle++;

// ------------------------------------------------------------------------------
// Reset bookkeeping
// ------------------------------------------------------------------------------

int  core_epoch         = 0;     // core resets asserted so far
int  ring_epoch         = 0;     // ring resets asserted so far
int  since_core_release = 1000;  // clk negedges since rst_n rose
bit  ports_held         = 1'b0;  // ring held in reset after the core: ports must stay closed
bit  first_reset_done   = 1'b0;
bit  ring_reset_done    = 1'b0;
bit  traffic_stop       = 1'b0;
bit  traffic_running    = 1'b0;

function automatic void assert_core_reset();
    rst_n        = 1'b0;
    core_epoch++;
    traffic_stop = 1'b1;
endfunction

function automatic void assert_ring_reset();
    ring_rst_n = 1'b0;
    ring_epoch++;
endfunction

// Releases happen a quarter cycle after a falling edge, never on an edge, so
// the bench's own processes at the falling edges see one consistent value.
// The ports are looked at once more before the first rising edge.
task automatic release_core_reset();
    rst_n              = 1'b1;
    since_core_release = 0;
    #(clk_period / 16.0);
    if (pix_tready || cmd_tready)
        fail("a port is ready in the cycle in which rst_n rises");
endtask

function automatic real ring_phase_now();
    real offset;
    offset = $realtime - ring_start;
    return offset - ring_period * $floor(offset / ring_period);
endfunction

// Keeps an asynchronous ring event at least 1 ns away from either ring_clk edge
task automatic avoid_ring_edges();
    real phase;
    phase = ring_phase_now();
    if (phase < 1.0 || (phase > 19.0 && phase < 21.0) || phase > 39.0)
        #2.0;
endtask

// ------------------------------------------------------------------------------
// Port checks, every falling edge of clk
// ------------------------------------------------------------------------------

logic [63:0] match_data_seen  = '0;
logic        match_last_seen  = 1'b0;
logic        match_wait_seen  = 1'b0;
int          match_epoch_seen = 0;

// Match stream and backpressure
int          pressure_percent = 0;
int          pressure_run_max = 1;
int          pressure_left    = 0;

logic [64:0] recv_q[$];
logic [63:0] exp_q[$];
int          exp_frame_q[$];
int          exp_index_q[$];
int          exp_frames       = 0;
int          exp_index        = 0;
bit          discarding       = 1'b0;
longint      last_record_cycle = 0;

logic [64:0] pending_record   = '0;
bit          pending_valid    = 1'b0;
int          pending_epoch    = 0;

function automatic void choose_match_ready();
    int run_mean;
    if (pressure_percent == 0) begin
        match_tready  = 1'b1;
        pressure_left = 0;
    end else if (pressure_left > 0) begin
        match_tready = 1'b0;
        pressure_left--;
    end else begin
        // start a low run with the rate that gives the asked share of low cycles
        run_mean = (pressure_run_max + 1) / 2;
        if (rnd_below(100 * run_mean) < (100 * pressure_percent) / (100 - pressure_percent)) begin
            pressure_left = rnd_below(pressure_run_max);
            match_tready  = 1'b0;
        end else begin
            match_tready = 1'b1;
        end
    end
endfunction

function automatic string describe_record(logic [63:0] record);
    if (record[63:62] == 2'd3)
        return $sformatf("end-of-frame stale %0d short %0d tag %0d listed %0d matched %0d unlisted %0d frame %0d",
                         record[61], record[60], record[59:52], record[51:45], record[44:38], record[37:30],
                         record[15:0]);
    return $sformatf("kind %0d result %0d crater %0d matched %0d x %0d y %0d score %0d support %0d",
                     record[63:62], record[61:60], record[59:53], record[52:46], record[45:33], record[32:20],
                     record[19:8], record[7:0]);
endfunction

function automatic void compare_records();
    logic [63:0] expected;
    logic [64:0] actual;
    int          frame;
    int          index;
    while (exp_q.size() > 0 && recv_q.size() > 0) begin
        expected = exp_q.pop_front();
        frame    = exp_frame_q.pop_front();
        index    = exp_index_q.pop_front();
        actual   = recv_q.pop_front();
        if (actual != {expected[63:62] == 2'd3, expected}) begin
            fail($sformatf("case %s frame %0d record %0d expected %h last %0d actual %h last %0d%s%s",
                           case_name, frame, index, expected, expected[63:62] == 2'd3, actual[63:0], actual[64],
                           {"\n  expected ", describe_record(expected)},
                           {"\n  actual   ", describe_record(actual[63:0])}));
        end
        checked++;
    end
endfunction

always @(negedge clk) begin
    // records taken at the last rising edge, unless a core reset cut the handshake
    if (pending_valid && pending_epoch == core_epoch) begin
        last_record_cycle = cycle;
        if (discarding) begin
            dropped++;
        end else begin
            recv_q.push_back(pending_record);
            compare_records();
        end
    end
    pending_valid = 1'b0;

    if (first_reset_done) begin
        // no unknown on control outputs
        if ($isunknown({pix_tready, cmd_tready, match_tvalid, match_tlast}))
            fail($sformatf("unknown control output: pix_tready %b cmd_tready %b match_tvalid %b match_tlast %b",
                           pix_tready, cmd_tready, match_tvalid, match_tlast));

        // no port open while the core is in reset or just out of it
        if (!rst_n && (pix_tready || cmd_tready || match_tvalid))
            fail($sformatf("port active during core reset: pix_tready %b cmd_tready %b match_tvalid %b",
                           pix_tready, cmd_tready, match_tvalid));
        if (rst_n && since_core_release < FIRST_CLOSED && (pix_tready || cmd_tready))
            fail($sformatf("port ready %0d cycles after rst_n rose, before a transfer can land",
                           since_core_release + 1));
        if (ports_held && (pix_tready || cmd_tready))
            fail("port ready while no configuration transfer could land (ring held in reset)");

        // match stream: valid held until taken, data stable while waiting
        if (rst_n && match_wait_seen && match_epoch_seen == core_epoch) begin
            if (!match_tvalid)
                fail("match_tvalid fell before its record was taken");
            else if (match_tdata !== match_data_seen || match_tlast !== match_last_seen)
                fail($sformatf("match record changed while waiting: %h last %b became %h last %b",
                               match_data_seen, match_last_seen, match_tdata, match_tlast));
        end
    end

    if (rst_n && since_core_release < 1000)
        since_core_release++;

    // backpressure for the next rising edge, then sample the handshake
    choose_match_ready();
    match_data_seen  = match_tdata;
    match_last_seen  = match_tlast;
    match_epoch_seen = core_epoch;
    match_wait_seen  = rst_n && match_tvalid && !match_tready;
    if (rst_n && match_tvalid && match_tready) begin
        pending_valid  = 1'b1;
        pending_record = {match_tlast, match_tdata};
        pending_epoch  = core_epoch;
    end
end

// ------------------------------------------------------------------------------
// Ring checks, every falling edge of ring_clk
// ------------------------------------------------------------------------------

always @(negedge ring_clk) begin
    if (ring_reset_done) begin
        if ($isunknown(ring_out))
            fail("ring_out is unknown");
        if (!ring_rst_n && ring_out !== 1'b0)
            fail("ring_out is not 0 during ring reset");
    end
end

// ------------------------------------------------------------------------------
// Watchdog
// ------------------------------------------------------------------------------

task automatic start_watchdog();
    fork
        begin
            #(clk_period * timeout_cycles);
            fail($sformatf("watchdog: run exceeded %0d clk cycles", timeout_cycles));
            finish_run();
        end
    join_none
endtask

// ------------------------------------------------------------------------------
// Pixel stream
// ------------------------------------------------------------------------------

logic [31:0] image [0:65535];
string       image_name   = "";
bit          pix_busy     = 1'b0;
int          pix_row      = 0;
int          pix_col      = 0;

// Window throughput, measured at the pixel port
bit          figure_armed = 1'b0;
int          figure_y0    = 0;
longint      figure_t1    = -1;
longint      figure_t2    = -1;

// Mid-traffic reset, fired by a stream driver when it reaches a chosen beat
localparam int MID_NONE   = 0;
localparam int MID_ARMED  = 1;
localparam int MID_FIRING = 2;
localparam int MID_DONE   = 3;

string       mid_kind     = "";
int          mid_cycles   = 0;
int          mid_at       = -1;
int          mid_count    = 0;
int          mid_state    = MID_NONE;
int          mid_target   = -1;

function automatic void note_pixel_taken(int row, int col);
    if (!figure_armed)
        return;
    if (row == figure_y0 + 30 && col == 127)
        figure_t1 = cycle;
    if (row == figure_y0 + 32 && col == 0 && figure_t2 < 0)
        figure_t2 = cycle;
endfunction

// Offers one beat from now on and returns at the falling edge after it is
// taken; returns 0 when a core reset started meanwhile (the beat is dropped
// once the reset has ended).
task automatic pix_beat(logic [31:0] data, logic user, logic last, output bit ok);
    int  waited;
    int  epoch;
    bit  taken;
    if (clk)
        @(negedge clk);
    epoch      = core_epoch;
    pix_tdata  = data;
    pix_tuser  = user;
    pix_tlast  = last;
    pix_tvalid = 1'b1;
    waited     = 0;
    ok         = 1'b1;
    if (mid_state == MID_ARMED && mid_at == mid_count)
        fire_mid_reset();
    mid_count++;
    forever begin
        taken = pix_tready;
        @(negedge clk);
        if (core_epoch != epoch) begin
            wait (rst_n);
            pix_tvalid = 1'b0;
            ok         = 1'b0;
            return;
        end
        if (taken)
            break;
        waited++;
        if (waited > BEAT_WAIT_LIMIT) begin
            fail($sformatf("watchdog: pixel beat row %0d column %0d not taken in %0d cycles", pix_row, pix_col,
                           BEAT_WAIT_LIMIT));
            finish_run();
        end
    end
endtask

task automatic pix_gap();
    int idle;
    if (gap_percent == 0 || figure_armed || rnd_below(100) >= gap_percent)
        return;
    pix_tvalid = 1'b0;
    idle       = 1 + rnd_below(4);
    repeat (idle) @(negedge clk);
endtask

task automatic load_image(string name);
    int fd;
    if (name == image_name)
        return;
    fd = $fopen({case_dir, "/", name, ".img"}, "r");
    if (fd == 0) begin
        fail($sformatf("image %s/%s.img is missing", case_dir, name));
        finish_run();
        return;
    end
    $fclose(fd);
    $readmemh({case_dir, "/", name, ".img"}, image);
    image_name = name;
endtask

task automatic play_frame(string name, int rows, string modifier, int bad_row, int argument);
    int  beats;
    bit  long_row;
    bit  ok;
    bit  pace;
    load_image(name);
    wait (!pix_busy);
    pix_busy = 1'b1;
    pace     = (modifier != "gap");
    for (int row = 0; row < rows; row++) begin
        beats    = 128;
        long_row = (modifier == "long" && row == bad_row);
        if (modifier == "short" && row == bad_row)
            beats = argument;
        for (int col = 0; col < beats; col++) begin
            if (pace)
                pix_gap();
            pix_row = row;
            pix_col = col;
            pix_beat(image[128 * row + col], row == 0 && col == 0, col == beats - 1 && !long_row, ok);
            if (!ok) begin
                pix_busy = 1'b0;
                return;
            end
            note_pixel_taken(row, col);
        end
        if (long_row) begin
            for (int extra = 0; extra < argument; extra++) begin
                pix_col = 128 + extra;
                pix_beat(~image[128 * row + extra], 1'b0, extra % 16 == 15, ok);
                if (!ok) begin
                    pix_busy = 1'b0;
                    return;
                end
            end
        end
        if (modifier == "gap" && row < rows - 1) begin
            pix_tvalid = 1'b0;
            wait_cycles(argument);
        end
    end
    pix_tvalid = 1'b0;
    pix_tuser  = 1'b0;
    pix_tlast  = 1'b0;
    pix_busy   = 1'b0;
endtask

// ------------------------------------------------------------------------------
// Command stream
// ------------------------------------------------------------------------------

bit cmd_busy = 1'b0;

task automatic cmd_word(logic [31:0] data, logic last, output bit ok);
    int  waited;
    int  epoch;
    bit  taken;
    if (clk)
        @(negedge clk);
    epoch      = core_epoch;
    cmd_tdata  = data;
    cmd_tlast  = last;
    cmd_tvalid = 1'b1;
    waited     = 0;
    ok         = 1'b1;
    if (mid_state == MID_ARMED && mid_at == mid_count)
        fire_mid_reset();
    mid_count++;
    forever begin
        taken = cmd_tready;
        @(negedge clk);
        if (core_epoch != epoch) begin
            wait (rst_n);
            cmd_tvalid = 1'b0;
            ok         = 1'b0;
            return;
        end
        if (taken)
            break;
        waited++;
        if (waited > BEAT_WAIT_LIMIT) begin
            fail($sformatf("watchdog: command word %h not taken in %0d cycles", data, BEAT_WAIT_LIMIT));
            finish_run();
        end
    end
endtask

logic [32:0] cmd_words[$];

task automatic play_command(int first, int count);
    logic [32:0] word;
    bit          ok;
    wait (!cmd_busy);
    cmd_busy = 1'b1;
    for (int i = 0; i < count; i++) begin
        if (gap_percent != 0 && rnd_below(100) < gap_percent) begin
            cmd_tvalid = 1'b0;
            repeat (1 + rnd_below(4)) @(negedge clk);
        end
        word = cmd_words[first + i];
        cmd_word(word[31:0], word[32], ok);
        if (!ok)
            break;
    end
    cmd_tvalid = 1'b0;
    cmd_tlast  = 1'b0;
    cmd_busy   = 1'b0;
endtask

// ------------------------------------------------------------------------------
// Ring
// ------------------------------------------------------------------------------

logic [127:0] ring_config = CONFIG_RESET;   // the configuration register as the ring holds it
bit           ring_busy   = 1'b0;

// Drives one ring cycle from now and returns at the falling edge after the
// next rising edge; sample is ring_out as it stood before that edge.
task automatic ring_cycle(logic shift, logic capture, logic update, logic data, output logic sample);
    ring_shift   = shift;
    ring_capture = capture;
    ring_update  = update;
    ring_in      = data;
    sample       = ring_out;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    ring_in      = 1'b0;
endtask

task automatic ring_idle(int cycles);
    repeat (cycles) @(negedge ring_clk);
endtask

// Shifts a value in, bit 0 first so it ends at position 0, and applies it;
// returns 0 if a ring reset cut it short.
task automatic ring_write(logic [127:0] value, output bit ok);
    logic sample;
    int   epoch;
    epoch = ring_epoch;
    ok    = 1'b1;
    for (int i = 0; i < 128; i++) begin
        if (mid_state == MID_ARMED && mid_at == mid_count)
            fire_mid_reset();
        mid_count++;
        ring_cycle(1'b1, 1'b0, 1'b0, value[i], sample);
        if (ring_epoch != epoch) begin
            ok = 1'b0;
            return;
        end
    end
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, sample);
    if (ring_epoch != epoch)
        ok = 1'b0;
    else
        ring_config = value;
endtask

// Captures the status copy and shifts it out with a random pattern behind it,
// then shifts the pattern out again to show that ring_in passes through. The
// ring is left holding random bits, which a ring reset must clear.
task automatic ring_read_status(output logic [127:0] status);
    logic [127:0] pattern;
    logic         sample;
    for (int i = 0; i < 4; i++)
        pattern[32 * i +: 32] = rnd();
    ring_cycle(1'b0, 1'b1, 1'b0, 1'b0, sample);
    for (int i = 0; i < 128; i++) begin
        ring_cycle(1'b1, 1'b0, 1'b0, pattern[i], sample);
        status[i] = sample;
    end
    for (int i = 0; i < 128; i++) begin
        ring_cycle(1'b1, 1'b0, 1'b0, rnd_below(2) == 1, sample);
        if (sample !== pattern[i]) begin
            fail($sformatf("ring bit %0d shifted in as %b came out as %b", i, pattern[i], sample));
            break;
        end
    end
endtask

function automatic string describe_status(logic [127:0] status);
    string counts;
    string state;
    counts = $sformatf("frames %0d stale %0d accepted %0d discarded %0d overwritten %0d unlisted %0d short %0d",
                       status[15:0], status[31:16], status[47:32], status[55:48], status[63:56], status[79:64],
                       status[87:80]);
    state  = $sformatf(" list_full %0d phase %0d cmd_valid %0d config_landed %0d reserved %h", status[95:88],
                       status[97:96], status[98], status[99], status[127:100]);
    return {counts, state};
endfunction

task automatic play_status(logic [127:0] expected, logic [127:0] mask);
    logic [127:0] status;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_idle(16);
    ring_read_status(status);
    ring_busy = 1'b0;
    if (((status ^ expected) & mask) != '0)
        fail($sformatf("status mismatch: expected %h actual %h mask %h\n  expected %s\n  actual   %s",
                       expected, status, mask, describe_status(expected), describe_status(status)));
    else if (!finished)
        $display("BENCH status %s", describe_status(status));
endtask

task automatic play_config(logic [127:0] value);
    bit ok;
    wait (!ring_busy);
    ring_busy = 1'b1;
    ring_write(value, ok);
    if (ok) begin
        for (int i = 0; i < 40; i++) begin
            if (mid_state == MID_ARMED && mid_at == mid_count)
                fire_mid_reset();
            mid_count++;
            ring_idle(1);
        end
    end
    ring_busy = 1'b0;
endtask

// ------------------------------------------------------------------------------
// Resets
// ------------------------------------------------------------------------------

// Each reset is asserted a quarter clk cycle after a falling edge and held for
// exactly its count of its own clock's periods.
task automatic pulse_core(int cycles);
    @(negedge clk);
    #(clk_period / 4.0);
    assert_core_reset();
    #(clk_period * cycles);
    release_core_reset();
endtask

task automatic pulse_ring(int cycles);
    avoid_ring_edges();
    assert_ring_reset();
    #(ring_period * cycles);
    ring_rst_n = 1'b1;
endtask

// Both together: the ring count is in ring_clk cycles, and rst_n is held for
// at least its own minimum of 16 clk cycles.
task automatic pulse_both(int ring_cycles);
    real ring_length;
    real core_length;
    @(negedge clk);
    #(clk_period / 4.0);
    avoid_ring_edges();
    assert_core_reset();
    assert_ring_reset();
    ring_length = ring_period * ring_cycles;
    core_length = clk_period * 16;
    if (core_length < ring_length)
        core_length = clk_period * $ceil(ring_length / clk_period);
    if (ring_length < core_length) begin
        #(ring_length);
        ring_rst_n = 1'b1;
        #(core_length - ring_length);
        release_core_reset();
    end else begin
        #(core_length);
        release_core_reset();
        ring_rst_n = 1'b1;
    end
endtask

task automatic pulse(string kind, int cycles);
    if (kind == "core")
        pulse_core(cycles);
    else if (kind == "ring")
        pulse_ring(cycles);
    else
        pulse_both(cycles);
    if (kind != "core")
        ring_config = CONFIG_RESET;
endtask

// Power-on reset of both domains for exactly their minimum counts of rising edges, 16 of clk and 4 of
// ring_clk. The port and ring checks start at the first rising edge of their clock.
task automatic power_on_minimum();
    // A reset that is low from time zero gives the simulator no falling edge, so flops behind a stopped
    // clock gate would keep their power-up values, which no flop with its reset held low can do. Both
    // pins therefore fall once before the first clock edge, with test_mode high so that each internal
    // reset follows its pin (cdm interface, section 4).
    test_mode  = 1'b1;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #(clk_period / 16.0);
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #(clk_period / 16.0);
    test_mode  = 1'b0;

    fork
        begin
            @(posedge ring_clk);
            ring_reset_done = 1'b1;
            repeat (3) @(posedge ring_clk);
            @(negedge ring_clk);
            #(ring_period / 4.0);
            ring_rst_n = 1'b1;
        end
        begin
            @(posedge clk);
            first_reset_done = 1'b1;
            repeat (15) @(posedge clk);
            @(negedge clk);
            #(clk_period / 4.0);
            release_core_reset();
        end
    join
endtask

// A command word with bit 31 clear and a pixel beat without pix_tuser are
// offered from the cycle in which the reset ends. Outside a command and a
// frame both are taken and dropped, once the configuration has landed.
task automatic probe_ports(bit with_command, bit with_pixel, int limit);
    longint start;
    bit     ok_pixel;
    bit     ok_command;
    start = cycle;
    fork
        if (with_pixel) begin
            pix_beat(32'h5A5A_5A5A, 1'b0, 1'b0, ok_pixel);
            pix_tvalid = 1'b0;
            pix_busy   = 1'b0;
        end
        if (with_command) begin
            cmd_word(32'h0123_4567, 1'b0, ok_command);
            cmd_tvalid = 1'b0;
            cmd_busy   = 1'b0;
        end
    join
    if (real'(cycle - start) * clk_period > ring_period * limit)
        fail($sformatf("ports opened %0d cycles after the reset ended", cycle - start));
endtask

// The caller holds the ports it probes, so that a following event waits for them
task automatic claim_ports(bit with_command, bit with_pixel);
    if (with_pixel) begin
        wait (!pix_busy);
        pix_busy = 1'b1;
    end
    if (with_command) begin
        wait (!cmd_busy);
        cmd_busy = 1'b1;
    end
endtask

task automatic ring_probe(output logic [127:0] leftover);
    logic [127:0] pattern;
    logic         sample;
    for (int i = 0; i < 4; i++)
        pattern[32 * i +: 32] = rnd();
    for (int i = 0; i < 128; i++) begin
        ring_cycle(1'b1, 1'b0, 1'b0, pattern[i], sample);
        leftover[i] = sample;
    end
endtask

// Resets from the event list. The command and pixel ports are probed after a
// core reset unless the next event offers its own word at once.
task automatic play_reset(string kind, int cycles, bit already, bit next_is_command, bit next_uses_ring);
    logic [127:0] leftover;
    if (!already) begin
        if (kind == "core") begin
            pulse(kind, cycles);
        end else begin
            wait (!ring_busy);
            ring_busy = 1'b1;
            pulse(kind, cycles);
            ring_busy = 1'b0;
        end
    end
    discarding   = 1'b0;
    traffic_stop = 1'b0;
    if (kind != "ring") begin
        claim_ports(!next_is_command, 1'b1);
        fork
            probe_ports(!next_is_command, 1'b1, LANDING_LIMIT);
        join_none
    end
    if (kind != "core" && !next_uses_ring) begin
        ring_busy = 1'b1;
        ring_probe(leftover);
        ring_busy = 1'b0;
        if (leftover != '0)
            fail($sformatf("ring shift register not cleared by ring reset: %h", leftover));
    end
endtask

// ------------------------------------------------------------------------------
// Mid-traffic resets
// ------------------------------------------------------------------------------

// Before a core reset the idle stream port carries words too, neither ending
// a row nor starting a frame, so both ports are busy when the reset hits.
task automatic chatter();
    bit pixel;
    pixel        = !pix_busy;
    traffic_stop = 1'b0;
    if (pixel)
        pix_busy = 1'b1;
    else if (!cmd_busy)
        cmd_busy = 1'b1;
    else
        return;
    while (!traffic_stop) begin
        if (pixel) begin
            pix_tdata  = rnd();
            pix_tuser  = 1'b0;
            pix_tlast  = 1'b0;
            pix_tvalid = 1'b1;
        end else begin
            cmd_tdata  = {1'b0, 31'(rnd())};
            cmd_tlast  = 1'b0;
            cmd_tvalid = 1'b1;
        end
        @(negedge clk);
    end
    wait (rst_n);
    if (pixel) begin
        pix_tvalid = 1'b0;
        pix_busy   = 1'b0;
    end else begin
        cmd_tvalid = 1'b0;
        cmd_busy   = 1'b0;
    end
endtask

task automatic fire_mid_reset();
    mid_state = MID_FIRING;
    fork
        begin
            if (mid_kind != "ring") begin
                fork
                    chatter();
                join_none
                wait_cycles(1 + rnd_below(6));
            end
            pulse(mid_kind, mid_cycles);
            mid_state = MID_DONE;
        end
    join_none
endtask

// ------------------------------------------------------------------------------
// Reset sweeps
// ------------------------------------------------------------------------------

// Random traffic that leaves the core in some state, never ending a row, so
// no record can follow; it stops when a core reset is asserted.
task automatic random_traffic();
    int  words;
    int  beats;
    bit  ok;
    traffic_running = 1'b1;
    fork
        begin
            repeat (rnd_below(40)) @(negedge clk);
            words = rnd_below(24);
            for (int i = 0; i < words && !traffic_stop; i++) begin
                if (i == 0)
                    cmd_tdata = {1'b1, 15'(rnd()), 8'(rnd()), 8'(rnd_below(4))};
                else
                    cmd_tdata = {1'b0, 31'(rnd())};
                cmd_tlast  = (rnd_below(8) == 0);
                cmd_tvalid = 1'b1;
                do begin
                    ok = cmd_tready;
                    @(negedge clk);
                end while (!ok && !traffic_stop);
            end
            cmd_tvalid = 1'b0;
        end
        begin
            repeat (rnd_below(80)) @(negedge clk);
            beats = rnd_below(100);
            for (int i = 0; i < beats && !traffic_stop; i++) begin
                pix_tdata  = rnd();
                pix_tuser  = (i == 0);
                pix_tlast  = 1'b0;
                pix_tvalid = 1'b1;
                do begin
                    ok = pix_tready;
                    @(negedge clk);
                end while (!ok && !traffic_stop);
            end
            pix_tvalid = 1'b0;
            pix_tuser  = 1'b0;
        end
    join
    traffic_running = 1'b0;
endtask

function automatic void check_cleared(logic [127:0] status, string context_text);
    if (status != STATUS_LANDED)
        fail($sformatf("status after %s is not cleared with the configuration landed: %s", context_text,
                       describe_status(status)));
endfunction

function automatic void check_kept(logic [127:0] status, logic [127:0] earlier, string context_text);
    bit bad;
    bad = status[99] != 1'b1 || status[127:100] != '0 || status[15:0] < earlier[15:0] ||
          status[31:16] < earlier[31:16] || status[47:32] < earlier[47:32] || status[55:48] < earlier[55:48] ||
          status[63:56] < earlier[63:56] || status[79:64] < earlier[79:64] || status[87:80] < earlier[87:80] ||
          status[95:88] < earlier[95:88];
    if (bad)
        fail($sformatf("status after %s lost core state:\n  before %s\n  after  %s", context_text,
                       describe_status(earlier), describe_status(status)));
endfunction

// One pulse at a given offset after ring_update, with the previous value
// landed in the core first so that the transfer in flight changes bits.
task automatic sweep_pulse(string kind, int offset, bit random_start, logic [127:0] earlier);
    logic [127:0] target;
    logic [127:0] status;
    logic [127:0] leftover;
    bit           ok;
    target = ring_config;
    ring_write(target ^ CONFIG_FLIP, ok);
    ring_idle(40);
    traffic_stop = 1'b0;
    if (random_start)
        fork
            random_traffic();
        join_none
    ring_write(target, ok);
    wait_cycles(offset);
    pulse(kind, kind == "core" ? 16 : 4);
    wait (!traffic_running);
    traffic_stop = 1'b0;
    if (kind != "ring")
        discarding = 1'b0;
    if (kind == "ring") begin
        ring_probe(leftover);
        if (leftover != '0)
            fail($sformatf("ring shift register not cleared by ring reset at offset %0d: %h", offset, leftover));
        ring_idle(16);
        ring_read_status(status);
        check_kept(status, earlier, $sformatf("a ring reset at offset %0d", offset));
    end else begin
        claim_ports(1'b1, 1'b1);
        probe_ports(1'b1, 1'b1, LANDING_LIMIT);
        ring_idle(16);
        ring_read_status(status);
        check_cleared(status, $sformatf("a %s reset at offset %0d", kind, offset));
    end
endtask

// Core released while the ring stays in reset: no transfer can land, so both
// ports must stay closed until the ring is released.
task automatic held_pulse();
    logic [127:0] status;
    @(negedge clk);
    #(clk_period / 4.0);
    avoid_ring_edges();
    assert_core_reset();
    assert_ring_reset();
    #(clk_period * 16);
    ports_held   = 1'b1;
    release_core_reset();
    traffic_stop = 1'b0;
    claim_ports(1'b1, 1'b1);
    fork
        probe_ports(1'b1, 1'b1, 60 + LANDING_LIMIT);
        begin
            #(ring_period * 60);
            avoid_ring_edges();
            ports_held = 1'b0;
            ring_rst_n = 1'b1;
        end
    join
    ring_config = CONFIG_RESET;
    ring_idle(16);
    ring_read_status(status);
    check_cleared(status, "a core reset with the ring held in reset");
endtask

task automatic sweep_resets(string kind);
    logic [127:0] earlier;
    wait (!ring_busy);
    ring_busy = 1'b1;
    earlier    = '0;
    if (kind == "ring") begin
        ring_idle(16);
        ring_read_status(earlier);
    end
    for (int offset = 0; offset < sweep_count; offset++)
        sweep_pulse(kind, offset, kind != "ring" && offset > 0, earlier);
    if (kind == "both")
        held_pulse();
    ring_busy = 1'b0;
    if (!finished)
        $display("BENCH swept %0d %s resets across a ring-to-core transfer", sweep_count, kind);
endtask

// ------------------------------------------------------------------------------
// Event list
// ------------------------------------------------------------------------------

string        ev_kind[$];
string        ev_text[$];
string        ev_mod[$];
logic [127:0] ev_value[$];
logic [127:0] ev_mask[$];
int           ev_a[$];
int           ev_b[$];
int           ev_c[$];
logic [63:0]  rec_words[$];

function automatic void add_event(string kind, string text, string modifier, logic [127:0] value,
                                  logic [127:0] mask, int a, int b, int c);
    ev_kind.push_back(kind);
    ev_text.push_back(text);
    ev_mod.push_back(modifier);
    ev_value.push_back(value);
    ev_mask.push_back(mask);
    ev_a.push_back(a);
    ev_b.push_back(b);
    ev_c.push_back(c);
endfunction

// One field a call, which keeps $fscanf simple for every simulator
task automatic scan_text(int fd, output string text, inout bit good);
    if ($fscanf(fd, "%s", text) != 1) begin
        good = 1'b0;
        text = "";
    end
endtask

task automatic scan_hex(int fd, output logic [127:0] value, inout bit good);
    if ($fscanf(fd, "%h", value) != 1) begin
        good  = 1'b0;
        value = '0;
    end
endtask

task automatic scan_int(int fd, output int value, inout bit good);
    logic [127:0] wide;
    scan_hex(fd, wide, good);
    value = int'(wide[31:0]);
endtask

task automatic read_events(string path);
    int           fd;
    bit           good;
    int           count;
    int           a;
    int           b;
    int           c;
    string        token;
    string        text;
    string        modifier;
    logic [127:0] value;
    logic [127:0] mask;
    logic [127:0] word;
    fd = $fopen(path, "r");
    if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        finish_run();
        return;
    end
    good  = 1'b1;
    scan_text(fd, token, good);
    scan_text(fd, text, good);
    if (!good || token != "case") begin
        fail($sformatf("%s does not begin with a case line", path));
        finish_run();
        return;
    end
    case_name = text;
    forever begin
        scan_text(fd, token, good);
        if (!good)
            break;
        case (token)
            "cfg": begin
                scan_hex(fd, value, good);
                add_event(token, "", "", value, '0, 0, 0, 0);
            end
            "cmd": begin
                scan_int(fd, count, good);
                add_event(token, "", "", '0, '0, cmd_words.size(), count, 0);
                for (int i = 0; i < count && good; i++) begin
                    scan_text(fd, text, good);
                    scan_int(fd, a, good);
                    scan_hex(fd, word, good);
                    good = good && text == "w";
                    cmd_words.push_back({a[0], word[31:0]});
                end
            end
            "frame": begin
                scan_text(fd, text, good);
                scan_int(fd, a, good);
                scan_text(fd, modifier, good);
                scan_int(fd, b, good);
                scan_int(fd, c, good);
                good = good && (modifier == "none" || modifier == "short" || modifier == "long" ||
                                modifier == "gap");
                add_event(token, text, modifier, '0, '0, a, b, c);
            end
            "expect": begin
                scan_int(fd, count, good);
                add_event(token, "", "", '0, '0, rec_words.size(), count, 0);
                for (int i = 0; i < count && good; i++) begin
                    scan_text(fd, text, good);
                    scan_hex(fd, word, good);
                    good = good && text == "r";
                    rec_words.push_back(word[63:0]);
                end
            end
            "status": begin
                scan_hex(fd, value, good);
                scan_hex(fd, mask, good);
                add_event(token, "", "", value, mask, 0, 0, 0);
            end
            "reset": begin
                scan_text(fd, text, good);
                scan_int(fd, a, good);
                good = good && (text == "core" || text == "ring" || text == "both");
                add_event(token, text, "", '0, '0, a, 0, 0);
            end
            "backpressure": begin
                scan_int(fd, a, good);
                scan_int(fd, b, good);
                good = good && a < 100;
                add_event(token, "", "", '0, '0, a, b, 0);
            end
            "idle", "figure_start": begin
                scan_int(fd, a, good);
                add_event(token, "", "", '0, '0, a, 0, 0);
            end
            "drain", "forget", "figure_stop":
                add_event(token, "", "", '0, '0, 0, 0, 0);
            default:
                good = 1'b0;
        endcase
        if (!good) begin
            fail($sformatf("%s: cannot read event %0d (%s)", path, ev_kind.size(), token));
            finish_run();
            return;
        end
    end
    $fclose(fd);
endtask

function automatic int next_event(int index);
    int next;
    next = index + 1;
    while (next < ev_kind.size() && ev_kind[next] == "forget")
        next++;
    return next;
endfunction

// ------------------------------------------------------------------------------
// Event player
// ------------------------------------------------------------------------------

task automatic play_expect(int first, int count);
    logic [63:0] record;
    discarding = 1'b0;
    for (int i = 0; i < count; i++) begin
        record = rec_words[first + i];
        exp_q.push_back(record);
        exp_frame_q.push_back(exp_frames);
        exp_index_q.push_back(exp_index);
        exp_index++;
        if (record[63:62] == 2'd3) begin
            exp_frames++;
            exp_index = 0;
        end
    end
    compare_records();
endtask

function automatic void report_unexpected(string what);
    logic [64:0] first;
    first = recv_q[0];
    fail($sformatf("%0d records %s, first %h (%s)", recv_q.size(), what, first[63:0], describe_record(first[63:0])));
endfunction

task automatic play_drain();
    last_record_cycle = cycle;
    while (exp_q.size() > 0) begin
        wait_cycles(16);
        if (cycle - last_record_cycle > longint'(DRAIN_WAIT_LIMIT)) begin
            fail($sformatf("watchdog: %0d records still expected (next frame %0d record %0d), none for %0d cycles",
                           exp_q.size(), exp_frame_q[0], exp_index_q[0], DRAIN_WAIT_LIMIT));
            finish_run();
        end
    end
    if (recv_q.size() > 0)
        report_unexpected("were not expected");
endtask

task automatic figure_report();
    int window_cycles;
    if (figure_t1 < 0 || figure_t2 < 0) begin
        fail($sformatf("figure: rows %0d and %0d of the measured frame were not seen", figure_y0 + 30,
                       figure_y0 + 32));
        return;
    end
    window_cycles = int'((figure_t2 - figure_t1 + 63) / 64);
    $display("BENCH figure rows %0d to %0d: %0d cycles for 64 windows", figure_y0 + 30, figure_y0 + 32,
             figure_t2 - figure_t1);
    $display("FIGURE window_cycles %0d", window_cycles);
endtask

task automatic play_events();
    int  next;
    bit  fired;
    bit  idle_reported;
    idle_reported = 1'b0;
    for (int i = 0; i < ev_kind.size(); i++) begin
        next  = next_event(i);
        fired = 1'b0;

        // mid-traffic: the reset that follows starts inside this event
        if (mid_reset && next < ev_kind.size() && ev_kind[next] == "reset" &&
            (ev_text[next] == "ring" ? ev_kind[i] == "cfg" : ev_kind[i] == "frame" || ev_kind[i] == "cmd")) begin
            mid_kind   = ev_text[next];
            mid_cycles = ev_a[next];
            mid_target = next;
            mid_count  = 0;
            if (ev_kind[i] == "frame")
                mid_at = rnd_below(128 * ev_a[i]);
            else if (ev_kind[i] == "cmd")
                mid_at = rnd_below(ev_b[i]);
            else
                mid_at = 128 + rnd_below(40);
            mid_state  = MID_ARMED;
            $display("BENCH %s reset inside event %0d (%s) at step %0d", mid_kind, i, ev_kind[i], mid_at);
        end

        case (ev_kind[i])
            "cfg":          play_config(ev_value[i]);
            "cmd":          play_command(ev_a[i], ev_b[i]);
            "frame":        play_frame(ev_text[i], ev_a[i], ev_mod[i], ev_b[i], ev_c[i]);
            "expect":       play_expect(ev_a[i], ev_b[i]);
            "drain":        play_drain();
            "status":       play_status(ev_value[i], ev_mask[i]);
            "forget": begin
                exp_q.delete();
                exp_frame_q.delete();
                exp_index_q.delete();
                recv_q.delete();
                discarding = 1'b1;
            end
            "backpressure": begin
                pressure_percent = ev_a[i];
                pressure_run_max = ev_b[i] > 0 ? ev_b[i] : 1;
            end
            "idle": begin
                if (!idle_reported)
                    $display("FIGURE idle_start_ns %0d", longint'($realtime));
                wait_cycles(ev_a[i]);
                if (!idle_reported)
                    $display("FIGURE idle_end_ns %0d", longint'($realtime));
                idle_reported = 1'b1;
            end
            "figure_start": begin
                figure_armed = 1'b1;
                figure_y0    = ev_a[i];
                figure_t1    = -1;
                figure_t2    = -1;
            end
            "figure_stop": begin
                figure_report();
                figure_armed = 1'b0;
            end
            "reset": begin
                if (i > 0 && ev_kind[i - 1] != "forget" && exp_q.size() > 0 && ev_text[i] != "ring")
                    fail($sformatf("%0d records still expected at a core reset", exp_q.size()));
                if (mid_target == i) begin
                    // an event that ended before its chosen step leaves the reset to be done here
                    if (mid_state == MID_ARMED) begin
                        mid_state = MID_FIRING;
                        pulse(ev_text[i], ev_a[i]);
                        mid_state = MID_DONE;
                    end
                    wait (mid_state == MID_DONE);
                    mid_state  = MID_NONE;
                    mid_target = -1;
                    fired      = 1'b1;
                end
                if (sweep_count > 0)
                    sweep_resets(ev_text[i]);
                play_reset(ev_text[i], ev_a[i], fired,
                           next < ev_kind.size() && ev_kind[next] == "cmd",
                           next < ev_kind.size() && (ev_kind[next] == "cfg" || ev_kind[next] == "status"));
            end
            default: begin
                fail($sformatf("unknown event %s", ev_kind[i]));
                finish_run();
            end
        endcase
    end
endtask

// ------------------------------------------------------------------------------
// Main sequence
// ------------------------------------------------------------------------------

initial begin
    string  test;
    int     value;
    longint limit;
    if (!$value$plusargs("test=%s", test)) begin
        $display("BENCH ERROR no +test=<case> given");
        $display("BENCH FAIL");
        $finish;
    end
    if (!$value$plusargs("period_ns=%f", clk_period))
        clk_period = 13.333;
    if ($value$plusargs("seed=%d", value))
        seed = value;
    if ($value$plusargs("timeout_cycles=%d", limit))
        timeout_cycles = limit;
    rng_state  = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(rnd());
    ring_start = 3.0 + real'(rnd_below(3400)) / 100.0;
    start_clocks();
    start_watchdog();

    void'($value$plusargs("case_dir=%s", case_dir));
    if ($value$plusargs("max_errors=%d", value))
        max_errors = value;
    if ($value$plusargs("gaps=%d", value))
        gap_percent = value;
    if ($value$plusargs("sweep=%d", value))
        sweep_count = value;
    if ($test$plusargs("midreset"))
        mid_reset = 1'b1;
    if ($test$plusargs("minimum_reset"))
        minimum_reset = 1'b1;
    case_name = test;
    read_events({case_dir, "/", test, ".evt"});
    wait (!finished);
    $display("BENCH case %s: %0d events, clk %0.3f ns, ring_clk %0.1f ns from %0.2f ns, seed %0d", case_name,
             ev_kind.size(), clk_period, ring_period, ring_start, seed);

    // power-on reset, both domains, longer than either minimum unless +minimum_reset is given
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    if (minimum_reset) begin
        power_on_minimum();
    end else begin
        repeat (8) @(negedge ring_clk);
        #(ring_period / 4.0);
        ring_rst_n      = 1'b1;
        ring_reset_done = 1'b1;
        repeat (8) @(negedge clk);
        #(clk_period / 4.0);
        release_core_reset();
        first_reset_done = 1'b1;
    end
    @(negedge clk);

    play_events();

    // nothing may remain or follow
    if (exp_q.size() > 0)
        play_drain();
    wait_cycles(2000);
    if (recv_q.size() > 0)
        report_unexpected("followed the last expected one");
    if (dropped > 0)
        $display("BENCH %0d records of frames lost to a reset were not checked", dropped);
    finish_run();
end

endmodule
