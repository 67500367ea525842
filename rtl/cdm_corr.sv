// ------------------------------------------------------------------------------
// cdm_corr.sv          Window sequencing, strip reads, operand buffer, lanes
// ------------------------------------------------------------------------------

module cdm_corr #(
    parameter int LANES = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         win_valid,
    output logic         win_ready,
    input  logic [5:0]   win_index,
    input  logic [6:0]   win_xw,
    input  logic [8:0]   win_y0,
    input  logic         win_finished,

    input  logic [9:0]   rows_done,
    input  logic         frame_ended,

    output logic         windows_rd_en,
    output logic [7:0]   windows_rd_addr,

    output logic         strip_rd_valid,
    output logic [8:0]   strip_rd_row,
    output logic [6:0]   strip_rd_word,
    input  logic [255:0] strip_rd_data,

    output logic         build_start,
    input  logic         template_idle,
    input  logic         template_ready,
    output logic         template_activate,
    output logic         template_discard,
    output logic [1:0]   tile_ib,
    output logic         tile_jb,
    output logic [2:0]   tile_rot,
    input  logic [63:0]  tile,
    input  logic [15:0]  tile_offset,

    output logic         row_valid,
    output logic [3:0]   row_py,
    output logic [5:0]   row_window,
    output logic [287:0] row_scores,
    output logic         retire_valid,
    output logic [5:0]   retire_window
);

    // The pass schedule covers 16 positions with two halves of eight lanes.
    if (LANES != 8) begin : g_lanes_check
        cdm_corr_supports_only_eight_lanes u_lanes_check ();
    end

    localparam logic [2:0] SLOT_EMPTY  = 3'd0;
    localparam logic [2:0] SLOT_FETCH  = 3'd1;
    localparam logic [2:0] SLOT_LOAD   = 3'd2;
    localparam logic [2:0] SLOT_BUILD  = 3'd3;
    localparam logic [2:0] SLOT_RETIRE = 3'd4;

    localparam logic [9:0] WINDOW_ROWS = 10'd31;
    localparam logic [4:0] LAST_BAND   = 5'd31;
    localparam logic [2:0] LAST_WORD   = 3'd7;
    localparam int         MAX_WINDOW_CYCLES = 280;

    // ------------------------------------------------------------------------------
    // Prepared window
    // ------------------------------------------------------------------------------

    // One window at a time is taken from the scheduler, its word 0 read for a,
    // and its template built into the spare buffer. It then starts once its 31
    // rows are resident, or is retired once the frame has ended without them.
    logic [2:0] slot_q;
    logic [5:0] slot_index_q;
    logic [6:0] slot_xw_q;
    logic [8:0] slot_y0_q;
    logic       win_ready_q;
    logic       windows_rd_en_q;
    logic [7:0] windows_rd_addr_q;
    logic       build_start_q;
    logic       discard_q;
    logic       retire_valid_q;
    logic [5:0] retire_window_q;

    logic       rd_valid_q;
    logic       rd_last;
    logic [1:0] outstanding_q;
    logic       take_window;
    logic       rows_resident;
    logic       reader_free;
    logic       start_run;
    logic       retire_now;
    logic       run_finished;
    logic [2:0] slot_next;

    assign take_window   = win_valid && win_ready_q;
    assign rows_resident = ({1'b0, slot_y0_q} + WINDOW_ROWS) <= rows_done;
    assign reader_free   = !rd_valid_q || rd_last;

    // Retiring waits until every started window has written back, so the
    // scheduler sees win_finished in the order it offered the windows.
    assign retire_now   = frame_ended && !rows_resident && (outstanding_q == 2'd0) && !rd_valid_q;
    assign start_run    = (slot_q == SLOT_BUILD) && template_ready && rows_resident && reader_free;
    assign run_finished = win_finished && (slot_q != SLOT_RETIRE);

    always_comb begin
        slot_next = slot_q;
        case (slot_q)
            SLOT_EMPTY: begin
                if (take_window) begin
                    slot_next = SLOT_FETCH;
                end
            end
            SLOT_FETCH: begin
                if (retire_now) begin
                    slot_next = SLOT_RETIRE;
                end else begin
                    slot_next = SLOT_LOAD;
                end
            end
            SLOT_LOAD: begin
                slot_next = SLOT_BUILD;
            end
            SLOT_BUILD: begin
                if (start_run) begin
                    slot_next = SLOT_EMPTY;
                end else if (template_ready && retire_now) begin
                    slot_next = SLOT_RETIRE;
                end
            end
            default: begin
                if (win_finished) begin
                    slot_next = SLOT_EMPTY;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q            <= SLOT_EMPTY;
            win_ready_q       <= 1'b0;
            windows_rd_en_q   <= 1'b0;
            windows_rd_addr_q <= 8'd0;
            build_start_q     <= 1'b0;
            discard_q         <= 1'b0;
            retire_valid_q    <= 1'b0;
            retire_window_q   <= 6'd0;
        end else begin
            slot_q          <= slot_next;
            win_ready_q     <= (slot_next == SLOT_EMPTY) && template_idle;
            windows_rd_en_q <= take_window;
            if (take_window) begin
                windows_rd_addr_q <= {win_index, 2'b00};
            end
            build_start_q  <= (slot_q == SLOT_FETCH) && !retire_now;
            discard_q      <= (slot_q == SLOT_BUILD) && (slot_next == SLOT_RETIRE);
            retire_valid_q <= (slot_q != SLOT_RETIRE) && (slot_next == SLOT_RETIRE);
            if (slot_next == SLOT_RETIRE) begin
                retire_window_q <= slot_index_q;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take_window) begin
            slot_index_q <= win_index;
            slot_xw_q    <= win_xw;
            slot_y0_q    <= win_y0;
        end
    end

    assign win_ready        = win_ready_q;
    assign windows_rd_en    = windows_rd_en_q;
    assign windows_rd_addr  = windows_rd_addr_q;
    assign build_start      = build_start_q;
    assign template_discard = discard_q;
    assign retire_valid     = retire_valid_q;
    assign retire_window    = retire_window_q;

    // ------------------------------------------------------------------------------
    // Strip reads
    // ------------------------------------------------------------------------------

    // Read n = 8 band + word names start row y0 + py + 8 jb (band = 2 py + jb)
    // and column word xw + word. A new window follows the last read of the
    // previous one with no gap.
    logic [4:0] rd_band_q;
    logic [2:0] rd_word_q;
    logic [8:0] rd_row_q;
    logic [6:0] rd_column_q;
    logic [5:0] run_index_q;

    assign rd_last = rd_valid_q && (rd_band_q == LAST_BAND) && (rd_word_q == LAST_WORD);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid_q  <= 1'b0;
            rd_band_q   <= 5'd0;
            rd_word_q   <= 3'd0;
            rd_row_q    <= 9'd0;
            rd_column_q <= 7'd0;
            run_index_q <= 6'd0;
        end else if (start_run) begin
            rd_valid_q  <= 1'b1;
            rd_band_q   <= 5'd0;
            rd_word_q   <= 3'd0;
            rd_row_q    <= slot_y0_q;
            rd_column_q <= slot_xw_q;
            run_index_q <= slot_index_q;
        end else if (rd_last) begin
            rd_valid_q <= 1'b0;
        end else if (rd_valid_q) begin
            rd_word_q <= rd_word_q + 3'd1;
            if (rd_word_q == LAST_WORD) begin
                rd_band_q   <= rd_band_q + 5'd1;
                rd_column_q <= rd_column_q - 7'd7;
                if (rd_band_q[0]) begin
                    rd_row_q <= rd_row_q - 9'd7;
                end else begin
                    rd_row_q <= rd_row_q + 9'd8;
                end
            end else begin
                rd_column_q <= rd_column_q + 7'd1;
            end
        end
    end

    assign strip_rd_valid = rd_valid_q;
    assign strip_rd_row   = rd_row_q;
    assign strip_rd_word  = rd_column_q;
    assign row_window     = run_index_q;

    // runs started and not yet written back
    logic first_read;

    assign first_read = rd_valid_q && (rd_band_q == 5'd0) && (rd_word_q == 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_q <= 2'd0;
        end else begin
            outstanding_q <= outstanding_q + 2'(first_read) - 2'(run_finished);
        end
    end

    // ------------------------------------------------------------------------------
    // Operand buffer
    // ------------------------------------------------------------------------------

    // Each read carries a tag (band, word, start row mod 8) through the strip
    // latency and the buffer, and the pass controls are taken from the tags.
    // Position 0 holds the newest word. Pass k of a band runs while its own
    // word k is at position 2, two cycles after word k became usable. Half 0
    // then finds words k to k+2 at positions 2 to 0, and half 1 finds words
    // k-2 to k at positions 4 to 2, so five words are enough in this order.
    logic         lag_valid_q [3];
    logic [4:0]   lag_band_q  [3];
    logic [2:0]   lag_word_q  [3];
    logic [2:0]   lag_rot_q   [3];

    logic [255:0] word_q      [5];
    logic         pos_valid_q [5];
    logic [4:0]   pos_band_q  [5];
    logic [2:0]   pos_word_q  [5];
    logic [2:0]   pos_rot_q   [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 3; s++) begin
                lag_valid_q[s] <= 1'b0;
            end
            for (int p = 0; p < 5; p++) begin
                pos_valid_q[p] <= 1'b0;
            end
        end else begin
            lag_valid_q[0] <= rd_valid_q;
            lag_valid_q[1] <= lag_valid_q[0];
            lag_valid_q[2] <= lag_valid_q[1];
            pos_valid_q[0] <= lag_valid_q[2];
            for (int p = 1; p < 5; p++) begin
                pos_valid_q[p] <= pos_valid_q[p-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        lag_band_q[0] <= rd_band_q;
        lag_word_q[0] <= rd_word_q;
        lag_rot_q[0]  <= rd_row_q[2:0];
        for (int s = 1; s < 3; s++) begin
            lag_band_q[s] <= lag_band_q[s-1];
            lag_word_q[s] <= lag_word_q[s-1];
            lag_rot_q[s]  <= lag_rot_q[s-1];
        end

        // the buffer shifts every cycle, so a pass never waits for a word
        word_q[0]     <= strip_rd_data;
        pos_band_q[0] <= lag_band_q[2];
        pos_word_q[0] <= lag_word_q[2];
        pos_rot_q[0]  <= lag_rot_q[2];
        for (int p = 1; p < 5; p++) begin
            word_q[p]     <= word_q[p-1];
            pos_band_q[p] <= pos_band_q[p-1];
            pos_word_q[p] <= pos_word_q[p-1];
        end
        pos_rot_q[1] <= pos_rot_q[0];
    end

    // The spare template becomes active as the window's first word enters
    // the buffer, after the previous window's last tile fetch.
    logic activate_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            activate_q <= 1'b0;
        end else begin
            activate_q <= lag_valid_q[2] && (lag_band_q[2] == 5'd0) && (lag_word_q[2] == 3'd0);
        end
    end

    assign template_activate = activate_q;

    // tile for the pass of the next cycle
    assign tile_ib  = pos_word_q[1][1:0];
    assign tile_jb  = pos_band_q[1][0];
    assign tile_rot = pos_rot_q[1];

    // ------------------------------------------------------------------------------
    // Passes
    // ------------------------------------------------------------------------------

    logic       pass_valid;
    logic       pass_half;
    logic [2:0] pass_word;
    logic [4:0] pass_band;

    assign pass_valid = pos_valid_q[2];
    assign pass_word  = pos_word_q[2];
    assign pass_band  = pos_band_q[2];
    assign pass_half  = pass_word[2];

    // Eleven columns, from word 2h + ib, in macro row order. Every column
    // multiplexer selects on the pass half. One register would drive all 704
    // selects across the correlator, so each macro row keeps its own copy for
    // its 88, loaded from position 1 a cycle ahead and so equal to pass_half
    // in every cycle. Synthesis keeps the copies apart (replica attribute).
    logic [7:0] window_pixel [8][11];

    for (genvar m = 0; m < 8; m++) begin : g_window_row

        (* replica *) logic half_q;

        always_ff @(posedge clk) begin
            half_q <= pos_word_q[1][2];
        end

        for (genvar c = 0; c < 11; c++) begin : g_column
            assign window_pixel[m][c] = half_q ? word_q[4 - c/4][32*m + 8*(c%4) +: 8]
                                               : word_q[2 - c/4][32*m + 8*(c%4) +: 8];
        end

        // disable iff is asynchronous, so the reset is not used as a data input
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n)
            !pass_valid || (half_q == pass_half));
        /* verilator lint_on SYNCASYNCNET */

    end

    // pass controls follow the tree to the accumulators and the peak unit
    logic       tree_valid_q;
    logic       tree_half_q;
    logic       tree_first_q;
    logic       tree_row_end_q;
    logic [3:0] tree_py_q;
    logic       acc_valid_q;
    logic       acc_half_q;
    logic       acc_first_q;
    logic       acc_row_end_q;
    logic [3:0] acc_py_q;
    logic       row_valid_q;
    logic [3:0] row_py_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_valid_q <= 1'b0;
            acc_valid_q  <= 1'b0;
            row_valid_q  <= 1'b0;
            row_py_q     <= 4'd0;
        end else begin
            tree_valid_q <= pass_valid;
            acc_valid_q  <= tree_valid_q;
            row_valid_q  <= acc_valid_q && acc_row_end_q;
            row_py_q     <= acc_py_q;
        end
    end

    always_ff @(posedge clk) begin
        tree_half_q    <= pass_half;
        tree_first_q   <= !pass_band[0] && (pass_word[1:0] == 2'd0);
        tree_row_end_q <= pass_band[0] && (pass_word == LAST_WORD);
        tree_py_q      <= pass_band[4:1];
        acc_half_q     <= tree_half_q;
        acc_first_q    <= tree_first_q;
        acc_row_end_q  <= tree_row_end_q;
        acc_py_q       <= tree_py_q;
    end

    assign row_valid = row_valid_q;
    assign row_py    = row_py_q;

    // ------------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------------

    // lane l takes columns l to l+3 and scores position (8h + l, py)
    for (genvar l = 0; l < LANES; l++) begin : g_lane

        logic [255:0] operand;
        logic [17:0]  score_low;
        logic [17:0]  score_high;
        logic         lane_half;
        logic         lane_first;

        // Lanes 1 to 7 select their accumulators on copies of acc_half_q and
        // acc_first_q of their own (replica attribute). The originals had
        // driven all 288 selects and cost 12.5 ns at ss on routed
        // parasitics (run 020).
        if (l == 0) begin : g_original
            assign lane_half  = acc_half_q;
            assign lane_first = acc_first_q;
        end else begin : g_copy
            (* replica *) logic half_q;
            (* replica *) logic first_q;

            always_ff @(posedge clk) begin
                half_q  <= tree_half_q;
                first_q <= tree_first_q;
            end

            assign lane_half  = half_q;
            assign lane_first = first_q;

            // The copies and the originals have no reset, so they are compared
            // only where the lanes use them: while acc_valid_q is high, both were
            // loaded from tree_half_q and tree_first_q at the same edge.
            // disable iff is asynchronous, so the reset is not used as a data input
            /* verilator lint_off SYNCASYNCNET */
            assert property (@(posedge clk) disable iff (!rst_n)
                !acc_valid_q || ((half_q == acc_half_q) && (first_q == acc_first_q)));
            /* verilator lint_on SYNCASYNCNET */
        end

        for (genvar m = 0; m < 8; m++) begin : g_row
            for (genvar c = 0; c < 4; c++) begin : g_column
                assign operand[32*m + 8*c +: 8] = window_pixel[m][l + c];
            end
        end

        cdm_lane u_lane (
            .clk        (clk),
            .operand    (operand),
            .tile       (tile),
            .acc_valid  (acc_valid_q),
            .acc_half   (lane_half),
            .acc_first  (lane_first),
            .acc_offset (tile_offset),
            .score_low  (score_low),
            .score_high (score_high)
        );

        assign row_scores[18*l +: 18]       = score_low;
        assign row_scores[18*(l + 8) +: 18] = score_high;

    end

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    // each pass finds its own band and words 2h + ib to 2h + ib + 2
    logic [2:0] pass_first_word;
    logic [2:0] operand_tag_ok;

    assign pass_first_word = pass_word - {1'b0, pass_half, 1'b0};

    always_comb begin
        for (int i = 0; i < 3; i++) begin
            if (pass_half) begin
                operand_tag_ok[i] = pos_valid_q[4 - i] && (pos_band_q[4 - i] == pass_band)
                                 && (pos_word_q[4 - i] == pass_first_word + 3'(i));
            end else begin
                operand_tag_ok[i] = pos_valid_q[2 - i] && (pos_band_q[2 - i] == pass_band)
                                 && (pos_word_q[2 - i] == pass_first_word + 3'(i));
            end
        end
    end

    // age of the two windows that can be in flight, from the first strip read
    logic [8:0] age_q    [2];
    logic [8:0] age_next [2];
    logic [1:0] age_slot;

    assign age_slot = outstanding_q - 2'(run_finished);

    always_comb begin
        age_next[0] = age_q[0] + 9'd1;
        age_next[1] = age_q[1] + 9'd1;
        if (run_finished) begin
            age_next[0] = age_q[1] + 9'd1;
        end
        if (first_read) begin
            age_next[age_slot[0]] = 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age_q[0] <= 9'd0;
            age_q[1] <= 9'd0;
        end else begin
            age_q[0] <= age_next[0];
            age_q[1] <= age_next[1];
        end
    end

    // disable iff is asynchronous, so the reset is not used as a data input
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        !pass_valid || (&operand_tag_ok));

    assert property (@(posedge clk) disable iff (!rst_n)
        (outstanding_q == 2'd0) || (age_q[0] <= 9'(MAX_WINDOW_CYCLES)));

    assert property (@(posedge clk) disable iff (!rst_n)
        !first_read || (age_slot < 2'd2));

    assert property (@(posedge clk) disable iff (!rst_n)
        !run_finished || (outstanding_q != 2'd0));
    /* verilator lint_on SYNCASYNCNET */

endmodule
