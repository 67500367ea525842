# ------------------------------------------------------------------------------
# route.tcl            Detailed route, antenna check and routed timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads

proc log_time {step} {
    set now [clock seconds]
    puts [format "time %-12s %6.1f min" $step [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}
set step_start [clock seconds]

read_physical
read_timing $flow_corners
read_db $build/5_1_grt.odb
set_wire_estimates
set ::clock_tree_built 1
read_constraints $func_sdc
apply_dont_use

# The fanout count in report_stage crashes the timer unless a fanout check has run in the session.
report_check_types -max_fanout -violators > /dev/null

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_cell_padding
file mkdir $reports
log_time read

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The router takes its layers from set_routing_layers above. FLOW_DROUTE_ITERS bounds the iterations of
# a pass whose route is known not to converge (runs 012 and 015), so that it ends in bounded time.
set route_iters [expr {[info exists ::env(FLOW_DROUTE_ITERS)] ? $::env(FLOW_DROUTE_ITERS) : 40}]
set route_args [list \
    -droute_end_iter $route_iters \
    -output_drc      $reports/route_drc.rpt \
    -verbose         1]

detailed_route {*}$route_args
log_time droute

# The global-route stage adds only jumpers, so the diodes go in here, on the pins that check_antennas
# finds over the rule on the routed wires (antenna.tcl). The resizer's repair_antennas put 11,065
# diodes on 1,139 nets in run 022 and moved their neighbours, so that the route started again from
# 106,779 violations. Here each reported pin gets the diodes that the rule asks for (at most
# FLOW_ANTENNA_DIODES), placed with every other cell locked. Only the nets that got diodes lose their
# wires, and they are routed again inside their own guides, which the global-route stage wrote and
# the database keeps, so that they take their former course and no global route runs. A round follows
# only a route without violations and stops at the first round that leaves one; FLOW_ANTENNA_ROUNDS
# bounds them, and the run record says so when a pass sets it.
source [file join [file dirname [info script]] antenna.tcl]
proc count_route_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
set route_violations [count_route_violations $reports/route_drc.rpt]
set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
file copy -force $reports/route_antenna.rpt $reports/route_antenna_0.rpt
set antenna_rounds [expr {[info exists ::env(FLOW_ANTENNA_ROUNDS)] ? $::env(FLOW_ANTENNA_ROUNDS) : 2}]
set antenna_max [expr {[info exists ::env(FLOW_ANTENNA_DIODES)] ? $::env(FLOW_ANTENNA_DIODES) : 16}]
set antenna_round 0
if {$route_violations > 0} {
    puts "route: $route_violations router violations, so no antenna round follows"
}
while {$antenna_count > 0 && $antenna_round < $antenna_rounds && $route_violations == 0} {
    incr antenna_round
    set diode_nets [insert_antenna_diodes $reports/route_antenna.rpt adiode_r$antenna_round 0.1 $antenna_max]
    check_placement -verbose
    set unwired 0
    foreach net_name [dict keys $diode_nets] {
        set net [[ord::get_db_block] findNet $net_name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "route: antenna round $antenna_round, wires taken off $unwired nets"
    detailed_route {*}$route_args
    set route_violations [count_route_violations $reports/route_drc.rpt]
    set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
    file copy -force $reports/route_antenna.rpt $reports/route_antenna_$antenna_round.rpt
    log_time antenna$antenna_round
}
puts "route: $antenna_round antenna rounds of $antenna_rounds, $antenna_count nets over the antenna rule"

connect_supplies
log_stage route
write_db  $build/5_route.odb
write_def $build/5_route.def

# ------------------------------------------------------------------------------
# Router results
# ------------------------------------------------------------------------------

set drc_count [count_route_violations $reports/route_drc.rpt]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build/5_route_max.spef
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.min.calibre
write_spef $build/5_route_min.spef
read_spef -corner $slow_corner $build/5_route_max.spef
read_spef -corner $fast_corner $build/5_route_min.spef
log_time extract

report_stage route

# ------------------------------------------------------------------------------
# Strip read capacitance
# ------------------------------------------------------------------------------

# Each dout1 pin must drive at most its Liberty max_capacitance of 27.56 fF, counted at the slow
# corner with the max extraction.
set dout1_limit 27.56
set scene [sta::find_scene $slow_corner]
set worst 0.0
set over 0
set lines [list [format "%-48s %-40s %8s %8s %8s" pin net wire_fF total_fF slack_fF]]
set dout1_pins {}
foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        if {[string match */dout1* [get_full_name $pin]]} {
            lappend dout1_pins [list [get_full_name $pin] $pin]
        }
    }
}
foreach entry [lsort -dictionary -index 0 $dout1_pins] {
    lassign $entry pin_name pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set wire  [expr {[$net wire_capacitance $scene max] * 1e15}]
    set total [expr {[$net capacitance $scene max] * 1e15}]
    set slack [expr {$dout1_limit - $total}]
    lappend lines [format "%-48s %-40s %8.2f %8.2f %8.2f" $pin_name [get_full_name $net] $wire $total $slack]
    set worst [expr {max($worst, $total)}]
    if {$slack < 0} {
        incr over
    }
}
set channel [open $reports/route_dout1_cap.txt w]
if {[llength $lines] == 1} {
    puts $channel "FAIL no dout1 net found"
}
puts $channel [format "dout1 nets %d, worst %.2f fF, limit %.2f fF, over the limit %d, at %s" \
    [expr {[llength $lines] - 1}] $worst $dout1_limit $over $slow_corner]
puts $channel ""
puts $channel [join $lines \n]
close $channel

puts [format "route: router drc violations %d, antenna violations %d, dout1 worst %.2f fF (%d over)" \
    $drc_count $antenna_count $worst $over]

check_stage
