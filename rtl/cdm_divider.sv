// ------------------------------------------------------------------------------
// cdm_divider.sv       Serial restoring divider with saturated quotient
// ------------------------------------------------------------------------------

module cdm_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [12:0] dividend_high,
    input  logic [22:0] dividend_low,
    input  logic [32:0] divisor,
    output logic        busy,
    output logic [22:0] quotient
);

    logic        busy_q;
    logic        first_q;
    logic [4:0]  count_q;
    logic [32:0] remainder_q;
    logic [22:0] low_q;
    logic [32:0] divisor_q;
    logic [22:0] quotient_q;
    logic [33:0] shifted;
    // bit 33 of a difference that fits is always zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [34:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        fits;

    // The first step compares the high part alone. If it reaches the divisor, the
    // quotient is at least 2^23 and saturates at once. Otherwise 23 restoring steps
    // follow, 24 busy cycles in all.
    assign shifted    = first_q ? {1'b0, remainder_q} : {remainder_q, low_q[22]};
    assign difference = {1'b0, shifted} - {2'b00, divisor_q};
    assign fits       = !difference[34];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q  <= 1'b0;
            first_q <= 1'b0;
            count_q <= 5'd0;
        end else if (start) begin
            busy_q  <= 1'b1;
            first_q <= 1'b1;
            count_q <= 5'd23;
        end else if (busy_q) begin
            first_q <= 1'b0;
            if (first_q) begin
                busy_q <= !fits;
            end else begin
                busy_q  <= (count_q != 5'd1);
                count_q <= count_q - 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            remainder_q <= {20'd0, dividend_high};
            low_q       <= dividend_low;
            divisor_q   <= divisor;
        end else if (busy_q) begin
            remainder_q <= fits ? difference[32:0] : shifted[32:0];
            if (first_q) begin
                quotient_q <= {23{fits}};
            end else begin
                quotient_q <= {quotient_q[21:0], fits};
                low_q      <= {low_q[21:0], 1'b0};
            end
        end
    end

    assign busy     = busy_q;
    assign quotient = quotient_q;

endmodule
