# ------------------------------------------------------------------------------
# cdm_func.sdc         Functional mode of cdm
# ------------------------------------------------------------------------------

set clk_period     13.333
set ring_period    40.0
set crossing_bound 13.333

# scan_en and test_mode are left free here, so the flow times and repairs the shift paths too.

source constraints/cdm_common.tcl
