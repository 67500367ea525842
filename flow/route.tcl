# ------------------------------------------------------------------------------
# route.tcl            Global and detailed routing on met1 to met4
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads

read_physical
read_timing $flow_corners
read_db $build/4_cts.odb
set_wire_estimates
set ::clock_tree_built 1
read_constraints $func_sdc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Lower layers give up more of their tracks to the pins and rails of the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
repair_antennas -iterations 5 -ratio_margin 30
write_db $build/5_1_groute.odb
report_stage groute

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antenna.rpt
write_db $build/5_route.odb
