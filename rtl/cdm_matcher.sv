// ------------------------------------------------------------------------------
// cdm_matcher.sv       Nearest neighbour, ratio and consistency tests, records
// ------------------------------------------------------------------------------

module cdm_matcher (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        match_start,

    input  logic        frame_stale,
    input  logic        eof_short,
    input  logic [7:0]  eof_tag,
    input  logic [6:0]  eof_listed,
    input  logic [7:0]  eof_unlisted,
    input  logic [15:0] frame_number,
    input  logic [15:0] cfg_gate,
    input  logic [3:0]  cfg_nn_ratio,
    input  logic [2:0]  cfg_tol_shift,
    input  logic [3:0]  cfg_min_support,

    // window-list port 1, combinational from flops
    output logic        list_rd_en,
    output logic [7:0]  list_rd_addr,
    input  logic [31:0] list_rd_data,

    // window-list port 0 in D, combinational from flops
    output logic        list_rw_en,
    output logic        list_rw_we,
    output logic [7:0]  list_rw_addr,
    output logic [31:0] list_rw_wdata,
    input  logic [31:0] list_rw_rdata,

    // shared multiplier, operands combinational from flops
    output logic        match_mul_valid,
    output logic [23:0] match_mul_a,
    output logic [23:0] match_mul_b,
    output logic [4:0]  match_mul_tag,
    // every product the matcher forms fits 42 bits, and |ex| |ey| fits 22
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        mul_valid,
    input  logic [4:0]  mul_tag,
    input  logic [47:0] mul_product,
    input  logic        mul_part_valid,
    input  logic [4:0]  mul_part_tag,
    input  logic [23:0] mul_part_hh,
    input  logic [23:0] mul_part_hl,
    input  logic [23:0] mul_part_ll,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic [63:0] match_tdata,
    output logic        match_tvalid,
    output logic        match_tlast,
    input  logic        match_tready,
    output logic        match_done
);

    // ------------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------------

    localparam logic [2:0] ST_IDLE  = 3'd0;
    localparam logic [2:0] ST_NEAR  = 3'd1;
    localparam logic [2:0] ST_PASS  = 3'd2;
    localparam logic [2:0] ST_EOF   = 3'd3;
    localparam logic [2:0] ST_WAIT  = 3'd4;

    // tag: {last pair of a candidate, first pair of a candidate, kind}
    localparam logic [2:0] KIND_XX = 3'd0;
    localparam logic [2:0] KIND_XY = 3'd1;
    localparam logic [2:0] KIND_YY = 3'd2;
    localparam logic [2:0] KIND_SQ = 3'd3;
    localparam logic [2:0] KIND_DD = 3'd4;
    localparam logic [2:0] KIND_DP = 3'd5;

    localparam logic [1:0] WORD_DETECTION  = 2'd0;
    localparam logic [1:0] WORD_WXY        = 2'd1;
    localparam logic [1:0] WORD_PREDICTION = 2'd2;
    localparam logic [1:0] WORD_WEIGHTS    = 2'd3;

    // ------------------------------------------------------------------------------
    // Window geometry
    // ------------------------------------------------------------------------------

    // the low bits of each difference are shifted out, and each word gives one field
    /* verilator lint_off UNUSEDSIGNAL */

    // xw = sat((u - 208) >> 6, 0, 120), as the projector computed it
    function automatic logic [6:0] origin_x(input logic [12:0] u);
        logic [13:0] shifted;
        shifted = {1'b0, u} - 14'd208;
        if (shifted[13]) begin
            origin_x = 7'd0;
        end else if (shifted[12:6] > 7'd120) begin
            origin_x = 7'd120;
        end else begin
            origin_x = shifted[12:6];
        end
    endfunction

    // y0 = sat((v - 232) >> 4, 0, 481)
    function automatic logic [8:0] origin_y(input logic [12:0] v);
        logic [13:0] shifted;
        shifted = {1'b0, v} - 14'd232;
        if (shifted[13]) begin
            origin_y = 9'd0;
        end else if (shifted[12:4] > 9'd481) begin
            origin_y = 9'd481;
        end else begin
            origin_y = shifted[12:4];
        end
    endfunction


    // detected centre, 64 xw + xr and 16 y0 + yr, from words 2 and 0
    function automatic logic [12:0] centre_x(input logic [31:0] prediction, input logic [31:0] detection);
        centre_x = {origin_x(prediction[12:0]), 6'd0} + {4'd0, detection[10:2]};
    endfunction

    function automatic logic [13:0] centre_y(input logic [31:0] prediction, input logic [31:0] detection);
        centre_y = {1'b0, origin_y(prediction[25:13]), 4'd0} + {5'd0, detection[19:11]};
    endfunction

    // the same at quarter pixels: 64 xw and 16 y0 are multiples of 4
    function automatic logic [10:0] quarter_x(input logic [31:0] prediction, input logic [31:0] detection);
        quarter_x = {origin_x(prediction[12:0]), 4'd0} + {4'd0, detection[10:4]};
    endfunction

    function automatic logic [11:0] quarter_y(input logic [31:0] prediction, input logic [31:0] detection);
        quarter_y = {1'b0, origin_y(prediction[25:13]), 2'd0} + {5'd0, detection[19:13]};
    endfunction

    /* verilator lint_on UNUSEDSIGNAL */

    // |sat(value, -2047, 2047)|
    function automatic logic [10:0] error_magnitude(input logic [14:0] value);
        logic [14:0] magnitude;
        magnitude = value[14] ? (15'd0 - value) : value;
        error_magnitude = (magnitude > 15'd2047) ? 11'd2047 : magnitude[10:0];
    endfunction

    // ------------------------------------------------------------------------------
    // Memory capture
    // ------------------------------------------------------------------------------

    logic [31:0] rd_q;
    logic [31:0] rw_q;

    always_ff @(posedge clk) begin
        rd_q <= list_rd_data;
        rw_q <= list_rw_rdata;
    end

    // ------------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------------

    logic [2:0]  state_q;
    logic [6:0]  count_q;
    logic [6:0]  tentative_total_q;
    logic [6:0]  matched_total_q;
    logic        near_done;
    logic        pass_done;
    logic        push;
    logic        push_ready;
    logic [63:0] push_data;
    logic        push_last;
    logic        eof_taken;
    logic        tentative_found;
    logic        matched_found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q           <= ST_IDLE;
            count_q           <= 7'd0;
            tentative_total_q <= 7'd0;
            matched_total_q   <= 7'd0;
        end else begin
            case (state_q)
                ST_IDLE: begin
                    if (match_start) begin
                        count_q           <= eof_listed;
                        tentative_total_q <= 7'd0;
                        matched_total_q   <= 7'd0;
                        state_q           <= (eof_listed == 7'd0) ? ST_EOF : ST_NEAR;
                    end
                end
                ST_NEAR: begin
                    if (near_done) begin
                        state_q <= ST_PASS;
                    end
                end
                ST_PASS: begin
                    if (pass_done) begin
                        state_q <= ST_EOF;
                    end
                end
                ST_EOF: begin
                    if (push_ready) begin
                        state_q <= ST_WAIT;
                    end
                end
                default: begin
                    if (eof_taken) begin
                        state_q <= ST_IDLE;
                    end
                end
            endcase
            if (tentative_found) begin
                tentative_total_q <= tentative_total_q + 7'd1;
            end
            if (matched_found) begin
                matched_total_q <= matched_total_q + 7'd1;
            end
        end
    end

    // ==============================================================================
    // Nearest prediction of each candidate
    // ==============================================================================

    // One pair (candidate j, window i) every four cycles. In round r the slots are:
    //   0  read word 2 of pair r, squares of pair r-1
    //   1  read word 3 of pair r-1, Wxy * ex * ey of pair r-2
    //   2  ex, ey of pair r, squares of pair r-1 captured, Wyy * ey^2 of pair r-2,
    //      candidate scan read
    //   3  read word 1 of pair r-1, Wxx * ex^2 of pair r-1
    // so the multiplier takes an operand in every cycle.

    logic [1:0] slot_q;
    logic       near;

    assign near = (state_q == ST_NEAR);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 2'd0;
        end else if (near) begin
            slot_q <= slot_q + 2'd1;
        end else begin
            slot_q <= 2'd0;
        end
    end

    // ------------------------------------------------------------------------------
    // Candidate scan
    // ------------------------------------------------------------------------------

    localparam logic [1:0] SCAN_READ_DETECTION  = 2'd0;
    localparam logic [1:0] SCAN_WAIT_DETECTION  = 2'd1;
    localparam logic [1:0] SCAN_READ_PREDICTION = 2'd2;
    localparam logic [1:0] SCAN_WAIT_PREDICTION = 2'd3;

    logic [1:0]  scan_state_q;
    logic [6:0]  scan_q;
    logic [31:0] scan_detection_q;
    logic        next_valid_q;
    logic [5:0]  next_j_q;
    logic [12:0] next_x_q;
    logic [13:0] next_y_q;
    logic        scan_read;
    logic        scan_done;
    logic        start_j;

    assign scan_read = near && (slot_q == 2'd2)
                       && (((scan_state_q == SCAN_READ_DETECTION) && (scan_q != count_q) && !next_valid_q)
                           || (scan_state_q == SCAN_READ_PREDICTION));
    assign scan_done = (scan_state_q == SCAN_READ_DETECTION) && (scan_q == count_q) && !next_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_state_q <= SCAN_READ_DETECTION;
            scan_q       <= 7'd0;
            next_valid_q <= 1'b0;
        end else if (!near) begin
            scan_state_q <= SCAN_READ_DETECTION;
            scan_q       <= 7'd0;
            next_valid_q <= 1'b0;
        end else begin
            if (scan_read) begin
                scan_state_q <= scan_state_q + 2'd1;
            end else if (slot_q == 2'd0) begin
                if (scan_state_q == SCAN_WAIT_DETECTION) begin
                    // a window with status 0 is a candidate
                    if (rd_q[1:0] == 2'd0) begin
                        scan_state_q <= SCAN_READ_PREDICTION;
                    end else begin
                        scan_state_q <= SCAN_READ_DETECTION;
                        scan_q       <= scan_q + 7'd1;
                    end
                end else if (scan_state_q == SCAN_WAIT_PREDICTION) begin
                    scan_state_q <= SCAN_READ_DETECTION;
                    scan_q       <= scan_q + 7'd1;
                end
            end
            if (start_j) begin
                next_valid_q <= 1'b0;
            end else if ((slot_q == 2'd0) && (scan_state_q == SCAN_WAIT_PREDICTION)) begin
                next_valid_q <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (slot_q == 2'd0) begin
            if (scan_state_q == SCAN_WAIT_DETECTION) begin
                scan_detection_q <= rd_q;
            end
            if (scan_state_q == SCAN_WAIT_PREDICTION) begin
                next_j_q <= scan_q[5:0];
                next_x_q <= centre_x(rd_q, scan_detection_q);
                next_y_q <= centre_y(rd_q, scan_detection_q);
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Pair launch
    // ------------------------------------------------------------------------------

    // pair history: a is this round's pair, b the previous one, c the one before
    logic        pair_active_q;
    logic [6:0]  pair_i_q;
    logic [12:0] x_cur_q;
    logic [13:0] y_cur_q;
    logic        launch;
    logic [6:0]  launch_i;
    logic        launch_last;
    logic        fifo_full;
    logic        pa_valid_q;
    logic        pb_valid_q;
    logic        pc_valid_q;
    logic [5:0]  pa_i_q;
    logic [5:0]  pb_i_q;
    logic        pa_first_q;
    logic        pb_first_q;
    logic        pc_first_q;
    logic        pa_last_q;
    logic        pb_last_q;
    logic        pc_last_q;

    assign start_j     = near && (slot_q == 2'd0) && !pair_active_q && next_valid_q && !fifo_full;
    assign launch      = near && (slot_q == 2'd0) && (pair_active_q || start_j);
    assign launch_i    = pair_active_q ? pair_i_q : 7'd0;
    assign launch_last = (launch_i == count_q - 7'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_active_q <= 1'b0;
            pair_i_q      <= 7'd0;
            pa_valid_q    <= 1'b0;
            pb_valid_q    <= 1'b0;
            pc_valid_q    <= 1'b0;
        end else if (!near) begin
            pair_active_q <= 1'b0;
            pair_i_q      <= 7'd0;
            pa_valid_q    <= 1'b0;
            pb_valid_q    <= 1'b0;
            pc_valid_q    <= 1'b0;
        end else if (slot_q == 2'd0) begin
            if (launch) begin
                pair_active_q <= !launch_last;
                pair_i_q      <= launch_i + 7'd1;
            end
            pa_valid_q <= launch;
            pb_valid_q <= pa_valid_q;
            pc_valid_q <= pb_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        if (start_j) begin
            x_cur_q <= next_x_q;
            y_cur_q <= next_y_q;
        end
        if (near && (slot_q == 2'd0)) begin
            pa_i_q     <= launch_i[5:0];
            pa_first_q <= (launch_i == 7'd0);
            pa_last_q  <= launch_last;
            pb_i_q     <= pa_i_q;
            pb_first_q <= pa_first_q;
            pb_last_q  <= pa_last_q;
            pc_first_q <= pb_first_q;
            pc_last_q  <= pb_last_q;
        end
    end

    // ------------------------------------------------------------------------------
    // Errors and squares
    // ------------------------------------------------------------------------------

    logic [10:0] ex_abs_q;
    logic [10:0] ey_abs_q;
    logic        exy_negative_q;
    logic [14:0] ex_raw;
    logic [14:0] ey_raw;
    logic [10:0] ex_magnitude;
    logic [10:0] ey_magnitude;
    logic [21:0] ex2_q;
    logic [21:0] ey2_q;
    logic [22:0] exy_q;
    logic [15:0] weights_hold_q;

    // x in [0, 8191] and y in [0, 8207] against u, v in [0, 8191]
    assign ex_raw       = {2'd0, x_cur_q} - {2'd0, rd_q[12:0]};
    assign ey_raw       = {1'd0, y_cur_q} - {2'd0, rd_q[25:13]};
    assign ex_magnitude = error_magnitude(ex_raw);
    assign ey_magnitude = error_magnitude(ey_raw);

    always_ff @(posedge clk) begin
        if (near && (slot_q == 2'd2)) begin
            ex_abs_q       <= ex_magnitude;
            ey_abs_q       <= ey_magnitude;
            exy_negative_q <= ex_raw[14] ^ ey_raw[14];
            ex2_q          <= mul_part_hh[21:0];
            ey2_q          <= mul_part_ll[21:0];
            exy_q          <= exy_negative_q ? (23'd0 - {1'b0, mul_part_hl[21:0]}) : {1'b0, mul_part_hl[21:0]};
        end
        if (near && (slot_q == 2'd3)) begin
            weights_hold_q <= rd_q[31:16];
        end
    end

    // ------------------------------------------------------------------------------
    // Distances
    // ------------------------------------------------------------------------------

    // |Wxx ex^2| and |Wyy ey^2| < 2^38 and |2 Wxy ex ey| < 2^39, so 42 bits hold the sum
    logic [41:0] acc_q;
    // D2 is the sum >> 16
    /* verilator lint_off UNUSEDSIGNAL */
    logic [41:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [19:0] d2_q;
    logic        d2_valid_q;
    logic        d2_first_q;
    logic        d2_last_q;
    logic [2:0]  result_kind;

    assign result_kind = mul_tag[2:0];
    assign total       = acc_q + mul_product[41:0];

    always_ff @(posedge clk) begin
        if (near && mul_valid) begin
            if (result_kind == KIND_XX) begin
                acc_q <= mul_product[41:0];
            end else if (result_kind == KIND_XY) begin
                acc_q <= acc_q + {mul_product[40:0], 1'b0};
            end
        end
        if (total[41]) begin
            d2_q <= 20'd0;
        end else if (total[40:36] != 5'd0) begin
            d2_q <= 20'hfffff;
        end else begin
            d2_q <= total[35:16];
        end
        d2_first_q <= mul_tag[3];
        d2_last_q  <= mul_tag[4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d2_valid_q <= 1'b0;
        end else begin
            d2_valid_q <= near && mul_valid && (result_kind == KIND_YY);
        end
    end

    // ------------------------------------------------------------------------------
    // Nearest and second nearest
    // ------------------------------------------------------------------------------

    // second_q[20] marks that no second distance exists yet
    logic [19:0] best_q;
    logic [20:0] second_q;
    logic [5:0]  nearest_q;
    logic [5:0]  result_i_q;
    logic [19:0] best_next;
    logic [20:0] second_next;
    logic [5:0]  nearest_next;

    always_comb begin
        best_next    = best_q;
        second_next  = second_q;
        nearest_next = nearest_q;
        if (d2_first_q) begin
            best_next    = d2_q;
            second_next  = 21'h100000;
            nearest_next = 6'd0;
        end else if (d2_q < best_q) begin
            best_next    = d2_q;
            second_next  = {1'b0, best_q};
            nearest_next = result_i_q;
        end else if ({1'b0, d2_q} < second_q) begin
            second_next = {1'b0, d2_q};
        end
    end

    always_ff @(posedge clk) begin
        if (d2_valid_q) begin
            best_q     <= best_next;
            second_q   <= second_next;
            nearest_q  <= nearest_next;
            result_i_q <= d2_first_q ? 6'd1 : result_i_q + 6'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Candidate queue
    // ------------------------------------------------------------------------------

    // At most two candidates are between launch and write-back.
    logic [5:0] fifo_q [2];
    logic       fifo_write_q;
    logic       fifo_read_q;
    logic [1:0] fifo_count_q;
    logic       fifo_pop;

    assign fifo_full = (fifo_count_q == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_q <= 1'b0;
            fifo_read_q  <= 1'b0;
            fifo_count_q <= 2'd0;
        end else if (!near) begin
            fifo_write_q <= 1'b0;
            fifo_read_q  <= 1'b0;
            fifo_count_q <= 2'd0;
        end else begin
            if (start_j) begin
                fifo_write_q <= !fifo_write_q;
            end
            if (fifo_pop) begin
                fifo_read_q <= !fifo_read_q;
            end
            fifo_count_q <= fifo_count_q + {1'b0, start_j} - {1'b0, fifo_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (start_j) begin
            fifo_q[fifo_write_q] <= next_j_q;
        end
    end

    // ------------------------------------------------------------------------------
    // Ratio test and write-back
    // ------------------------------------------------------------------------------

    // 16 * D2b <= nn_ratio * D2s, with the product built over four cycles while
    // word 1 of the candidate is read back through port 0
    localparam logic [2:0] FIN_IDLE  = 3'd0;
    localparam logic [2:0] FIN_WRITE = 3'd5;

    logic [2:0]  fin_step_q;
    logic [19:0] fin_best_q;
    logic [20:0] fin_second_q;
    logic [5:0]  fin_nearest_q;
    logic [23:0] ratio_q;
    logic [22:0] fin_word_q;
    logic [5:0]  fin_j;
    logic        fin_start;
    logic        fin_read;
    logic        fin_write;
    logic        fin_tentative;
    logic [1:0]  ratio_bit;

    assign fin_start     = d2_valid_q && d2_last_q;
    assign fin_j         = fifo_q[fifo_read_q];
    assign fin_read      = (fin_step_q == 3'd1);
    assign fin_write     = (fin_step_q == FIN_WRITE) && (slot_q != 2'd3);
    assign fifo_pop      = fin_write;
    assign ratio_bit     = 2'(3'd4 - fin_step_q);
    assign fin_tentative = (fin_best_q <= {4'd0, cfg_gate})
                           && (fin_second_q[20] || ({fin_best_q, 4'd0} <= ratio_q));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fin_step_q <= FIN_IDLE;
        end else if (fin_start) begin
            fin_step_q <= 3'd1;
        end else if ((fin_step_q != FIN_IDLE) && (fin_step_q != FIN_WRITE)) begin
            fin_step_q <= fin_step_q + 3'd1;
        end else if (fin_write) begin
            fin_step_q <= FIN_IDLE;
        end
    end

    always_ff @(posedge clk) begin
        if (fin_start) begin
            fin_best_q    <= best_next;
            fin_second_q  <= second_next;
            fin_nearest_q <= nearest_next;
            ratio_q       <= 24'd0;
        end else if ((fin_step_q >= 3'd1) && (fin_step_q <= 3'd4)) begin
            ratio_q <= {ratio_q[22:0], 1'b0} + (cfg_nn_ratio[ratio_bit] ? {4'd0, fin_second_q[19:0]} : 24'd0);
        end
        if (fin_step_q == 3'd3) begin
            fin_word_q <= rw_q[22:0];
        end
    end

    assign tentative_found = fin_write && fin_tentative;

    // ------------------------------------------------------------------------------
    // End of the nearest search
    // ------------------------------------------------------------------------------

    assign near_done = near && scan_done && !pair_active_q && (fifo_count_q == 2'd0)
                       && (fin_step_q == FIN_IDLE) && !fin_start;

    // ==============================================================================
    // Support and records
    // ==============================================================================

    // For each window: read words 0, 1, 2 of it and words 1, 2 of its nearest
    // prediction, then, for a tentative candidate, one partner m every two cycles.
    // The record waits in its own registers for the last support count, so the next
    // window's reads overlap the end of this window's partner pipeline.

    localparam logic [2:0] PS_READ0 = 3'd0;
    localparam logic [2:0] PS_READ1 = 3'd1;
    localparam logic [2:0] PS_READ2 = 3'd2;
    localparam logic [2:0] PS_LOOP  = 3'd3;
    localparam logic [2:0] PS_WAIT  = 3'd4;
    localparam logic [2:0] PS_END   = 3'd5;

    logic        pass;
    logic [2:0]  pass_step_q;
    logic [6:0]  window_q;
    logic [1:0]  wait_q;
    logic        capture_x_q;
    logic        capture_u_q;
    logic [31:0] own_detection_q;
    logic [6:0]  own_crater_q;
    logic        own_tentative_q;
    logic [12:0] own_x_q;
    logic [13:0] own_y_q;
    logic [10:0] own_u4_q;
    logic [10:0] own_v4_q;
    logic [6:0]  nearest_crater_q;
    logic [6:0]  need_q;
    logic [6:0]  support_q;
    logic        loop_active_q;
    logic        loop_phase_q;
    logic [6:0]  partner_q;
    logic [6:0]  partner_first;
    logic [6:0]  partner_after;
    logic        loop_start;
    logic        snapshot;
    logic        record_valid_q;

    assign pass = (state_q == ST_PASS);

    // partners run over every window but the own one
    assign partner_first = (window_q == 7'd0) ? 7'd1 : 7'd0;
    assign partner_after = (partner_q + 7'd1 == window_q) ? partner_q + 7'd2 : partner_q + 7'd1;
    assign loop_start    = (pass_step_q == PS_READ2) && rw_q[29] && (count_q != 7'd1);
    assign snapshot      = pass && (pass_step_q == PS_WAIT) && (wait_q == 2'd0) && !record_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_step_q   <= PS_READ0;
            window_q      <= 7'd0;
            wait_q        <= 2'd0;
            loop_active_q <= 1'b0;
            loop_phase_q  <= 1'b0;
            partner_q     <= 7'd0;
            capture_x_q   <= 1'b0;
            capture_u_q   <= 1'b0;
        end else if (!pass) begin
            pass_step_q   <= PS_READ0;
            window_q      <= 7'd0;
            loop_active_q <= 1'b0;
            loop_phase_q  <= 1'b0;
            capture_x_q   <= 1'b0;
            capture_u_q   <= 1'b0;
        end else begin
            capture_x_q <= (pass_step_q == PS_READ2);
            capture_u_q <= capture_x_q;
            case (pass_step_q)
                PS_READ2: begin
                    // a record is taken three cycles after word 1 arrives
                    pass_step_q   <= loop_start ? PS_LOOP : PS_WAIT;
                    wait_q        <= 2'd2;
                    loop_active_q <= loop_start;
                    loop_phase_q  <= 1'b0;
                    partner_q     <= partner_first;
                end
                PS_LOOP: begin
                    loop_phase_q <= !loop_phase_q;
                    if (!loop_phase_q) begin
                        partner_q <= partner_after;
                        if (partner_after >= count_q) begin
                            loop_active_q <= 1'b0;
                            pass_step_q   <= PS_WAIT;
                            wait_q        <= 2'd1;
                        end
                    end
                end
                PS_WAIT: begin
                    if (wait_q != 2'd0) begin
                        wait_q <= wait_q - 2'd1;
                    end else if (snapshot) begin
                        window_q    <= window_q + 7'd1;
                        pass_step_q <= (window_q + 7'd1 == count_q) ? PS_END : PS_READ0;
                    end
                end
                PS_END: begin
                end
                default: begin
                    pass_step_q <= pass_step_q + 3'd1;
                end
            endcase
        end
    end

    // own window: words 1 and 0 arrive in PS_READ2, word 2 one cycle later, then the
    // nearest prediction's words 2 (port 1) and 1 (port 0)
    always_ff @(posedge clk) begin
        if (pass && (pass_step_q == PS_READ2)) begin
            own_crater_q    <= rw_q[22:16];
            own_tentative_q <= rw_q[29];
            own_detection_q <= rd_q;
        end
        if (capture_x_q) begin
            own_x_q <= centre_x(rw_q, own_detection_q);
            own_y_q <= centre_y(rw_q, own_detection_q);
        end
        if (capture_u_q) begin
            own_u4_q         <= rd_q[12:2];
            own_v4_q         <= rd_q[25:15];
            nearest_crater_q <= rw_q[22:16];
        end
    end

    // support threshold min(min_support, T - 1), fixed once the search is over
    always_ff @(posedge clk) begin
        if (near_done) begin
            if (tentative_total_q == 7'd0) begin
                need_q <= 7'd0;
            end else if ({3'd0, cfg_min_support} < tentative_total_q - 7'd1) begin
                need_q <= {3'd0, cfg_min_support};
            end else begin
                need_q <= tentative_total_q - 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Partner pipeline
    // ------------------------------------------------------------------------------

    // Stage k acts k cycles after the partner's launch: word 1 of m in stage 2, its
    // words 0 and 2 in stage 3, word 2 of its nearest prediction in stage 4, then
    // the two squares in stages 5 and 6.
    logic        launch_m;
    logic [5:0]  stage1_m_q;
    logic [6:1]  stage_valid_q;
    logic        partner_tentative_q;
    logic        pair_ok3_q;
    logic        pair_ok4_q;
    logic        pair_ok5_q;
    logic [10:0] partner_x_q;
    logic [11:0] partner_y_q;
    logic [10:0] dx_abs_q;
    logic [11:0] dy_abs_q;
    logic [10:0] px_abs_q;
    logic [10:0] py_abs_q;
    logic [11:0] dx_raw;
    logic [12:0] dy_raw;
    logic [11:0] px_raw;
    logic [11:0] py_raw;

    assign launch_m = pass && loop_active_q && !loop_phase_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid_q <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[5:1], launch_m};
        end
    end

    always_ff @(posedge clk) begin
        stage1_m_q <= partner_q[5:0];
    end

    // coordinates are compared at quarter pixels
    assign dx_raw = {1'b0, own_x_q[12:2]} - {1'b0, partner_x_q};
    assign dy_raw = {1'b0, own_y_q[13:2]} - {1'b0, partner_y_q};
    assign px_raw = {1'b0, own_u4_q} - {1'b0, rd_q[12:2]};
    assign py_raw = {1'b0, own_v4_q} - {1'b0, rd_q[25:15]};

    always_ff @(posedge clk) begin
        if (stage_valid_q[2]) begin
            partner_tentative_q <= rw_q[29];
        end
        if (stage_valid_q[3]) begin
            partner_x_q <= quarter_x(rw_q, rd_q);
            partner_y_q <= quarter_y(rw_q, rd_q);
            pair_ok3_q  <= partner_tentative_q;
        end
        if (stage_valid_q[4]) begin
            dx_abs_q   <= dx_raw[11] ? 11'(12'd0 - dx_raw) : dx_raw[10:0];
            dy_abs_q   <= dy_raw[12] ? 12'(13'd0 - dy_raw) : dy_raw[11:0];
            px_abs_q   <= px_raw[11] ? 11'(12'd0 - px_raw) : px_raw[10:0];
            py_abs_q   <= py_raw[11] ? 11'(12'd0 - py_raw) : py_raw[10:0];
            pair_ok4_q <= pair_ok3_q;
        end
        if (stage_valid_q[5]) begin
            pair_ok5_q <= pair_ok4_q;
        end
    end

    // ------------------------------------------------------------------------------
    // Consistency and support
    // ------------------------------------------------------------------------------

    logic [24:0] dd_q;
    logic [24:0] dp;
    logic [25:0] difference_q;
    logic [24:0] threshold_q;
    logic        compare_q;
    logic [25:0] difference_abs;
    logic        support_take;

    assign dp             = {1'b0, mul_part_hh} + {1'b0, mul_part_ll};
    assign difference_abs = difference_q[25] ? (26'd0 - difference_q) : difference_q;

    always_ff @(posedge clk) begin
        if (mul_part_valid && (mul_part_tag[2:0] == KIND_DD)) begin
            dd_q <= {1'b0, mul_part_hh} + {1'b0, mul_part_ll};
        end
        difference_q <= {1'b0, dd_q} - {1'b0, dp};
        threshold_q  <= dp >> cfg_tol_shift;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_q <= 1'b0;
            support_q <= 7'd0;
        end else begin
            compare_q <= pass && mul_part_valid && (mul_part_tag[2:0] == KIND_DP);
            if (support_take) begin
                support_q <= 7'd0;
            end else if (compare_q && (difference_abs <= {1'b0, threshold_q})) begin
                support_q <= support_q + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Window record
    // ------------------------------------------------------------------------------

    // The last partner's comparison lands ten cycles after its launch, eight after
    // the snapshot. The next window's first comparison comes at least five cycles later.
    logic        record_final_q;
    logic [2:0]  record_wait_q;
    logic [1:0]  record_status_q;
    logic [11:0] record_score_q;
    logic [6:0]  record_crater_q;
    logic [6:0]  record_nearest_q;
    logic [12:0] record_x_q;
    logic [12:0] record_y_q;
    logic        record_tentative_q;
    logic [6:0]  record_support_q;
    logic        record_push;
    logic        found;
    logic [1:0]  result;
    logic [63:0] record;

    assign support_take = record_valid_q && !record_final_q && (record_wait_q == 3'd0);
    assign record_push  = record_final_q && push_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid_q <= 1'b0;
            record_final_q <= 1'b0;
            record_wait_q  <= 3'd0;
        end else if (snapshot) begin
            record_valid_q <= 1'b1;
            record_final_q <= 1'b0;
            record_wait_q  <= own_tentative_q ? 3'd7 : 3'd0;
        end else if (record_push) begin
            record_valid_q <= 1'b0;
            record_final_q <= 1'b0;
        end else if (support_take) begin
            record_final_q <= 1'b1;
        end else if (record_valid_q && !record_final_q) begin
            record_wait_q <= record_wait_q - 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (snapshot) begin
            record_status_q    <= own_detection_q[1:0];
            record_score_q     <= own_detection_q[31:20];
            record_crater_q    <= own_crater_q;
            record_nearest_q   <= nearest_crater_q;
            record_x_q         <= own_x_q;
            record_y_q         <= own_y_q[12:0];
            record_tentative_q <= own_tentative_q;
        end
        if (support_take) begin
            record_support_q <= support_q;
        end
    end

    assign found  = (record_status_q == 2'd0);
    assign result = record_status_q[1] ? 2'd3
                  : record_status_q[0] ? 2'd2
                  : (record_tentative_q && (record_support_q >= need_q)) ? 2'd0
                  : 2'd1;

    assign record = {2'b00,
                     result,
                     record_crater_q,
                     found ? record_nearest_q : 7'd0,
                     found ? record_x_q : 13'd0,
                     found ? record_y_q : 13'd0,
                     record_score_q,
                     1'b0,
                     record_support_q};

    assign matched_found = record_push && (result == 2'd0);
    assign pass_done     = pass && (pass_step_q == PS_END) && !record_valid_q;

    // ==============================================================================
    // Memory ports and multiplier
    // ==============================================================================

    always_comb begin
        list_rd_en   = 1'b0;
        list_rd_addr = 8'd0;
        list_rw_en   = 1'b0;
        list_rw_we   = 1'b0;
        list_rw_addr = 8'd0;

        // port 1
        if (near) begin
            case (slot_q)
                2'd0: begin
                    list_rd_en   = launch;
                    list_rd_addr = {launch_i[5:0], WORD_PREDICTION};
                end
                2'd1: begin
                    list_rd_en   = pb_valid_q;
                    list_rd_addr = {pb_i_q, WORD_WEIGHTS};
                end
                2'd2: begin
                    list_rd_en   = scan_read;
                    list_rd_addr = {scan_q[5:0],
                                    (scan_state_q == SCAN_READ_DETECTION) ? WORD_DETECTION : WORD_PREDICTION};
                end
                default: begin
                    list_rd_en   = pb_valid_q;
                    list_rd_addr = {pb_i_q, WORD_WXY};
                end
            endcase
        end else if (pass) begin
            if (pass_step_q == PS_READ0) begin
                list_rd_en   = 1'b1;
                list_rd_addr = {window_q[5:0], WORD_DETECTION};
            end else if (pass_step_q == PS_READ2) begin
                list_rd_en   = 1'b1;
                list_rd_addr = {rw_q[28:23], WORD_PREDICTION};
            end else if (stage_valid_q[1]) begin
                list_rd_en   = 1'b1;
                list_rd_addr = {stage1_m_q, WORD_DETECTION};
            end else if (stage_valid_q[2]) begin
                list_rd_en   = 1'b1;
                list_rd_addr = {rw_q[28:23], WORD_PREDICTION};
            end
        end

        // port 0
        if (near) begin
            list_rw_en   = fin_read || fin_write;
            list_rw_we   = fin_write;
            list_rw_addr = {fin_j, WORD_WXY};
        end else if (pass) begin
            if (pass_step_q == PS_READ0) begin
                list_rw_en   = 1'b1;
                list_rw_addr = {window_q[5:0], WORD_WXY};
            end else if (pass_step_q == PS_READ1) begin
                list_rw_en   = 1'b1;
                list_rw_addr = {window_q[5:0], WORD_PREDICTION};
            end else if (pass_step_q == PS_READ2) begin
                list_rw_en   = 1'b1;
                list_rw_addr = {rw_q[28:23], WORD_WXY};
            end else if (launch_m) begin
                list_rw_en   = 1'b1;
                list_rw_addr = {partner_q[5:0], WORD_WXY};
            end else if (stage_valid_q[1]) begin
                list_rw_en   = 1'b1;
                list_rw_addr = {stage1_m_q, WORD_PREDICTION};
            end
        end
    end

    // word 1 with the nearest prediction and the tentative flag in its spare bits
    assign list_rw_wdata = {2'b00, fin_tentative, fin_nearest_q, fin_word_q};

    always_comb begin
        match_mul_valid = 1'b0;
        match_mul_a     = 24'd0;
        match_mul_b     = 24'd0;
        match_mul_tag   = {2'b00, KIND_SQ};
        if (near) begin
            case (slot_q)
                2'd0: begin
                    match_mul_valid = pa_valid_q;
                    match_mul_a     = {1'b0, ex_abs_q, 1'b0, ey_abs_q};
                    match_mul_b     = {1'b0, ex_abs_q, 1'b0, ey_abs_q};
                    match_mul_tag   = {2'b00, KIND_SQ};
                end
                2'd1: begin
                    match_mul_valid = pc_valid_q;
                    match_mul_a     = 24'(signed'(rd_q[15:0]));
                    match_mul_b     = 24'(signed'(exy_q));
                    match_mul_tag   = {2'b00, KIND_XY};
                end
                2'd2: begin
                    match_mul_valid = pc_valid_q;
                    match_mul_a     = {8'd0, weights_hold_q};
                    match_mul_b     = {2'd0, ey2_q};
                    match_mul_tag   = {pc_last_q, pc_first_q, KIND_YY};
                end
                default: begin
                    match_mul_valid = pb_valid_q;
                    match_mul_a     = {8'd0, rd_q[15:0]};
                    match_mul_b     = {2'd0, ex2_q};
                    match_mul_tag   = {2'b00, KIND_XX};
                end
            endcase
        end else if (pass) begin
            if (stage_valid_q[5]) begin
                match_mul_valid = pair_ok4_q;
                match_mul_a     = {1'b0, dx_abs_q, dy_abs_q};
                match_mul_b     = {1'b0, dx_abs_q, dy_abs_q};
                match_mul_tag   = {2'b00, KIND_DD};
            end else if (stage_valid_q[6]) begin
                match_mul_valid = pair_ok5_q;
                match_mul_a     = {1'b0, px_abs_q, 1'b0, py_abs_q};
                match_mul_b     = {1'b0, px_abs_q, 1'b0, py_abs_q};
                match_mul_tag   = {2'b00, KIND_DP};
            end
        end
    end

    // ==============================================================================
    // Output
    // ==============================================================================

    logic [63:0] end_record;

    assign end_record = {2'b11,
                         frame_stale,
                         eof_short,
                         eof_tag,
                         eof_listed,
                         matched_total_q,
                         eof_unlisted,
                         14'd0,
                         frame_number};

    assign push      = record_push || ((state_q == ST_EOF) && push_ready);
    assign push_data = (state_q == ST_EOF) ? end_record : record;
    assign push_last = (state_q == ST_EOF);

    // A record enters only an empty output register, so match_tready steers nothing
    // but that register. Records come at most once every six cycles, so no skid
    // entry is needed behind it.
    logic        out_valid_q;
    logic        out_last_q;
    logic [63:0] out_data_q;
    logic        take;
    logic        done_q;

    assign take       = out_valid_q && match_tready;
    assign push_ready = !out_valid_q;
    assign eof_taken  = take && out_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_last_q  <= 1'b0;
            done_q      <= 1'b0;
        end else begin
            out_valid_q <= (out_valid_q && !match_tready) || push;
            if (push) begin
                out_last_q <= push_last;
            end
            done_q <= eof_taken;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            out_data_q <= push_data;
        end
    end

    assign match_tdata  = out_data_q;
    assign match_tvalid = out_valid_q;
    assign match_tlast  = out_last_q;
    assign match_done   = done_q;

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    // candidates end at least eight cycles apart when more than one window is listed
    assert property (@(posedge clk) disable iff (!rst_n) !(fin_start && (fin_step_q != FIN_IDLE)));

    assert property (@(posedge clk) disable iff (!rst_n) !(start_j && fifo_full));

    // a record's last count is taken before the next window's first one arrives
    assert property (@(posedge clk) disable iff (!rst_n) !(support_take && compare_q));

    // the write-back never meets a port 1 read of the same word
    assert property (@(posedge clk) disable iff (!rst_n)
        !(list_rw_we && list_rd_en && (list_rw_addr == list_rd_addr)));
    /* verilator lint_on SYNCASYNCNET */

endmodule
