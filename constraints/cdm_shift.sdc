# ------------------------------------------------------------------------------
# cdm_shift.sdc        Scan shift mode of cdm
# ------------------------------------------------------------------------------

set clk_period     40.0
set ring_period    40.0
set crossing_bound 13.333

# Shift holds scan_en high, which selects every flop's scan input and opens the clock gates.
set_case_analysis 1 [get_ports scan_en]

# test_mode is high throughout a test, so the internal resets follow rst_n and ring_rst_n.
set_case_analysis 1 [get_ports test_mode]

source constraints/cdm_common.tcl
