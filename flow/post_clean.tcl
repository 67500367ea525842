# ------------------------------------------------------------------------------
# post_clean.tcl       Detailed route of the post-route database in a session of its own, then antennas
# ------------------------------------------------------------------------------

# A detailed route of a routed database in a new session stops with DRT-1231 on a pin whose net is
# routed (u_ring.status_copy_q[33] RESET_B, runs 033 to 036). The post-route stage then takes that net's
# wire off and routes again in the same session, but the router keeps the first attempt's state: in run
# 036 it reported 3,050 violations, unchanged from the 6th to the 40th iteration, on wires that the
# database it wrote does not hold, and a route of that database in a new session started from 3. This
# stage therefore routes the post-route database once more, in a new session, and only then runs the
# antenna rounds, as the route stage does (antenna.tcl).

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads

proc log_time {step} {
    set now [clock seconds]
    puts [format "time %-12s %6.1f min" $step [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}
set stage_start [clock seconds]
set step_start  $stage_start

read_physical
read_timing $flow_corners
read_db $build/5_3_post.odb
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

proc router_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

set block [ord::get_db_block]
set route_iters [expr {[info exists ::env(FLOW_DROUTE_ITERS)] ? $::env(FLOW_DROUTE_ITERS) : 40}]
set route_args [list \
    -droute_end_iter $route_iters \
    -output_drc      $reports/post_clean_drc.rpt \
    -verbose         1]

# A DRT-1231 here ends the stage: a restart in this session would carry the stale state again.
tee -file $reports/post_clean_droute.log [list detailed_route {*}$route_args]
set route_violations [router_violations $reports/post_clean_drc.rpt]
log_time droute

source [file join [file dirname [info script]] antenna.tcl]
set antenna_count [check_antennas -report_file $reports/post_clean_antenna.rpt]
file copy -force $reports/post_clean_antenna.rpt $reports/post_clean_antenna_0.rpt
set antenna_rounds [expr {[info exists ::env(FLOW_ANTENNA_ROUNDS)] ? $::env(FLOW_ANTENNA_ROUNDS) : 2}]
set antenna_max [expr {[info exists ::env(FLOW_ANTENNA_DIODES)] ? $::env(FLOW_ANTENNA_DIODES) : 16}]
set antenna_round 0
if {$route_violations > 0} {
    puts "post_clean: $route_violations router violations, so no antenna round follows"
}
while {$antenna_count > 0 && $antenna_round < $antenna_rounds && $route_violations == 0} {
    incr antenna_round
    set diode_nets [insert_antenna_diodes $reports/post_clean_antenna.rpt adiode_c$antenna_round 0.1 $antenna_max]
    check_placement -verbose
    foreach net_name [dict keys $diode_nets] {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    tee -file $reports/post_clean_droute.log [list detailed_route {*}$route_args]
    set route_violations [router_violations $reports/post_clean_drc.rpt]
    set antenna_count [check_antennas -report_file $reports/post_clean_antenna.rpt]
    file copy -force $reports/post_clean_antenna.rpt $reports/post_clean_antenna_$antenna_round.rpt
    log_time antenna$antenna_round
}

connect_supplies
log_stage post_clean
write_db $build/5_4_clean.odb

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the write.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
write_spef $build/5_4_clean_max.spef
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.min.calibre
write_spef $build/5_4_clean_min.spef
read_spef -corner $slow_corner $build/5_4_clean_max.spef
read_spef -corner $fast_corner $build/5_4_clean_min.spef
log_time extract

report_stage post_clean

set lines [list \
    [format "%-28s %14d" "router violations" $route_violations] \
    [format "%-28s %14d" "antenna nets" $antenna_count] \
    [format "%-28s %14d" "antenna rounds" $antenna_round] \
    [format "%-28s %14.1f" "run time min" [expr {([clock seconds] - $stage_start) / 60.0}]]]
set channel [open $reports/post_clean_summary.txt w]
foreach line $lines {
    puts $channel $line
    puts "post_clean: $line"
}
close $channel

check_stage
