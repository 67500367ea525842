// ------------------------------------------------------------------------------
// cdm_pix_rx.sv        Pixel intake, frame and row rules
// ------------------------------------------------------------------------------

module cdm_pix_rx (
    input  logic        clk,
    input  logic        clk_gated,
    input  logic        rst_n,

    input  logic [31:0] pix_tdata,
    input  logic        pix_tvalid,
    output logic        pix_tready,
    input  logic        pix_tuser,
    input  logic        pix_tlast,

    input  logic        config_landed,
    input  logic [1:0]  phase,
    input  logic        frame_start,
    input  logic        frame_stale,
    output logic        sof_waiting,
    output logic        frame_ended,
    output logic        frame_short,
    output logic [9:0]  rows_done,

    input  logic [9:0]  rows_free_below,

    output logic        strip_wr_en,
    output logic [4:0]  strip_wr_row,
    output logic [6:0]  strip_wr_word,
    output logic [31:0] strip_wr_data
);

    localparam logic [1:0]  PHASE_C    = 2'd2;
    localparam logic [6:0]  LAST_WORD  = 7'd127;
    localparam logic [9:0]  LAST_ROW   = 10'd511;
    localparam logic [10:0] STRIP_ROWS = 11'd32;

    // ------------------------------------------------------------------------------
    // Skid buffer (free clock)
    // ------------------------------------------------------------------------------

    logic        ready_q;
    logic        main_valid_q;
    logic [31:0] main_data_q;
    logic        main_user_q;
    logic        main_last_q;
    logic        skid_valid_q;
    logic [31:0] skid_data_q;
    logic        skid_user_q;
    logic        skid_last_q;
    logic        sof_waiting_q;

    logic        take_in;
    logic        consume;
    logic        main_free;
    logic        main_valid_next;
    logic        main_user_next;
    logic        skid_valid_next;
    logic        port_slot_busy;

    // ready_q is low whenever the skid entry is full, so a beat never arrives
    // while the skid entry still has to move into the main entry
    assign take_in   = pix_tvalid && ready_q;
    assign main_free = !main_valid_q || consume;

    always_comb begin
        main_valid_next = main_valid_q;
        main_user_next  = main_user_q;
        skid_valid_next = skid_valid_q;
        if (main_free) begin
            if (skid_valid_q) begin
                main_valid_next = 1'b1;
                main_user_next  = skid_user_q;
                skid_valid_next = 1'b0;
            end else begin
                main_valid_next = take_in;
                main_user_next  = pix_tuser;
            end
        end else if (take_in) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q       <= 1'b0;
            main_valid_q  <= 1'b0;
            skid_valid_q  <= 1'b0;
            sof_waiting_q <= 1'b0;
        end else begin
            ready_q       <= config_landed && !skid_valid_next && !port_slot_busy;
            main_valid_q  <= main_valid_next;
            skid_valid_q  <= skid_valid_next;
            sof_waiting_q <= main_valid_next && main_user_next;
        end
    end

    always_ff @(posedge clk) begin
        if (main_free) begin
            if (skid_valid_q) begin
                main_data_q <= skid_data_q;
                main_user_q <= skid_user_q;
                main_last_q <= skid_last_q;
            end else if (take_in) begin
                main_data_q <= pix_tdata;
                main_user_q <= pix_tuser;
                main_last_q <= pix_tlast;
            end
        end
        if (!main_free && take_in) begin
            skid_data_q <= pix_tdata;
            skid_user_q <= pix_tuser;
            skid_last_q <= pix_tlast;
        end
    end

    assign pix_tready  = ready_q;
    assign sof_waiting = sof_waiting_q;

    // ------------------------------------------------------------------------------
    // Beat decision
    // ------------------------------------------------------------------------------

    // rows_done_q doubles as the row being received, since a frame ends at its
    // first bad row.
    logic [9:0] rows_done_q;
    logic [6:0] word_q;
    logic       ended_q;
    logic       short_q;

    logic       running;
    logic       first_beat;
    logic       early_sof;
    logic       slot_busy;
    logic       frame_take;
    logic       row_end;
    logic       row_whole;

    // Beats outside a running frame: a tuser beat waits, any other is dropped.
    // The frame start cycle holds its tuser beat whatever the frame state was,
    // because that state is loaded only at the end of the cycle.
    assign running    = (phase == PHASE_C) && !frame_start && !ended_q;
    assign first_beat = (rows_done_q == 10'd0) && (word_q == 7'd0);
    assign early_sof  = main_user_q && !first_beat;
    assign slot_busy  = !frame_stale && ({1'b0, rows_done_q} >= ({1'b0, rows_free_below} + STRIP_ROWS));
    assign frame_take = running && !early_sof && !slot_busy;
    assign consume    = main_valid_q && (running ? frame_take : !main_user_q);

    assign row_end   = (word_q == LAST_WORD) || main_last_q;
    assign row_whole = (word_q == LAST_WORD) && main_last_q;

    // ------------------------------------------------------------------------------
    // Strip write
    // ------------------------------------------------------------------------------

    assign strip_wr_en   = main_valid_q && frame_take && !frame_stale;
    assign strip_wr_row  = rows_done_q[4:0];
    assign strip_wr_word = word_q;
    assign strip_wr_data = main_data_q;

    // ------------------------------------------------------------------------------
    // Frame state (gated clock)
    // ------------------------------------------------------------------------------

    // clk_gated must pass the edge that ends the frame_start cycle and every
    // edge while phase is C. Beats outside C are handled on clk alone.

    logic [9:0] rows_done_next;
    logic [6:0] word_next;
    logic       ended_next;
    logic       short_next;

    always_comb begin
        rows_done_next = rows_done_q;
        word_next      = word_q;
        ended_next     = ended_q;
        short_next     = short_q;
        if (frame_start) begin
            rows_done_next = 10'd0;
            word_next      = 7'd0;
            ended_next     = 1'b0;
            short_next     = 1'b0;
        end else if (main_valid_q && running) begin
            if (early_sof) begin
                ended_next = 1'b1;
                short_next = 1'b1;
            end else if (!slot_busy) begin
                if (!row_end) begin
                    word_next = word_q + 7'd1;
                end else if (row_whole) begin
                    word_next      = 7'd0;
                    rows_done_next = rows_done_q + 10'd1;
                    ended_next     = (rows_done_q == LAST_ROW);
                end else begin
                    ended_next = 1'b1;
                    short_next = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            rows_done_q <= 10'd0;
            word_q      <= 7'd0;
            ended_q     <= 1'b1;
            short_q     <= 1'b0;
        end else begin
            rows_done_q <= rows_done_next;
            word_q      <= word_next;
            ended_q     <= ended_next;
            short_q     <= short_next;
        end
    end

    // ------------------------------------------------------------------------------
    // Port hold for a busy slot
    // ------------------------------------------------------------------------------

    // The next beat to reach the port lies after the buffered ones. If it falls
    // in a row whose slot is still in use, pix_tready drops before that beat,
    // so the beat waits at the port rather than inside the input buffer.
    logic [7:0] port_word;
    logic       port_next_row;
    logic [9:0] port_row;

    assign port_word      = {1'b0, word_next} + {7'd0, main_valid_next} + {7'd0, skid_valid_next};
    assign port_next_row  = (port_word >= 8'd128);
    assign port_row       = rows_done_next + {9'd0, port_next_row};
    assign port_slot_busy = (phase == PHASE_C) && !frame_stale && !ended_next
                            && ({1'b0, port_row} >= ({1'b0, rows_free_below} + STRIP_ROWS));

    assign frame_ended = ended_q;
    assign frame_short = short_q;
    assign rows_done   = rows_done_q;

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    // disable iff is asynchronous, so the reset is not used as a data input
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        !frame_start || (main_valid_q && main_user_q));
    /* verilator lint_on SYNCASYNCNET */

endmodule
