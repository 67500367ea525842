# ------------------------------------------------------------------------------
# place.tcl            Scan, timing-driven placement and repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set_thread_count $threads

read_physical
read_timing $flow_corners
read_db $build/2_floorplan.odb
set_wire_estimates
read_constraints $func_sdc
apply_dont_use

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Every cell keeps a free site on each side in detailed placement (set_cell_padding in setup.tcl).
set_cell_padding

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------

scan_replace
connect_supplies
log_stage scan

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The standard cells fill a small part of the free core. At a density of 0.50 the central channel's
# logic needed more horizontal tracks than met1 to met3 give there, and the global router's detours
# cost 7.8 ns of setup (run 009); at 0.35 the same netlist reached -1.165 ns after the global-route
# stage's repair, for 0.4 ns more clock insertion (run 010). The pins already stand in their regions,
# so one pass places the cells and the pins are then ordered within their regions. The pass is
# routability-driven: it inflates the cells of its congested bins, which at this size are the
# scheduler's and those around the catalog and window-list macros, where the detailed router had left
# 17,028 violations after six iterations (run 017). Run 020, the same flow with this pass, left 2,080,
# for 0.24 ns of setup after the clock tree; earlier, before any detailed route, it had been left out
# for 0.17 ns of setup and more wire (run 007). The timing-driven pass buffers
# every net again at each of its two steps and took about an hour at this size, against ten minutes
# without it, and ended 0.14 ns worse after repair, so it runs only with PLACE_TIMING_DRIVEN=1.
set place_density 0.35
set timing_driven [expr {[info exists ::env(PLACE_TIMING_DRIVEN)] ? $::env(PLACE_TIMING_DRIVEN) : 0}]

if {$timing_driven} {
    global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
} else {
    global_placement -routability_driven -density $place_density
}
source [file join [file dirname [info script]] pins.tcl]
log_stage global
write_db $build/3_1_global.odb

# Synthesis leaves one tie cell for all constants; each load gets its own beside it.
repair_tie_fanout -separation 2 [lindex $tie_cell 0]/[lindex $tie_cell 1]
repair_tie_fanout -separation 2 [lindex $tie_cell 0]/[lindex $tie_cell 2]

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------

scan_stitch
log_stage stitched

# ------------------------------------------------------------------------------
# Repair at the slow and fast corners
# ------------------------------------------------------------------------------

# Gain-based buffering builds a tree for the scan enable, which reaches every flop.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -buffer_gain 4.0
log_stage repaired
write_db $build/3_2_repaired.odb

repair_timing -setup -setup_margin 0.0 -repair_tns 100
log_stage timing

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies
log_stage detailed

estimate_parasitics -placement
write_db $build/3_place.odb

# ------------------------------------------------------------------------------
# Reports and stage checks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] report.tcl]
report_stage place
check_stage
