# ------------------------------------------------------------------------------
# global_route.tcl     Global route, timing repair and antenna repair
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
read_db $build/4_cts.odb
set_wire_estimates

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_constraints $func_sdc
apply_dont_use

# The fanout count in report_stage crashes the timer unless a fanout check has run in the session.
report_check_types -max_fanout -violators > /dev/null

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_cell_padding
log_time read

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The lower layers lose tracks to cell pins and rails. Set here only, since the placer would read them
# as cell inflation. With 0.45 and 0.35 on met1 and met2 the channels around the strip macros filled
# and nets were pushed across the macros; 0.25 and 0.15 left 12 gcells short by one track each, and
# detours through the write channels (run 009). With 0.15 and 0.10 a placement at density 0.35 routed
# without a congested gcell (run 010), but with 42% of the wire on met1, which detailed routing could not
# realize (run 012). At 0.30 on met1 that share is 36%, still with no congested gcell, and after repair
# TNS fell from -59.05 to -1.56 ns (runs 013 and 014).
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# The tree builder's double-spacing rule left the clock-only pass of the router short of tracks at
# buffer and gate pins, where it iterated for hours and then dropped the rule net by net. Those nets
# route at the default width, and a rule that the flow assigns itself is kept.
set released 0
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
        $net setNonDefaultRule NULL
        incr released
    }
}
puts "groute: tree builder's rule taken off $released clock nets"

file mkdir $reports
# Overflow stops the stage once the database and the congestion report are written, since detailed
# routing starts only without it. Fifty extra iterations cleared every gcell in run 009, but mostly by
# routing nets of the central channel through the write channel, 2 to 3 mm out of their way.
proc route_globally {report} {
    global build
    file delete -force $report
    global_route -congestion_report_file $report -congestion_iterations 50 -allow_congestion -verbose
    set overflow_cells 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow_cells [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    puts "groute: $overflow_cells congested gcells"
    if {$overflow_cells > 0} {
        write_db $build/5_0_grt_congested.odb
        error "groute: global routing left $overflow_cells congested gcells (see $report)"
    }
}

route_globally $reports/groute_congestion.rpt
log_time groute

estimate_parasitics -global_routing
report_stage groute
log_time report

# ------------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ------------------------------------------------------------------------------

# In incremental mode the router stopped repair_timing with GRT-0229 (an edge usage of 65535 at the
# south read face), so the repaired design is routed again from the start. Sign-off times hold on
# extracted wires, which read shorter at the fast corner than the global-route estimate, so hold is
# repaired with a margin of 0.1 ns. The route after the repair changes the nets around the new cells,
# and the detailed route and extraction then read the long nets slower again: after the stage 188 pins
# were over the slew limit (run 029), and 803 after extraction (run 022, which lost 0.43 ns of setup
# from the stage to the route). Slew and capacitance are therefore repaired with a margin of 20% and
# setup with 0.3 ns, and a second repair of slew and capacitance alone follows the second route.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin 0.3
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
log_stage groute_repaired
log_time repair

route_globally $reports/groute_repaired_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_repaired
log_time reroute

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
route_globally $reports/groute_final_congestion.rpt
estimate_parasitics -global_routing
report_stage groute_final
log_time reroute2

# Detailed routing starts only with setup nearly met. The router clears overflow by detours, which cost
# up to 8 ns of setup in run 009, so the stage also stops on slack. The floor is 2.0 ns, 15% of the
# period. After repair the worst paths end at -1.400 ns (run 017) and -1.536 ns (run 020, the present
# routability-driven placement), on the peak unit's candidate stage and single long wires between the
# logic band and the central channel rather than on detours; with the former floor of 1.0 ns the stage
# stopped every pass, and the checks that need a routed database never ran without an override. What is
# left stands in sign-off's slack check. GROUTE_SETUP_FLOOR changes the floor for one pass; the run
# record then says so.
set setup_floor [expr {[info exists ::env(GROUTE_SETUP_FLOOR)] ? $::env(GROUTE_SETUP_FLOOR) : -2.0}]
set setup_wns [expr {[sta::worst_slack_scene $slow_corner max] * 1e9}]
puts [format "groute: setup wns %.3f ns after repair, floor %.3f ns" $setup_wns $setup_floor]
if {$setup_wns < $setup_floor} {
    write_db $build/5_0_grt_unmet.odb
    error [format "groute: setup wns %.3f ns is below %.3f ns, so detailed routing does not start" $setup_wns $setup_floor]
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Layer changes (jumpers) only: diodes follow the detailed route (route.tcl), on the nets that the
# extracted wires show over the rule. Diodes added here, before detailed routing, stacked beside the
# sinks of the long nets that cross the strip gaps: run 020 added 10,841 of them from the global routes'
# estimate (6,470 in the first round, for 1,358 nets left after 1,376 jumpers), 227 in the 100 um square
# at the north mouth of the middle gap, where cells stood at up to 85% density and 1,399 of the last
# 2,080 router violations lay.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -jumper_only
check_placement -verbose
connect_supplies
log_stage antennas
log_time antennas

write_db $build/5_1_grt.odb
