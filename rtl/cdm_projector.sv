// ------------------------------------------------------------------------------
// cdm_projector.sv     Microcoded projection and listing of catalog craters
// ------------------------------------------------------------------------------

module cdm_projector (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         proj_start,

    input  logic [215:0] pose_rot,
    input  logic [71:0]  pose_trans,
    input  logic [15:0]  pose_sxx,
    input  logic [15:0]  pose_sxy,
    input  logic [15:0]  pose_syy,
    input  logic [7:0]   pose_count,
    input  logic [15:0]  cfg_focal,
    input  logic [15:0]  cfg_cx,
    input  logic [15:0]  cfg_cy,

    // catalog port 0, combinational from flops
    output logic         cat_rd_en,
    output logic [8:0]   cat_rd_addr,
    // catalog words hold 24 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  cat_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // window-list port 0, combinational from flops
    output logic         list_wr_en,
    output logic [7:0]   list_wr_addr,
    output logic [31:0]  list_wr_data,

    // shared multiplier, operands combinational from flops
    output logic         proj_mul_valid,
    output logic [23:0]  proj_mul_a,
    output logic [23:0]  proj_mul_b,
    output logic [4:0]   proj_mul_tag,
    input  logic         mul_valid,
    input  logic [4:0]   mul_tag,
    input  logic [47:0]  mul_product,

    output logic         win_insert,
    output logic [6:0]   win_insert_xw,
    output logic [8:0]   win_insert_y0,

    output logic         proj_done,
    output logic [6:0]   list_count,
    output logic [7:0]   unlisted_count,
    output logic [7:0]   list_full_count,
    output logic [8:0]   frame_a8,
    output logic [8:0]   frame_b8,
    output logic [8:0]   frame_c8,
    output logic [8:0]   frame_nz2
);

    // ------------------------------------------------------------------------------
    // Codes
    // ------------------------------------------------------------------------------

    // result tags
    localparam logic [4:0] TAG_A8        = 5'd0;
    localparam logic [4:0] TAG_B8        = 5'd1;
    localparam logic [4:0] TAG_C8        = 5'd2;
    localparam logic [4:0] TAG_NZ2       = 5'd3;
    localparam logic [4:0] TAG_ACC_FIRST = 5'd4;
    localparam logic [4:0] TAG_ACC_NEXT  = 5'd5;
    localparam logic [4:0] TAG_ZC        = 5'd6;
    localparam logic [4:0] TAG_XC        = 5'd7;
    localparam logic [4:0] TAG_YC        = 5'd8;
    localparam logic [4:0] TAG_U         = 5'd9;
    localparam logic [4:0] TAG_V         = 5'd10;
    localparam logic [4:0] TAG_A         = 5'd11;
    localparam logic [4:0] TAG_S         = 5'd12;
    localparam logic [4:0] TAG_CXY2      = 5'd13;
    localparam logic [4:0] TAG_DET       = 5'd14;
    localparam logic [4:0] TAG_WXX       = 5'd15;
    localparam logic [4:0] TAG_WYY       = 5'd16;
    localparam logic [4:0] TAG_WXY       = 5'd17;

    // operand A
    localparam logic [2:0] A_ROT    = 3'd0;
    localparam logic [2:0] A_QUOT   = 3'd1;
    localparam logic [2:0] A_RADIUS = 3'd2;
    localparam logic [2:0] A_CXX    = 3'd3;
    localparam logic [2:0] A_CXY    = 3'd4;

    // operand B
    localparam logic [3:0] B_R02    = 4'd0;
    localparam logic [3:0] B_R12    = 4'd1;
    localparam logic [3:0] B_R22    = 4'd2;
    localparam logic [3:0] B_VEC0   = 4'd3;
    localparam logic [3:0] B_VEC1   = 4'd4;
    localparam logic [3:0] B_VEC2   = 4'd5;
    localparam logic [3:0] B_RIM    = 4'd6;
    localparam logic [3:0] B_RADIUS = 4'd7;
    localparam logic [3:0] B_CXX    = 4'd8;
    localparam logic [3:0] B_CYY    = 4'd9;
    localparam logic [3:0] B_CXY    = 4'd10;
    localparam logic [3:0] B_NCXY   = 4'd11;

    // rotation elements, 3 * row + column
    localparam logic [3:0] R00 = 4'd0;
    localparam logic [3:0] R01 = 4'd1;
    localparam logic [3:0] R02 = 4'd2;
    localparam logic [3:0] R10 = 4'd3;
    localparam logic [3:0] R11 = 4'd4;
    localparam logic [3:0] R12 = 4'd5;
    localparam logic [3:0] R20 = 4'd6;
    localparam logic [3:0] R21 = 4'd7;
    localparam logic [3:0] R22 = 4'd8;

    // steps: frame constants, 41 crater steps, 3 drain steps
    localparam logic [5:0] ST_IDLE   = 6'd0;
    localparam logic [5:0] ST_FRAME  = 6'd1;
    localparam logic [5:0] ST_CRATER = 6'd5;
    localparam logic [5:0] ST_END    = 6'd46;

    // ------------------------------------------------------------------------------
    // Step table
    // ------------------------------------------------------------------------------

    logic [5:0] step_q;
    logic [7:0] crater_q;
    logic [6:0] list_count_q;
    logic [7:0] unlisted_q;
    logic [7:0] list_full_q;
    logic       issue;
    logic [2:0] a_sel;
    logic [3:0] b_sel;
    logic [3:0] rot_sel;
    logic [4:0] tag_sel;
    logic       cat_read;
    logic [1:0] cat_word;
    logic       load_offset;
    logic       load_rim;
    logic       check_camera;
    logic       check_window;
    logic       check_det;
    logic       wait_divider;
    logic       list_write;
    logic [1:0] list_word;
    logic       insert;

    always_comb begin
        issue        = 1'b0;
        a_sel        = A_ROT;
        b_sel        = B_VEC0;
        rot_sel      = R00;
        tag_sel      = TAG_ACC_FIRST;
        cat_read     = 1'b0;
        cat_word     = 2'd0;
        load_offset  = 1'b0;
        load_rim     = 1'b0;
        check_camera = 1'b0;
        check_window = 1'b0;
        check_det    = 1'b0;
        wait_divider = 1'b0;
        list_write   = 1'b0;
        list_word    = 2'd0;
        insert       = 1'b0;

        case (step_q)
            // frame constants
            ST_FRAME + 6'd0: begin
                issue = 1'b1;
                rot_sel = R12;
                b_sel = B_R12;
                tag_sel = TAG_A8;
            end
            ST_FRAME + 6'd1: begin
                issue = 1'b1;
                rot_sel = R02;
                b_sel = B_R12;
                tag_sel = TAG_B8;
            end
            ST_FRAME + 6'd2: begin
                issue = 1'b1;
                rot_sel = R02;
                b_sel = B_R02;
                tag_sel = TAG_C8;
            end
            ST_FRAME + 6'd3: begin
                issue = 1'b1;
                rot_sel = R22;
                b_sel = B_R22;
                tag_sel = TAG_NZ2;
            end

            // catalog words X, Y, Z, r; offsets dX, dY, dZ two cycles later
            ST_CRATER + 6'd0: begin
                cat_read = 1'b1;
                cat_word = 2'd0;
            end
            ST_CRATER + 6'd1: begin
                cat_read = 1'b1;
                cat_word = 2'd1;
            end
            ST_CRATER + 6'd2: begin
                cat_read = 1'b1;
                cat_word = 2'd2;
                load_offset = 1'b1;
            end
            ST_CRATER + 6'd3: begin
                cat_read = 1'b1;
                cat_word = 2'd3;
                load_offset = 1'b1;
                issue = 1'b1;
                rot_sel = R20;
                b_sel = B_VEC0;
                tag_sel = TAG_ACC_FIRST;
            end

            // camera coordinates, zc first for the divider
            ST_CRATER + 6'd4: begin
                load_offset = 1'b1;
                issue = 1'b1;
                rot_sel = R21;
                b_sel = B_VEC1;
                tag_sel = TAG_ACC_NEXT;
            end
            ST_CRATER + 6'd5: begin
                load_rim = 1'b1;
                issue = 1'b1;
                rot_sel = R22;
                b_sel = B_VEC2;
                tag_sel = TAG_ZC;
            end
            ST_CRATER + 6'd6: begin
                issue = 1'b1;
                rot_sel = R00;
                b_sel = B_VEC0;
                tag_sel = TAG_ACC_FIRST;
            end
            ST_CRATER + 6'd7: begin
                issue = 1'b1;
                rot_sel = R01;
                b_sel = B_VEC1;
                tag_sel = TAG_ACC_NEXT;
            end
            ST_CRATER + 6'd8: begin
                issue = 1'b1;
                rot_sel = R02;
                b_sel = B_VEC2;
                tag_sel = TAG_XC;
            end
            ST_CRATER + 6'd9: begin
                issue = 1'b1;
                rot_sel = R10;
                b_sel = B_VEC0;
                tag_sel = TAG_ACC_FIRST;
            end
            ST_CRATER + 6'd10: begin
                issue = 1'b1;
                rot_sel = R11;
                b_sel = B_VEC1;
                tag_sel = TAG_ACC_NEXT;
            end
            ST_CRATER + 6'd11: begin
                issue = 1'b1;
                rot_sel = R12;
                b_sel = B_VEC2;
                tag_sel = TAG_YC;
            end
            ST_CRATER + 6'd12: begin
                issue = 1'b1;
                a_sel = A_CXY;
                b_sel = B_CXY;
                tag_sel = TAG_CXY2;
            end

            // range and depth tests, then g = (focal << 20) / zc
            ST_CRATER + 6'd15: begin
                check_camera = 1'b1;
            end
            ST_CRATER + 6'd16: begin
                wait_divider = 1'b1;
            end

            // u, v and a
            ST_CRATER + 6'd17: begin
                issue = 1'b1;
                a_sel = A_QUOT;
                b_sel = B_VEC0;
                tag_sel = TAG_U;
            end
            ST_CRATER + 6'd18: begin
                issue = 1'b1;
                a_sel = A_QUOT;
                b_sel = B_VEC1;
                tag_sel = TAG_V;
            end
            ST_CRATER + 6'd19: begin
                issue = 1'b1;
                a_sel = A_QUOT;
                b_sel = B_RIM;
                tag_sel = TAG_A;
            end
            ST_CRATER + 6'd23: begin
                issue = 1'b1;
                a_sel = A_RADIUS;
                b_sel = B_RADIUS;
                tag_sel = TAG_S;
            end

            // radius and window tests
            ST_CRATER + 6'd24: begin
                check_window = 1'b1;
            end

            // determinant, then inv = 2^35 / det
            ST_CRATER + 6'd27: begin
                issue = 1'b1;
                a_sel = A_CXX;
                b_sel = B_CYY;
                tag_sel = TAG_DET;
            end
            ST_CRATER + 6'd31: begin
                check_det = 1'b1;
                list_write = 1'b1;
                list_word = 2'd0;
            end
            ST_CRATER + 6'd32: begin
                list_write = 1'b1;
                list_word = 2'd2;
            end
            ST_CRATER + 6'd33: begin
                wait_divider = 1'b1;
            end

            // weights
            ST_CRATER + 6'd34: begin
                issue = 1'b1;
                a_sel = A_QUOT;
                b_sel = B_CYY;
                tag_sel = TAG_WXX;
            end
            ST_CRATER + 6'd35: begin
                issue = 1'b1;
                a_sel = A_QUOT;
                b_sel = B_CXX;
                tag_sel = TAG_WYY;
            end
            ST_CRATER + 6'd36: begin
                issue = 1'b1;
                a_sel = A_QUOT;
                b_sel = B_NCXY;
                tag_sel = TAG_WXY;
            end
            ST_CRATER + 6'd39: begin
                list_write = 1'b1;
                list_word = 2'd3;
            end
            ST_CRATER + 6'd40: begin
                list_write = 1'b1;
                list_word = 2'd1;
                insert = 1'b1;
            end

            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------------
    // Datapath registers
    // ------------------------------------------------------------------------------

    logic [23:0] raw_q;
    logic [23:0] vec_q [3];
    logic        offset_bad_q;
    logic [15:0] rim_q;
    logic [48:0] acc_q;
    logic [23:0] zc_q;
    logic        zc_bad_q;
    logic        xc_bad_q;
    logic        yc_bad_q;
    logic [27:0] u_q;
    logic [27:0] v_q;
    logic [14:0] radius_q;
    logic [6:0]  xw_q;
    logic [8:0]  y0_q;
    logic [16:0] cxx_q;
    logic [16:0] cyy_q;
    logic [30:0] cxy2_q;
    logic [33:0] det_q;
    logic [15:0] wxx_q;
    logic [15:0] wyy_q;
    logic [15:0] wxy_q;
    logic [8:0]  a8_q;
    logic [8:0]  b8_q;
    logic [8:0]  c8_q;
    logic [8:0]  nz2_q;
    logic [22:0] quotient;

    // ------------------------------------------------------------------------------
    // Offsets from the catalog
    // ------------------------------------------------------------------------------

    logic [1:0]  offset_index;
    logic [24:0] offset;
    logic        offset_out;

    // raw_q holds the word read two steps earlier
    assign offset_index = 2'(step_q - (ST_CRATER + 6'd2));
    assign offset       = 25'(signed'(raw_q)) - 25'(signed'(pose_trans[24*offset_index +: 24]));
    assign offset_out   = (offset[24] != offset[23]);

    // ------------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------------

    logic        active;
    logic [47:0] product;
    logic [48:0] sum;
    logic        sum_out;
    logic [9:0]  square_radius;
    logic [33:0] det_next;
    logic        weight_over;
    logic        weight_signed_out;

    assign active  = (step_q != ST_IDLE);
    assign product = mul_product;

    // camera coordinates are (sum of three) >> 22, which must fit 24 bits
    assign sum     = acc_q + 49'(signed'(product));
    assign sum_out = !((sum[48:45] == 4'b0000) || (sum[48:45] == 4'b1111));

    // a <= 124 for every crater still in the list, so (a * a) >> 4 fits 10 bits
    assign square_radius = product[13:4];

    assign det_next = product[33:0] - {3'd0, cxy2_q};

    // Cyy * inv and Cxx * inv are below 2^40, -Cxy * inv within +-2^38
    assign weight_over       = (product[39:31] != 9'd0);
    assign weight_signed_out = !((product[47:30] == 18'd0) || (product[47:30] == {18{1'b1}}));

    always_ff @(posedge clk) begin
        raw_q <= cat_rd_data[23:0];

        if (load_offset) begin
            vec_q[offset_index] <= offset[23:0];
            offset_bad_q        <= offset_out || ((offset_index != 2'd0) && offset_bad_q);
        end
        if (load_rim) begin
            rim_q <= raw_q[15:0];
        end

        if (active && mul_valid) begin
            case (mul_tag)
                TAG_A8:        a8_q  <= 9'(13'd256 - 13'(signed'(product[47:36])));
                TAG_B8:        b8_q  <= product[44:36];
                TAG_C8:        c8_q  <= 9'(13'd256 - 13'(signed'(product[47:36])));
                TAG_NZ2:       nz2_q <= product[44:36];
                TAG_ACC_FIRST: acc_q <= 49'(signed'(product));
                TAG_ACC_NEXT:  acc_q <= sum;
                TAG_ZC: begin
                    zc_q     <= sum[45:22];
                    zc_bad_q <= sum_out;
                end
                TAG_XC: begin
                    vec_q[0] <= sum[45:22];
                    xc_bad_q <= sum_out;
                end
                TAG_YC: begin
                    vec_q[1] <= sum[45:22];
                    yc_bad_q <= sum_out;
                end
                TAG_U:         u_q      <= {12'd0, cfg_cx} + product[47:20];
                TAG_V:         v_q      <= {12'd0, cfg_cy} + product[47:20];
                TAG_A:         radius_q <= product[38:24];
                TAG_S: begin
                    cxx_q <= {1'b0, pose_sxx} + {7'd0, square_radius};
                    cyy_q <= {1'b0, pose_syy} + {7'd0, square_radius};
                end
                TAG_CXY2:      cxy2_q <= product[30:0];
                TAG_DET:       det_q  <= det_next;
                TAG_WXX:       wxx_q  <= weight_over ? 16'hffff : product[30:15];
                TAG_WYY:       wyy_q  <= weight_over ? 16'hffff : product[30:15];
                TAG_WXY: begin
                    if (weight_signed_out) begin
                        wxy_q <= product[47] ? 16'h8000 : 16'h7fff;
                    end else begin
                        wxy_q <= product[30:15];
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------------
    // Window origin and tests
    // ------------------------------------------------------------------------------

    // the low bits are shifted out
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] u_shifted;
    logic [27:0] v_shifted;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [21:0] xw_wide;
    logic [23:0] y0_wide;
    logic [13:0] x_low;
    logic [13:0] y_low;
    logic        x_inside;
    logic        y_inside;
    logic        radius_ok;

    // xw = sat((u - 208) >> 6, 0, 120), y0 = sat((v - 232) >> 4, 0, 481)
    assign u_shifted = u_q - 28'd208;
    assign v_shifted = v_q - 28'd232;
    assign xw_wide   = u_shifted[27:6];
    assign y0_wide   = v_shifted[27:4];

    always_ff @(posedge clk) begin
        if (xw_wide[21]) begin
            xw_q <= 7'd0;
        end else if (xw_wide > 22'd120) begin
            xw_q <= 7'd120;
        end else begin
            xw_q <= xw_wide[6:0];
        end
        if (y0_wide[23]) begin
            y0_q <= 9'd0;
        end else if (y0_wide > 24'd481) begin
            y0_q <= 9'd481;
        end else begin
            y0_q <= y0_wide[8:0];
        end
    end

    // the prediction must lie among the 16 x 16 centres that its window tests
    assign x_low     = {1'b0, xw_q, 6'd0} + 14'd120;
    assign y_low     = {1'b0, y0_q, 4'd0} + 14'd120;
    assign x_inside  = !u_q[27] && (u_q >= {14'd0, x_low}) && (u_q <= {14'd0, x_low} + 28'd240);
    assign y_inside  = !v_q[27] && (v_q >= {14'd0, y_low}) && (v_q <= {14'd0, y_low} + 28'd240);
    assign radius_ok = (radius_q >= 15'd32) && (radius_q <= 15'd124);

    // ------------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------------

    logic        divider_start;
    logic [12:0] dividend_high;
    logic [22:0] dividend_low;
    logic [32:0] divisor;
    logic        divider_busy;
    logic        camera_ok;
    logic        det_ok;
    logic        list_full;

    assign camera_ok = !offset_bad_q && !zc_bad_q && !xc_bad_q && !yc_bad_q
                       && !zc_q[23] && (zc_q[22:8] != 15'd0);
    assign det_ok    = !det_q[33] && (det_q != 34'd0);
    assign list_full = (list_count_q == 7'd64);

    // g = (focal << 20) / zc first, inv = 2^35 / det second
    assign divider_start = (check_camera && camera_ok) || (check_det && det_ok && !list_full);
    assign dividend_high = check_det ? 13'd4096 : cfg_focal[15:3];
    assign dividend_low  = check_det ? 23'd0 : {cfg_focal[2:0], 20'd0};
    assign divisor       = check_det ? det_q[32:0] : {9'd0, zc_q};

    cdm_divider u_divider (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (divider_start),
        .dividend_high (dividend_high),
        .dividend_low  (dividend_low),
        .divisor       (divisor),
        .busy          (divider_busy),
        .quotient      (quotient)
    );

    // ------------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------------

    logic       insert_q;
    logic       done_q;
    logic       reject;
    logic       crater_end;
    logic [5:0] next_crater_step;

    assign reject = (check_camera && !camera_ok)
                    || (check_window && !(radius_ok && x_inside && y_inside))
                    || (check_det && !(det_ok && !list_full));

    assign crater_end       = reject || insert;
    assign next_crater_step = (crater_q + 8'd1 == pose_count) ? ST_END : ST_CRATER;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q       <= ST_IDLE;
            crater_q     <= 8'd0;
            list_count_q <= 7'd0;
            unlisted_q   <= 8'd0;
            list_full_q  <= 8'd0;
            insert_q     <= 1'b0;
            done_q       <= 1'b0;
        end else begin
            insert_q <= insert;
            done_q   <= (step_q == ST_END + 6'd2);

            if (proj_start) begin
                step_q       <= ST_FRAME;
                crater_q     <= 8'd0;
                list_count_q <= 7'd0;
                unlisted_q   <= 8'd0;
                list_full_q  <= 8'd0;
            end else if (crater_end) begin
                step_q   <= next_crater_step;
                crater_q <= crater_q + 8'd1;
            end else if (step_q == ST_FRAME + 6'd3) begin
                step_q <= (pose_count == 8'd0) ? ST_END : ST_CRATER;
            end else if (step_q == ST_END + 6'd2) begin
                step_q <= ST_IDLE;
            end else if (active && !(wait_divider && divider_busy)) begin
                step_q <= step_q + 6'd1;
            end

            if (insert) begin
                list_count_q <= list_count_q + 7'd1;
            end
            if (reject) begin
                unlisted_q <= unlisted_q + 8'd1;
            end
            if (check_det && det_ok && list_full) begin
                list_full_q <= list_full_q + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------------

    logic [23:0] rotation_a;
    logic [23:0] operand_a;
    logic [23:0] operand_b;
    logic [23:0] cxy_wide;

    assign rotation_a = pose_rot[24*rot_sel +: 24];
    assign cxy_wide   = 24'(signed'(pose_sxy));

    always_comb begin
        case (a_sel)
            A_QUOT:   operand_a = {1'b0, quotient};
            A_RADIUS: operand_a = {9'd0, radius_q};
            A_CXX:    operand_a = {7'd0, cxx_q};
            A_CXY:    operand_a = cxy_wide;
            default:  operand_a = rotation_a;
        endcase
        case (b_sel)
            B_R02:    operand_b = pose_rot[24*2 +: 24];
            B_R12:    operand_b = pose_rot[24*5 +: 24];
            B_R22:    operand_b = pose_rot[24*8 +: 24];
            B_VEC1:   operand_b = vec_q[1];
            B_VEC2:   operand_b = vec_q[2];
            B_RIM:    operand_b = {8'd0, rim_q};
            B_RADIUS: operand_b = {9'd0, radius_q};
            B_CXX:    operand_b = {7'd0, cxx_q};
            B_CYY:    operand_b = {7'd0, cyy_q};
            B_CXY:    operand_b = cxy_wide;
            B_NCXY:   operand_b = 24'd0 - cxy_wide;
            default:  operand_b = vec_q[0];
        endcase
    end

    assign proj_mul_valid = issue;
    assign proj_mul_a     = operand_a;
    assign proj_mul_b     = operand_b;
    assign proj_mul_tag   = tag_sel;

    assign cat_rd_en   = cat_read;
    assign cat_rd_addr = {crater_q[6:0], cat_word};

    always_comb begin
        case (list_word)
            2'd0:    list_wr_data = {9'd0, radius_q[6:0], y0_q, xw_q};
            2'd1:    list_wr_data = {9'd0, crater_q[6:0], wxy_q};
            2'd2:    list_wr_data = {6'd0, v_q[12:0], u_q[12:0]};
            default: list_wr_data = {wyy_q, wxx_q};
        endcase
    end

    assign list_wr_en   = list_write && !(check_det && !(det_ok && !list_full));
    assign list_wr_addr = {list_count_q[5:0], list_word};

    assign win_insert      = insert_q;
    assign win_insert_xw   = xw_q;
    assign win_insert_y0   = y0_q;
    assign proj_done       = done_q;
    assign list_count      = list_count_q;
    assign unlisted_count  = unlisted_q;
    assign list_full_count = list_full_q;
    assign frame_a8        = a8_q;
    assign frame_b8        = b8_q;
    assign frame_c8        = c8_q;
    assign frame_nz2       = nz2_q;

    // ------------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------------

    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (!rst_n) !(divider_start && divider_busy));

    // a result that lands in vec_q never meets a catalog offset
    assert property (@(posedge clk) disable iff (!rst_n)
        !(load_offset && mul_valid && ((mul_tag == TAG_XC) || (mul_tag == TAG_YC))));
    /* verilator lint_on SYNCASYNCNET */

endmodule
