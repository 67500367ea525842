# ------------------------------------------------------------------------------
# finish.tcl           Filler, supplies and the final database views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_physical

# The database of the second route of the post-route changes (post_clean.tcl) is taken when that route
# ended without a violation, and the route stage's otherwise; the choice is printed.
set source $build/5_route.odb
set summary $reports/post_clean_summary.txt
if {![file exists $summary] || ![file exists $build/5_4_clean.odb]} {
    error "final: the post-route database or its summary is missing"
}
set channel [open $summary]
set text [read $channel]
close $channel
if {![regexp -line {^router violations\s+(\d+)$} $text line post_violations]} {
    error "final: no router violation count in $summary"
}
if {$post_violations == 0} {
    set source $build/5_4_clean.odb
}
puts "final: the post-route changes left $post_violations router violations, so the final stage reads [file tail $source]"
read_db $source

# Nets that share a name with a cell are renamed (net_names.tcl).
source [file join [file dirname [info script]] net_names.tcl]
puts "final: [rename_clashing_nets] nets renamed where a cell has the same name"

# ------------------------------------------------------------------------------
# Filler and supplies
# ------------------------------------------------------------------------------

# Filler follows the route because it carries only the rails, which the router already avoids.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
log_stage final

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_db  $build/6_final.odb
write_def $build/6_final.def

# The simulation netlist leaves out every cell without a function.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_final.v
