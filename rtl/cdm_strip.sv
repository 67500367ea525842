// ------------------------------------------------------------------------------
// cdm_strip.sv         Strip buffer of eight row-interleaved macros
// ------------------------------------------------------------------------------

module cdm_strip (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         strip_wr_en,
    input  logic [4:0]   strip_wr_row,
    input  logic [6:0]   strip_wr_word,
    input  logic [31:0]  strip_wr_data,

    input  logic         strip_rd_valid,
    // bits 8:5 select nothing, because the strip holds the rows modulo 32
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [8:0]   strip_rd_row,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [6:0]   strip_rd_word,
    output logic [255:0] strip_rd_data,
    output logic         strip_rd_data_valid
);

    // ------------------------------------------------------------------------------
    // Read pipeline valid
    // ------------------------------------------------------------------------------

    // Read latency is three cycles. A read with strip_rd_valid in cycle t has its
    // per-macro address registered at the end of t, is taken by the macros at the
    // end of t+1 and is captured at the end of t+2, so strip_rd_data and
    // strip_rd_data_valid hold it in cycle t+3.

    logic read_valid_q;
    logic read_taken_q;
    logic data_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_taken_q <= 1'b0;
            data_valid_q <= 1'b0;
        end else begin
            read_valid_q <= strip_rd_valid;
            read_taken_q <= read_valid_q;
            data_valid_q <= read_taken_q;
        end
    end

    assign strip_rd_data_valid = data_valid_q;

    // ------------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------------

    for (genvar m = 0; m < 8; m++) begin : g_bank

        logic        write_en;
        logic [8:0]  write_addr;
        logic [1:0]  read_slot;
        logic [8:0]  read_addr_q;
        logic [31:0] read_data;
        logic [31:0] capture_q;

        // write port: row r goes to macro r mod 8
        assign write_en   = strip_wr_en && (strip_wr_row[2:0] == 3'(m));
        assign write_addr = {strip_wr_row[4:3], strip_wr_word};

        // slot of row s + ((m - s) mod 8), which is (s + 7 - m) div 8 mod 4
        assign read_slot = 2'((strip_rd_row[4:0] + 5'(7 - m)) >> 3);

        always_ff @(posedge clk) begin
            read_addr_q <= {read_slot, strip_rd_word};
        end

        cdm_sram_512x32 u_ram (
            .clk      (clk),
            .p0_en    (write_en),
            .p0_we    (1'b1),
            .p0_addr  (write_addr),
            .p0_wdata (strip_wr_data),
            /* verilator lint_off PINCONNECTEMPTY */
            // port 0 only writes
            .p0_rdata (),
            /* verilator lint_on PINCONNECTEMPTY */
            .p1_en    (read_valid_q),
            .p1_addr  (read_addr_q),
            .p1_rdata (read_data)
        );

        // Capture every cycle with no enable to keep the half-period path from
        // the macro's falling-edge data short. The value is used only with
        // strip_rd_data_valid.
        always_ff @(posedge clk) begin
            capture_q <= read_data;
        end

        assign strip_rd_data[32*m +: 32] = capture_q;

        // a row is never written and read in one macro cycle
        // disable iff is asynchronous, so the reset is not used as a data input
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n)
            !(write_en && read_valid_q && (write_addr == read_addr_q)));
        /* verilator lint_on SYNCASYNCNET */

    end

endmodule
