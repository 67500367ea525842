# ------------------------------------------------------------------------------
# cts.tcl              Clock trees, then timing repair with propagated clocks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads

read_physical
read_timing $flow_corners
read_db $build/3_place.odb
set_wire_estimates
read_constraints $func_sdc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

# The clock gates stand fixed at the hub, so each gated tree starts there.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets
detailed_placement
log_stage cts

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
connect_supplies
log_stage repaired

estimate_parasitics -placement
write_db $build/4_cts.odb
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_stage cts
check_stage
