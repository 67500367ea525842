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
# SRAM input buffers
# ------------------------------------------------------------------------------

# Each SRAM input whose net reaches farther than sram_buffer_reach from the pin gets a buffer of its
# own just outside the macro's halo, so that the long wire ends at a standard-cell gate and the pin
# takes only a short stub. In run 041 the write data and address nets ran from one buf_16 to the same
# pin of two or three banks 740 um apart (din0[20] of banks 5 to 7 on one net), with 16 to 32 antenna
# diodes on each pin for its 0.06 um2 gate: 31 of the 33 slew misses at sign-off were such pins
# (1.929 ns at ss against 1.5 ns), and 4 of the 21 nets left over the antenna rule. Their setup slack
# was 3.7 ns or more and their hold slack 0.16 ns or more on the extracted route, so the buffer's delay
# costs no path.
set sram_buffer_reach 60.0
set sram_buffer_cell  sky130_fd_sc_hd__buf_2
proc sram_input_buffers {} {
    global sram_buffer_reach sram_buffer_cell macro_halo
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    set pins 0
    foreach inst [$block getInsts] {
        if {![string match sky130_sram_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $units - $macro_halo - 1.0}]
        set y0 [expr {double([$box yMin]) / $units - $macro_halo - 1.0}]
        set x1 [expr {double([$box xMax]) / $units + $macro_halo + 1.0}]
        set y1 [expr {double([$box yMax]) / $units + $macro_halo + 1.0}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [string match clk* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            incr pins
            set pin_box [$iterm getBBox]
            set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
            set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
            set reach 0.0
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set other_box [[$other getInst] getBBox]
                set ox [expr {([$other_box xMin] + [$other_box xMax]) / 2.0 / $units}]
                set oy [expr {([$other_box yMin] + [$other_box yMax]) / 2.0 / $units}]
                set reach [expr {max($reach, abs($ox - $px) + abs($oy - $py))}]
            }
            foreach bterm [$net getBTerms] {
                set reach [expr {max($reach, 1e6)}]
            }
            if {$reach <= $sram_buffer_reach} continue
            # The nearest point outside the halo, beside the pin
            set moves [list [list [expr {$px - $x0}] $x0 $py] [list [expr {$x1 - $px}] $x1 $py] \
                            [list [expr {$py - $y0}] $px $y0] [list [expr {$y1 - $py}] $px $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance bx by
            set pin_name [$inst getName]/[[$iterm getMTerm] getName]
            insert_buffer -buffer_cell $sram_buffer_cell -load_pins [get_pins $pin_name] \
                -location [list $bx $by] -buffer_name sram_in -net_name sram_in
            incr count
        }
    }
    puts "place: $count of $pins SRAM inputs buffered (nets reaching more than $sram_buffer_reach um)"
}
sram_input_buffers
log_stage sram_buffers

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
