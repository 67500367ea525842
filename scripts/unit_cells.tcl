# ------------------------------------------------------------------------------
# unit_cells.tcl       Cells by unit from the hierarchical synthesis
# ------------------------------------------------------------------------------

# Usage: tclsh scripts/unit_cells.tcl build/flow/reports/synth_units.txt
# Writes a reStructuredText table. Slang names each module copy after its instance path, so
# cells are summed over every copy below each instance of the top.

set channel [open [lindex $argv 0]]
set text [read $channel]
close $channel

set cells  [dict create]
set area   [dict create]
set kinds  [dict create]
set module ""
foreach line [split $text \n] {
    if {[regexp {^=== (\S+) ===} $line -> module]} {
        set counted 0
        continue
    }
    if {$module eq "" || $counted} continue
    if {[regexp {^\s+(\d+)\s+(\S+) cells$} $line -> count cell_area]} {
        set counted 1
        if {[regexp {^(\w+)\$cdm\.([A-Za-z0-9_]+)(.*)$} $module -> kind unit below]} {
            if {$below eq ""} {
                dict set kinds $unit $kind
            }
        } else {
            set unit (top)
            dict set kinds $unit $module
        }
        dict incr cells $unit $count
        if {![dict exists $area $unit]} {
            dict set area $unit 0.0
        }
        dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
    }
}
if {![dict size $cells]} {
    error "unit_cells: no module statistics in [lindex $argv 0]"
}

set rule "=================  ====================  ========  ============"
puts ".. ------------------------------------------------------------------------------"
puts ".. synth_units.rst      Cells by unit, written by make synth-units"
puts ".. ------------------------------------------------------------------------------"
puts ""
puts $rule
puts [format "%-17s  %-20s  %8s  %12s" Instance Module Cells "Area (um2)"]
puts $rule
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $cells]] {
    puts [format "%-17s  %-20s  %8d  %12.1f" $unit [dict get $kinds $unit] [dict get $cells $unit] [dict get $area $unit]]
    incr total_cells [dict get $cells $unit]
    set total_area [expr {$total_area + [dict get $area $unit]}]
}
puts $rule
puts [format "%-17s  %-20s  %8d  %12.1f" Total "" $total_cells $total_area]
puts $rule
