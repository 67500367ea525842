// ------------------------------------------------------------------------------
// cdm_lane.sv          Ternary products, adder tree, two accumulators
// ------------------------------------------------------------------------------

// operand: pixel (m, c) of the 4 x 8 patch at bits 32m + 8c, macro order
// tile:    tap (m, c) at bits 8m + 2c, coded {negative, nonzero}

module cdm_lane (
    input  logic         clk,

    input  logic [255:0] operand,
    input  logic [63:0]  tile,

    input  logic         acc_valid,
    input  logic         acc_half,
    input  logic         acc_first,
    input  logic [15:0]  acc_offset,

    output logic [17:0]  score_low,
    output logic [17:0]  score_high
);

    // ------------------------------------------------------------------------------
    // Ternary products
    // ------------------------------------------------------------------------------

    // A negative tap adds the inverted pixel, 255 - p, so every term is
    // unsigned. The template builder folds the -255 per negative tap into
    // acc_offset, which the first pass of each position loads.
    logic [7:0] term [32];

    for (genvar m = 0; m < 8; m++) begin : g_row
        for (genvar c = 0; c < 4; c++) begin : g_column

            logic [7:0] pixel;
            logic       nonzero;
            logic       negative;

            assign pixel    = operand[32*m + 8*c +: 8];
            assign nonzero  = tile[8*m + 2*c];
            assign negative = tile[8*m + 2*c + 1];

            assign term[4*m + c] = nonzero ? (pixel ^ {8{negative}}) : 8'd0;

        end
    end

    // ------------------------------------------------------------------------------
    // Adder tree, two stages
    // ------------------------------------------------------------------------------

    logic [10:0] part_sum [4];
    logic [10:0] part_q   [4];
    logic [12:0] tree_sum;
    logic [12:0] tree_q;

    // four sums of two patch rows each
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            part_sum[g] = 11'd0;
            for (int k = 0; k < 8; k++) begin
                part_sum[g] = part_sum[g] + 11'(term[8*g + k]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int g = 0; g < 4; g++) begin
            part_q[g] <= part_sum[g];
        end
    end

    assign tree_sum = 13'(part_q[0]) + 13'(part_q[1]) + 13'(part_q[2]) + 13'(part_q[3]);

    always_ff @(posedge clk) begin
        tree_q <= tree_sum;
    end

    // ------------------------------------------------------------------------------
    // Accumulators, one for each half
    // ------------------------------------------------------------------------------

    logic signed [17:0] low_q;
    logic signed [17:0] high_q;
    logic signed [17:0] acc_base;
    logic signed [17:0] acc_sum;

    always_comb begin
        if (acc_first) begin
            acc_base = 18'(signed'(acc_offset));
        end else if (acc_half) begin
            acc_base = high_q;
        end else begin
            acc_base = low_q;
        end
    end

    assign acc_sum = acc_base + signed'({5'd0, tree_q});

    always_ff @(posedge clk) begin
        if (acc_valid && !acc_half) begin
            low_q <= acc_sum;
        end
        if (acc_valid && acc_half) begin
            high_q <= acc_sum;
        end
    end

    assign score_low  = low_q;
    assign score_high = high_q;

endmodule
