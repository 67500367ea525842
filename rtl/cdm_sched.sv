// ------------------------------------------------------------------------------
// cdm_sched.sv         Window list in y0 order, row release
// ------------------------------------------------------------------------------

module cdm_sched (
    input  logic       clk,
    input  logic       rst_n,

    input  logic [1:0] phase,
    input  logic       proj_start,
    input  logic       frame_start,
    input  logic       frame_stale,

    input  logic       win_insert,
    input  logic [6:0] win_insert_xw,
    input  logic [8:0] win_insert_y0,

    output logic       win_valid,
    input  logic       win_ready,
    output logic [5:0] win_index,
    output logic [6:0] win_xw,
    output logic [8:0] win_y0,

    input  logic       win_finished,
    output logic       all_finished,
    output logic [9:0] rows_free_below
);

    localparam int        ENTRIES   = 64;
    localparam logic [1:0] PHASE_C  = 2'd2;
    localparam logic [9:0] ALL_FREE = 10'd512;

    // ------------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------------

    // A stale frame skips projection, so its frame start clears the list too.
    logic       clear;
    logic [6:0] count_q;
    logic [6:0] offered_q;
    logic [6:0] finished_q;
    logic [6:0] count_next;
    logic [6:0] finished_next;
    logic       offer_load;

    // ------------------------------------------------------------------------------
    // Insertion stage
    // ------------------------------------------------------------------------------

    // A listed window is sorted in one cycle after the projector's pulse. The
    // projector sits beside the list, which spans about 900 um, so its y0
    // register drove all 576 compare inputs through a long buffer tree. Each
    // group of eight entries now compares against a y0 copy of its own
    // (replica attribute). The projector lists its last window at least three
    // cycles before phase C begins, so the delay is never seen by the offer
    // side (assertion below).
    localparam int GROUPS = 8;
    localparam int GROUP  = ENTRIES / GROUPS;

    logic       ins_q;
    logic [6:0] ins_xw_q;
    logic [8:0] ins_y0 [GROUPS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ins_q <= 1'b0;
        end else begin
            ins_q <= win_insert;
        end
    end

    always_ff @(posedge clk) begin
        ins_xw_q <= win_insert_xw;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_ins_group
        for (genvar b = 0; b < 9; b++) begin : g_bit
            (* replica *) logic y0_q;

            always_ff @(posedge clk) begin
                y0_q <= win_insert_y0[b];
            end

            assign ins_y0[g][b] = y0_q;
        end
    end

    assign clear         = proj_start || (frame_start && frame_stale);
    assign count_next    = clear ? 7'd0 : count_q + 7'(ins_q);
    assign finished_next = clear ? 7'd0 : finished_q + 7'(win_finished);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q    <= 7'd0;
            offered_q  <= 7'd0;
            finished_q <= 7'd0;
        end else begin
            count_q    <= count_next;
            finished_q <= finished_next;
            if (clear) begin
                offered_q <= 7'd0;
            end else if (offer_load) begin
                offered_q <= offered_q + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Sorted entries
    // ------------------------------------------------------------------------------

    // Entry i takes the new window where the new y0 is below its own (or it is
    // past the end) and entry i-1 is not, and shifts up from i-1 above that
    // point. Equal y0 values keep their insertion order. xw does not take part
    // in the order, so it stays at its window index and is not shifted.
    logic [5:0] entry_index_q [ENTRIES];
    logic [8:0] entry_y0_q    [ENTRIES];
    logic [6:0] xw_q          [ENTRIES];
    logic [ENTRIES-1:0] at_or_after;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry

        assign at_or_after[i] = (7'(i) >= count_q) || (ins_y0[i / GROUP] < entry_y0_q[i]);

        if (i == 0) begin : g_head
            always_ff @(posedge clk) begin
                if (ins_q && at_or_after[i]) begin
                    entry_index_q[i] <= count_q[5:0];
                    entry_y0_q[i]    <= ins_y0[i / GROUP];
                end
            end
        end else begin : g_rest
            always_ff @(posedge clk) begin
                if (ins_q && at_or_after[i]) begin
                    if (at_or_after[i-1]) begin
                        entry_index_q[i] <= entry_index_q[i-1];
                        entry_y0_q[i]    <= entry_y0_q[i-1];
                    end else begin
                        entry_index_q[i] <= count_q[5:0];
                        entry_y0_q[i]    <= ins_y0[i / GROUP];
                    end
                end
            end
        end

        always_ff @(posedge clk) begin
            if (ins_q && (count_q[5:0] == 6'(i))) begin
                xw_q[i] <= ins_xw_q;
            end
        end

    end

    // ------------------------------------------------------------------------------
    // Offer in y0 order
    // ------------------------------------------------------------------------------

    logic       win_valid_q;
    logic [5:0] win_index_q;
    logic [6:0] win_xw_q;
    logic [8:0] win_y0_q;

    assign offer_load = (phase == PHASE_C) && (offered_q != count_q) && (!win_valid_q || win_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_valid_q <= 1'b0;
        end else if (offer_load) begin
            win_valid_q <= 1'b1;
        end else if (win_ready) begin
            win_valid_q <= 1'b0;
        end
    end

    // The head is read through a one-hot copy of offered_q[5:0]. As a binary
    // select, offered_q[0] alone drove 480 multiplexer inputs across the list,
    // through a chain of 13 buffers; a one-hot bit drives its own entry's 15.
    logic [ENTRIES-1:0] head_q;
    logic [5:0]         head_index;
    logic [8:0]         head_y0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_q <= ENTRIES'(1);
        end else if (clear) begin
            head_q <= ENTRIES'(1);
        end else if (offer_load) begin
            head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
        end
    end

    always_comb begin
        head_index = 6'd0;
        head_y0    = 9'd0;
        for (int i = 0; i < ENTRIES; i++) begin
            head_index = head_index | ({6{head_q[i]}} & entry_index_q[i]);
            head_y0    = head_y0    | ({9{head_q[i]}} & entry_y0_q[i]);
        end
    end

    always_ff @(posedge clk) begin
        if (offer_load) begin
            win_index_q <= head_index;
            win_xw_q    <= xw_q[head_index];
            win_y0_q    <= head_y0;
        end
    end

    assign win_valid = win_valid_q;
    assign win_index = win_index_q;
    assign win_xw    = win_xw_q;
    assign win_y0    = win_y0_q;

    // ------------------------------------------------------------------------------
    // Completion and row release
    // ------------------------------------------------------------------------------

    // Windows finish in the order they were offered, so the oldest unfinished
    // window is entry finished_q. A retirement can overtake a running window
    // only after the frame has ended, when no row is written any more.
    //
    // Both release candidates, entries finished_q and finished_q + 1, are
    // read with indices taken from finished_q alone. win_finished and clear
    // come from the far side of the block, so they only choose between the
    // multiplexer outputs and never reach their selects.
    logic       all_finished_q;
    logic [9:0] rows_free_below_q;
    logic       none_left;
    logic [5:0] following;
    logic [8:0] oldest_y0;
    logic [8:0] following_y0;
    logic [8:0] release_y0;

    assign none_left    = clear || ((finished_q + 7'(win_finished)) == (count_q + 7'(ins_q)));
    assign following    = finished_q[5:0] + 6'd1;
    assign oldest_y0    = entry_y0_q[finished_q[5:0]];
    assign following_y0 = entry_y0_q[following];
    assign release_y0   = win_finished ? following_y0 : oldest_y0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            all_finished_q    <= 1'b1;
            rows_free_below_q <= ALL_FREE;
        end else begin
            all_finished_q <= none_left;
            if (none_left) begin
                rows_free_below_q <= ALL_FREE;
            end else begin
                rows_free_below_q <= {1'b0, release_y0};
            end
        end
    end

    assign all_finished    = all_finished_q;
    assign rows_free_below = rows_free_below_q;

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    // disable iff is asynchronous, so the reset is not used as a data input
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        !ins_q || (count_q != 7'(ENTRIES)));

    // the insertion stage is empty whenever the list is offered or cleared
    assert property (@(posedge clk) disable iff (!rst_n)
        !ins_q || ((phase != PHASE_C) && !clear));

    // the one-hot head is offered_q[5:0] wherever it is read
    assert property (@(posedge clk) disable iff (!rst_n)
        !offer_load || (head_q == (ENTRIES'(1) << offered_q[5:0])));

    assert property (@(posedge clk) disable iff (!rst_n)
        !win_finished || (finished_q != count_q));
    /* verilator lint_on SYNCASYNCNET */

endmodule
