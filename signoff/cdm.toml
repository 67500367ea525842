# ------------------------------------------------------------------------------
# cdm.toml               Sign-off configuration of the cdm block
# ------------------------------------------------------------------------------

include  = "signoff/cdm.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cdm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cdm_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's functional ones
# ------------------------------------------------------------------------------

# Chain 7 and the ring ports are on ring_clk, whose 40 ns period is the same in both modes.
[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]", "ring_*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name      = ["scan_in[7]", "scan_out[7]"]
modes     = ["func"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The tester takes 40% of the clk period on each side: 5.333 ns in func, 16 ns in shift.
[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 5.333]
output_ns = [0.0, 5.333]

[[timing.port]]
name      = ["scan_*", "test_mode"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# The stream ports keep their functional budgets in shift, where their paths are not used.
[[timing.port]]
name      = ["pix_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.3]
output_ns = [0.0, 5.3]

[[timing.port]]
name      = ["cmd_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.7]
output_ns = [0.0, 6.7]

[[timing.port]]
name      = ["match_*"]
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Every port is driven by a buf_4 and loaded by 10 fF.
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the physical flow after placement"
