// ------------------------------------------------------------------------------
// cdm_mult.sv          Shared signed 24 x 24 multiplier, three stages
// ------------------------------------------------------------------------------

module cdm_mult (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  phase,

    input  logic        proj_mul_valid,
    input  logic [23:0] proj_mul_a,
    input  logic [23:0] proj_mul_b,
    input  logic [4:0]  proj_mul_tag,

    input  logic        match_mul_valid,
    input  logic [23:0] match_mul_a,
    input  logic [23:0] match_mul_b,
    input  logic [4:0]  match_mul_tag,

    // product, three cycles after the operands
    output logic        mul_valid,
    output logic [4:0]  mul_tag,
    output logic [47:0] mul_product,

    // 12 x 12 partial products, two cycles after the operands
    output logic        mul_part_valid,
    output logic [4:0]  mul_part_tag,
    output logic [23:0] mul_part_hh,
    output logic [23:0] mul_part_hl,
    output logic [23:0] mul_part_ll
);

    localparam logic [1:0] PHASE_PROJ  = 2'd1;
    localparam logic [1:0] PHASE_MATCH = 2'd3;

    // ------------------------------------------------------------------------------
    // Stage 1: operands
    // ------------------------------------------------------------------------------

    logic        in_valid;
    logic        valid1_q;
    logic [23:0] a_q;
    logic [23:0] b_q;
    logic [4:0]  tag1_q;

    assign in_valid = ((phase == PHASE_PROJ) && proj_mul_valid)
                      || ((phase == PHASE_MATCH) && match_mul_valid);

    always_ff @(posedge clk) begin
        if (in_valid) begin
            a_q    <= (phase == PHASE_MATCH) ? match_mul_a : proj_mul_a;
            b_q    <= (phase == PHASE_MATCH) ? match_mul_b : proj_mul_b;
            tag1_q <= (phase == PHASE_MATCH) ? match_mul_tag : proj_mul_tag;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 2: four 12 x 12 products
    // ------------------------------------------------------------------------------

    // The upper halves are signed and the lower halves unsigned. Each mixed product
    // lies within [-2048 * 4095, 2047 * 4095], so 24 bits hold every one of them.
    logic               valid2_q;
    logic [4:0]         tag2_q;
    logic signed [23:0] hh_q;
    logic signed [23:0] hl_q;
    logic signed [23:0] lh_q;
    logic        [23:0] ll_q;
    logic signed [11:0] a_high;
    logic signed [11:0] b_high;
    logic signed [12:0] a_low;
    logic signed [12:0] b_low;

    assign a_high = signed'(a_q[23:12]);
    assign b_high = signed'(b_q[23:12]);
    assign a_low  = signed'({1'b0, a_q[11:0]});
    assign b_low  = signed'({1'b0, b_q[11:0]});

    always_ff @(posedge clk) begin
        if (valid1_q) begin
            hh_q   <= 24'(a_high * b_high);
            hl_q   <= 24'(a_high * b_low);
            lh_q   <= 24'(a_low * b_high);
            ll_q   <= a_q[11:0] * b_q[11:0];
            tag2_q <= tag1_q;
        end
    end

    // ------------------------------------------------------------------------------
    // Stage 3: sum
    // ------------------------------------------------------------------------------

    // one four-operand sum, so synthesis builds a carry-save tree and one adder
    logic        valid3_q;
    logic [4:0]  tag3_q;
    logic [47:0] product_q;

    always_ff @(posedge clk) begin
        if (valid2_q) begin
            product_q <= {hh_q, 24'd0}
                         + {{12{hl_q[23]}}, hl_q, 12'd0}
                         + {{12{lh_q[23]}}, lh_q, 12'd0}
                         + {24'd0, ll_q};
            tag3_q    <= tag2_q;
        end
    end

    // ------------------------------------------------------------------------------
    // Valid bits
    // ------------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1_q <= 1'b0;
            valid2_q <= 1'b0;
            valid3_q <= 1'b0;
        end else begin
            valid1_q <= in_valid;
            valid2_q <= valid1_q;
            valid3_q <= valid2_q;
        end
    end

    assign mul_valid      = valid3_q;
    assign mul_tag        = tag3_q;
    assign mul_product    = product_q;
    assign mul_part_valid = valid2_q;
    assign mul_part_tag   = tag2_q;
    assign mul_part_hh    = hh_q;
    assign mul_part_hl    = hl_q;
    assign mul_part_ll    = ll_q;

endmodule
