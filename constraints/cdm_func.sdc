# ------------------------------------------------------------------------------
# cdm_func.sdc         Functional mode of cdm
# ------------------------------------------------------------------------------

set clk_period     13.333
set ring_period    40.0
set crossing_bound 13.333

# scan_en and test_mode are left free here, so the flow times and repairs the shift paths too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Sign-off holds the test controls low, as they are in operation, so that the scan muxes and the
    # reset bypass form no paths of this mode.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

source constraints/cdm_common.tcl
