// ------------------------------------------------------------------------------
// cdm_template.sv      Double-buffered ternary rim template builder
// ------------------------------------------------------------------------------

// Taps are coded {negative, nonzero}: 00 for 0, 01 for +1, 11 for -1.

module cdm_template (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [8:0]  frame_a8,
    input  logic [8:0]  frame_b8,
    input  logic [8:0]  frame_c8,
    input  logic [8:0]  frame_nz2,
    input  logic [3:0]  cfg_sun_x,
    input  logic [3:0]  cfg_sun_y,

    input  logic        build_start,
    // only the rim radius of word 0 is read
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] windows_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        template_idle,
    output logic        template_ready,
    input  logic        template_activate,
    input  logic        template_discard,

    input  logic [1:0]  tile_ib,
    input  logic        tile_jb,
    input  logic [2:0]  tile_rot,
    output logic [63:0] tile,
    output logic [15:0] tile_offset
);

    localparam logic [1:0] IDLE     = 2'd0;
    localparam logic [1:0] MULTIPLY = 2'd1;
    localparam logic [1:0] SCAN     = 2'd2;
    localparam logic [1:0] READY    = 2'd3;

    localparam logic [6:0] SQUARE_DONE  = 7'd9;
    localparam logic [6:0] PRODUCT_DONE = 7'd18;
    localparam logic [6:0] LAST_CELL    = 7'd127;

    // ------------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------------

    logic [1:0] state_q;
    logic [6:0] count_q;
    logic       scan_done;
    logic       load_active;

    assign scan_done   = (state_q == SCAN) && (count_q == LAST_CELL);
    assign load_active = (state_q == READY) && template_activate;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            count_q <= 7'd0;
        end else begin
            case (state_q)
                IDLE: begin
                    if (build_start) begin
                        state_q <= MULTIPLY;
                        count_q <= 7'd0;
                    end
                end
                MULTIPLY: begin
                    if (count_q == PRODUCT_DONE) begin
                        state_q <= SCAN;
                        count_q <= 7'd0;
                    end else begin
                        count_q <= count_q + 7'd1;
                    end
                end
                SCAN: begin
                    if (scan_done) begin
                        state_q <= READY;
                    end
                    count_q <= count_q + 7'd1;
                end
                default: begin
                    if (template_activate || template_discard) begin
                        state_q <= IDLE;
                    end
                end
            endcase
        end
    end

    assign template_idle  = (state_q == IDLE);
    assign template_ready = (state_q == READY);

    // ------------------------------------------------------------------------------
    // Rim threshold K = (a * a * NZ2) >> 6, shift and add
    // ------------------------------------------------------------------------------

    // The macro gives read data after the falling edge, so a is captured
    // with no logic in front and loaded in the first multiply cycle.
    logic [6:0] rim_a_q;

    always_ff @(posedge clk) begin
        rim_a_q <= windows_rd_data[22:16];
    end

    // Two passes of nine steps on one 14 x 9 serial multiplier: a x a, then
    // the square x NZ2. The product stays in product_q while the taps are made.
    logic [23:0] product_q;
    logic [13:0] multiplicand_q;
    logic [15:0] partial;
    logic [23:0] product_step;

    assign partial      = {1'b0, product_q[23:9]} + (product_q[0] ? {2'b00, multiplicand_q} : 16'd0);
    assign product_step = {partial, product_q[8:1]};

    always_ff @(posedge clk) begin
        if ((state_q == MULTIPLY) && (count_q == 7'd0)) begin
            multiplicand_q <= {7'd0, rim_a_q};
            product_q      <= {17'd0, rim_a_q};
        end else if (state_q == MULTIPLY) begin
            if (count_q == SQUARE_DONE) begin
                multiplicand_q <= product_step[13:0];
                product_q      <= {15'd0, frame_nz2};
            end else begin
                product_q <= product_step;
            end
        end
    end

    logic [15:0] rim_k;
    logic [15:0] ring_low;
    logic [16:0] ring_high;

    assign rim_k     = product_q[21:6];
    assign ring_low  = rim_k - {1'b0, rim_k[15:1]};
    assign ring_high = {1'b0, rim_k} + {2'b00, rim_k[15:1]};

    // ------------------------------------------------------------------------------
    // Quadratic form by forward differences
    // ------------------------------------------------------------------------------

    // Cell n (0 to 127) is tap (i, 8 + n/16) of the lower half, with dy = 2(n/16) + 1.
    // Each row sweeps right from dx = 1 to 15, then left from dx = -1 to -15,
    // so every sweep starts next to the centre where Q needs no multiplier:
    //   Q(+-1, dy) = P +- Bd, with P = A8 + C8 dy^2 and Bd = 2 B8 dy.
    // The upper half follows by symmetry, since Q(-dx, -dy) = Q(dx, dy).
    logic signed [8:0]  b8;
    logic signed [3:0]  sun_x;
    logic signed [3:0]  sun_y;
    logic signed [12:0] a8_times8;
    logic signed [12:0] c8_times8;
    logic signed [14:0] b8_times4;

    assign b8        = signed'(frame_b8);
    assign sun_x     = signed'(cfg_sun_x);
    assign sun_y     = signed'(cfg_sun_y);
    assign a8_times8 = signed'({1'b0, frame_a8, 3'd0});
    assign c8_times8 = signed'({1'b0, frame_c8, 3'd0});
    assign b8_times4 = 15'(b8) <<< 2;

    logic signed [17:0] row_p_q;
    logic signed [15:0] row_g_q;
    logic signed [14:0] row_bd_q;
    logic signed [8:0]  row_sy_q;

    logic [3:0] sweep_cell;
    logic       sweep_left;
    logic       start_right;
    logic       start_left;
    logic       row_advance;

    assign sweep_cell  = count_q[3:0];
    assign sweep_left  = count_q[3];
    assign start_right = ((state_q == MULTIPLY) && (count_q == PRODUCT_DONE))
                      || ((state_q == SCAN) && (sweep_cell == 4'd15));
    assign start_left  = (state_q == SCAN) && (sweep_cell == 4'd7);
    assign row_advance = (state_q == SCAN) && (sweep_cell == 4'd8);

    // row terms, moved to the next row during the left sweep
    always_ff @(posedge clk) begin
        if ((state_q == IDLE) && build_start) begin
            row_p_q  <= signed'({9'd0, frame_a8}) + signed'({9'd0, frame_c8});
            row_g_q  <= 16'(c8_times8);
            row_bd_q <= 15'(b8) <<< 1;
            row_sy_q <= 9'(sun_y);
        end else if (row_advance) begin
            row_p_q  <= row_p_q + 18'(row_g_q);
            row_g_q  <= row_g_q + 16'(c8_times8);
            row_bd_q <= row_bd_q + b8_times4;
            row_sy_q <= row_sy_q + (9'(sun_y) <<< 1);
        end
    end

    logic signed [18:0] form_q;
    logic signed [16:0] step_q;
    logic signed [8:0]  sun_q;

    always_ff @(posedge clk) begin
        if (start_right) begin
            form_q <= 19'(row_p_q) + 19'(row_bd_q);
            step_q <= 17'(a8_times8) + (17'(row_bd_q) <<< 1);
            sun_q  <= row_sy_q + 9'(sun_x);
        end else if (start_left) begin
            form_q <= 19'(row_p_q) - 19'(row_bd_q);
            step_q <= 17'(a8_times8) - (17'(row_bd_q) <<< 1);
            sun_q  <= row_sy_q - 9'(sun_x);
        end else if (state_q == SCAN) begin
            form_q <= form_q + 19'(step_q);
            step_q <= step_q + 17'(a8_times8);
            if (sweep_left) begin
                sun_q <= sun_q - (9'(sun_x) <<< 1);
            end else begin
                sun_q <= sun_q + (9'(sun_x) <<< 1);
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Taps into the spare buffer
    // ------------------------------------------------------------------------------

    logic in_ring;

    assign in_ring = (form_q >= signed'({3'd0, ring_low})) && (form_q <= signed'({2'd0, ring_high}));

    // Three shift registers, newest cell in bit 0, so cell n ends at bit
    // 127 - n. A cell and its mirror share the ring test, and the mirror has
    // the sun product negated, so a zero product gives +1 to both.
    logic [127:0] ring_q;
    logic [127:0] lower_negative_q;
    logic [127:0] upper_negative_q;
    logic [7:0]   minus_q;

    always_ff @(posedge clk) begin
        if (state_q == SCAN) begin
            ring_q           <= {ring_q[126:0], in_ring};
            lower_negative_q <= {lower_negative_q[126:0], in_ring && (sun_q < 0)};
            upper_negative_q <= {upper_negative_q[126:0], in_ring && (sun_q > 0)};
        end
    end

    // negative taps, at most one of each mirrored pair, so 128 at most
    always_ff @(posedge clk) begin
        if ((state_q == IDLE) && build_start) begin
            minus_q <= 8'd0;
        end else if ((state_q == SCAN) && in_ring && (sun_q != 0)) begin
            minus_q <= minus_q + 8'd1;
        end
    end

    // ------------------------------------------------------------------------------
    // Active buffer
    // ------------------------------------------------------------------------------

    function automatic int cell_position(int column, int row);
        int half_row;
        int lower_column;
        int cell_in_row;
        if (row >= 8) begin
            half_row     = row - 8;
            lower_column = column;
        end else begin
            half_row     = 7 - row;
            lower_column = 15 - column;
        end
        if (lower_column >= 8) begin
            cell_in_row = lower_column - 8;
        end else begin
            cell_in_row = 15 - lower_column;
        end
        return 127 - (16 * half_row + cell_in_row);
    endfunction

    // tap (i, j) of the active template at bits 32j + 2i
    logic [511:0] spare_taps;
    logic [511:0] active_q;
    logic [15:0]  offset_q;

    for (genvar j = 0; j < 16; j++) begin : g_spare_row
        for (genvar i = 0; i < 16; i++) begin : g_spare_tap
            localparam int Position = cell_position(i, j);
            if (j >= 8) begin : g_lower
                assign spare_taps[32*j + 2*i +: 2] = {lower_negative_q[Position], ring_q[Position]};
            end else begin : g_upper
                assign spare_taps[32*j + 2*i +: 2] = {upper_negative_q[Position], ring_q[Position]};
            end
        end
    end

    always_ff @(posedge clk) begin
        if (load_active) begin
            active_q <= spare_taps;
            offset_q <= {8'd0, minus_q} - {minus_q, 8'd0};
        end
    end

    assign tile_offset = offset_q;

    // ------------------------------------------------------------------------------
    // Tile fetch
    // ------------------------------------------------------------------------------

    // Columns 4ib to 4ib+3 of rows 8jb to 8jb+7, rotated so that macro m gets
    // template row 8jb + ((m - rot) mod 8), the row it holds for this read.
    logic [7:0]  band_row [8];
    logic [63:0] tile_q;

    always_comb begin
        for (int r = 0; r < 8; r++) begin
            band_row[r] = active_q[256*tile_jb + 32*r + 8*tile_ib +: 8];
        end
    end

    always_ff @(posedge clk) begin
        for (int m = 0; m < 8; m++) begin
            tile_q[8*m +: 8] <= band_row[3'(m) - tile_rot];
        end
    end

    assign tile = tile_q;

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    // disable iff is asynchronous, so the reset is not used as a data input
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n)
        !build_start || (state_q == IDLE));

    assert property (@(posedge clk) disable iff (!rst_n)
        !(template_activate || template_discard) || (state_q == READY));
    /* verilator lint_on SYNCASYNCNET */

endmodule
