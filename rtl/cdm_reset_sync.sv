// ------------------------------------------------------------------------------
// cdm_reset_sync.sv    Reset synchronizer with test bypass
// ------------------------------------------------------------------------------

module cdm_reset_sync (
    input  logic clk,
    input  logic test_mode,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic [1:0] stage_q;

    // assert at once, release on the second edge
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage_q <= 2'b00;
        end else begin
            stage_q <= {stage_q[0], 1'b1};
        end
    end

    // scan controls the internal reset from the pin
    assign rst_out_n = test_mode ? rst_in_n : stage_q[1];

endmodule
