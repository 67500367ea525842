// ------------------------------------------------------------------------------
// cdm_cmd_rx.sv        Command skid buffer, parser and pose registers
// ------------------------------------------------------------------------------

module cdm_cmd_rx (
    input  logic         clk,                  // free-running: skid buffer, flags, pulses
    input  logic         clk_gated,            // u_cg_cmd: parser, pose registers
    input  logic         rst_n,

    // bits 30:24 of every word are ignored by the command format
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cmd_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         cmd_tvalid,
    output logic         cmd_tready,
    input  logic         cmd_tlast,

    input  logic [1:0]   phase,
    input  logic         config_landed,
    input  logic         cmd_take,

    output logic         cmd_open,             // combinational from flops
    output logic         cmd_valid,
    output logic         cmd_active,           // combinational from flops, to u_cg_cmd
    output logic [7:0]   cmd_tag,
    output logic         cmd_accepted_inc,
    output logic         cmd_discarded_inc,
    output logic         cmd_overwritten_inc,

    output logic [215:0] pose_rot,             // R00 R01 R02 R10 ... R22 from bit 0 up, 24 bits each
    output logic [71:0]  pose_trans,           // tx ty tz from bit 0 up
    output logic [15:0]  pose_sxx,
    output logic [15:0]  pose_sxy,
    output logic [15:0]  pose_syy,
    output logic [7:0]   pose_count,

    output logic         cat_wr_en,
    output logic [8:0]   cat_wr_addr,
    output logic [31:0]  cat_wr_data
);

    localparam logic [1:0] PHASE_PROJ = 2'd1;
    localparam int         ENTRY_BITS = 26;

    // ------------------------------------------------------------------------------
    // Skid buffer
    // ------------------------------------------------------------------------------

    // An entry keeps tlast, the header marker and bits 23:0. Bits 30:24 carry nothing.
    logic                  head_valid_q;
    logic                  spare_valid_q;
    logic [ENTRY_BITS-1:0] head_q;
    logic [ENTRY_BITS-1:0] spare_q;
    logic                  tready_q;
    logic [ENTRY_BITS-1:0] entry_in;
    logic                  accept;
    logic                  pop;
    logic                  head_valid_next;
    logic                  spare_valid_next;

    assign entry_in = {cmd_tlast, cmd_tdata[31], cmd_tdata[23:0]};
    assign accept   = cmd_tvalid && tready_q;

    assign head_valid_next  = head_valid_q ? (!pop || spare_valid_q || accept) : accept;
    assign spare_valid_next = spare_valid_q ? !pop : (accept && head_valid_q && !pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q  <= 1'b0;
            spare_valid_q <= 1'b0;
            tready_q      <= 1'b0;
        end else begin
            head_valid_q  <= head_valid_next;
            spare_valid_q <= spare_valid_next;
            // phase is a flop, so the port closes from the second cycle of B and a word
            // taken in the first cycle waits here until B is over
            tready_q      <= !(head_valid_next && spare_valid_next) && config_landed
                             && (phase != PHASE_PROJ);
        end
    end

    always_ff @(posedge clk) begin
        if (spare_valid_q ? pop : (accept && (!head_valid_q || pop))) begin
            head_q <= spare_valid_q ? spare_q : entry_in;
        end
        if (accept && head_valid_q && !pop) begin
            spare_q <= entry_in;
        end
    end

    assign cmd_tready = tready_q;

    // ------------------------------------------------------------------------------
    // Parser decisions
    // ------------------------------------------------------------------------------

    logic        open_q;
    logic [9:0]  index_q;
    logic [9:0]  last_q;
    logic        head_last;
    logic        head_header;
    logic [23:0] head_data;
    logic        parse;
    logic        close_open;
    logic        take_header;
    logic        take_word;
    logic        count_bad;
    logic        final_word;
    logic        complete;
    logic        discard;
    logic        pose_store;
    logic        catalog_store;

    assign head_last   = head_q[25];
    assign head_header = head_q[24];
    assign head_data   = head_q[23:0];

    // the parser holds while the projector reads the pose and the catalog
    assign parse = head_valid_q && (phase != PHASE_PROJ);

    // A header that finds a command open first closes it without being taken, so at
    // most one discard is counted per cycle. It is taken in the next cycle.
    assign close_open  = parse && head_header && open_q;
    assign take_header = parse && head_header && !open_q;
    assign take_word   = parse && !head_header && open_q;
    assign pop         = parse && !close_open;

    assign count_bad  = (head_data[7:0] > 8'd128);
    assign final_word = (index_q == last_q);
    assign complete   = take_word && final_word && head_last;

    // header with too many craters or with tlast, tlast early, last word without tlast
    assign discard = close_open
                     || (take_header && (count_bad || head_last))
                     || (take_word && (final_word != head_last));

    assign pose_store    = take_word && (index_q[9:4] == 6'd0);
    assign catalog_store = take_word && (index_q[9:4] != 6'd0);

    // ------------------------------------------------------------------------------
    // Parser state
    // ------------------------------------------------------------------------------

    logic [7:0] tag_q;
    logic [7:0] count_q;

    always_ff @(posedge clk_gated or negedge rst_n) begin
        if (!rst_n) begin
            open_q  <= 1'b0;
            index_q <= 10'd0;
            last_q  <= 10'd0;
        end else begin
            if (take_header) begin
                open_q  <= !(count_bad || head_last);
                index_q <= 10'd1;
                last_q  <= {head_data[7:0] + 8'd3, 2'b11};
            end else if (take_word) begin
                open_q  <= !(final_word || head_last);
                index_q <= index_q + 10'd1;
            end else if (close_open) begin
                open_q  <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk_gated) begin
        if (take_header) begin
            tag_q   <= head_data[15:8];
            count_q <= head_data[7:0];
        end
    end

    assign cmd_tag    = tag_q;
    assign pose_count = count_q;

    // ------------------------------------------------------------------------------
    // Pose registers
    // ------------------------------------------------------------------------------

    // words 1 to 12: rotation and position, words 13 to 15: covariance
    logic [23:0] pose_word_q [12];
    logic [15:0] pose_cov_q  [3];

    always_ff @(posedge clk_gated) begin
        for (int w = 0; w < 12; w++) begin
            if (pose_store && (index_q[3:0] == 4'(w + 1))) begin
                pose_word_q[w] <= head_data;
            end
        end
        for (int w = 0; w < 3; w++) begin
            if (pose_store && (index_q[3:0] == 4'(w + 13))) begin
                pose_cov_q[w] <= head_data[15:0];
            end
        end
    end

    always_comb begin
        for (int e = 0; e < 9; e++) begin
            pose_rot[24*e +: 24] = pose_word_q[e];
        end
        for (int e = 0; e < 3; e++) begin
            pose_trans[24*e +: 24] = pose_word_q[9 + e];
        end
    end

    assign pose_sxx = pose_cov_q[0];
    assign pose_sxy = pose_cov_q[1];
    assign pose_syy = pose_cov_q[2];

    // ------------------------------------------------------------------------------
    // Catalog writes
    // ------------------------------------------------------------------------------

    // word 16 + 4k + n goes to catalog word 4k + n
    logic [8:0]  cat_addr_q;
    logic [23:0] cat_data_q;
    logic [8:0]  catalog_word;

    assign catalog_word = index_q[8:0] - 9'd16;

    always_ff @(posedge clk_gated) begin
        if (catalog_store) begin
            cat_addr_q <= catalog_word;
            cat_data_q <= head_data;
        end
    end

    assign cat_wr_addr = cat_addr_q;
    assign cat_wr_data = {8'd0, cat_data_q};

    // ------------------------------------------------------------------------------
    // Stored command, pulses
    // ------------------------------------------------------------------------------

    // These stay on the free clock: the write strobe and the pulses must fall in the
    // cycle after they rise even when the parser's clock stops.
    logic cmd_valid_q;
    logic cat_wr_en_q;
    logic accepted_q;
    logic discarded_q;
    logic overwritten_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid_q   <= 1'b0;
            cat_wr_en_q   <= 1'b0;
            accepted_q    <= 1'b0;
            discarded_q   <= 1'b0;
            overwritten_q <= 1'b0;
        end else begin
            if (complete) begin
                cmd_valid_q <= 1'b1;
            end else if (take_header || cmd_take) begin
                cmd_valid_q <= 1'b0;
            end
            cat_wr_en_q   <= catalog_store;
            accepted_q    <= complete;
            discarded_q   <= discard;
            overwritten_q <= take_header && cmd_valid_q;
        end
    end

    assign cmd_valid           = cmd_valid_q;
    assign cat_wr_en           = cat_wr_en_q;
    assign cmd_accepted_inc    = accepted_q;
    assign cmd_discarded_inc   = discarded_q;
    assign cmd_overwritten_inc = overwritten_q;

    // A header already in the skid buffer counts as an open command, so a frame never
    // starts on a stored command that the parser is about to invalidate.
    assign cmd_open   = open_q || (head_valid_q && head_header) || (spare_valid_q && spare_q[24]);
    assign cmd_active = head_valid_q || open_q;

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(cmd_take && complete));

    assert property (@(posedge clk) disable iff (!rst_n) !(accept && head_valid_q && spare_valid_q));
    /* verilator lint_on SYNCASYNCNET */

endmodule
