// ------------------------------------------------------------------------------
// cdm_sync.sv          Two-stage level synchronizer
// ------------------------------------------------------------------------------

module cdm_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic [1:0] stage_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_q <= {2{RESET_VALUE}};
        end else begin
            stage_q <= {stage_q[0], d};
        end
    end

    assign q = stage_q[1];

endmodule
