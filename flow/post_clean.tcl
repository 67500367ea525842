# ------------------------------------------------------------------------------
# post_clean.tcl       The post-route database checked and routed again in a session of its own
# ------------------------------------------------------------------------------

# A detailed route of a routed database in a new session can stop with DRT-1231 on a pin whose net is
# routed. The post-route stage then takes that net's wire off, and a route again in the same session
# would keep the first attempt's state, with violations on wires that the database does not hold. In
# a new session the router's checker finds the cell-internal li1 markers that the route stage's
# database has too, and can find met4 minimum-area markers on redrawn clock legs, which a route that
# keeps the wire cannot mend. This stage therefore checks the database, takes the wires off
# the nets with markers above li1, routes them again, and then runs antenna rounds as the route stage
# does (antenna.tcl). A round whose route stops or ends with violations is not kept.

source [file join [file dirname [info script]] setup.tcl]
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
set start_db [expr {[info exists ::env(CLEAN_START)] ? $::env(CLEAN_START) : "$build/5_3_post.odb"}]
read_db $start_db
source [file join [file dirname [info script]] trunk_spacing.tcl]
widen_trunk_spacing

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

# The router's checker on the database as the post-route stage wrote it. Its li1 markers lie inside
# cells and stand on the route stage's database as well.
drt::check_drc -output_file $reports/post_clean_check.rpt
set channel [open $reports/post_clean_check.rpt]
set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} [read $channel]]
close $channel
set marked [dict create]
foreach {match sources layer} $markers {
    if {$layer eq "li1"} continue
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source all name]} {
            dict set marked $name 1
        }
    }
}
set unwired 0
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
        puts "post_clean: wire of $name taken off"
    }
}
puts "post_clean: [expr {[llength $markers] / 3}] checker markers, $unwired nets with markers above li1 unwired"
log_time check

# DRT-1231 can stop this route too, on a net that the post-route stage routed again after the same
# stop. A route again in this session would keep the failed
# attempt's state, so the pin's net loses its wire, the database is written as 5_4_restart.odb, and
# make runs the stage once more from it (CLEAN_START) in a new session.
proc restart_on_access_error {log message} {
    global block build
    set channel [open $log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || [info exists ::env(CLEAN_START)]} {
        return
    }
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            puts "post_clean: DRT-1231 on $pin_name, wire of [[$iterm getNet] getName] taken off"
        }
    }
    connect_supplies
    write_db $build/5_4_restart.odb
    error "post_clean: DRT-1231, to be routed again from 5_4_restart.odb in a new session"
}
if {[catch {tee -file $reports/post_clean_droute.log [list detailed_route {*}$route_args]} message]} {
    restart_on_access_error $reports/post_clean_droute.log $message
    error "post_clean: detailed route stopped: $message"
}
set route_violations [router_violations $reports/post_clean_drc.rpt]
connect_supplies
write_db $build/5_4_clean.odb
log_time droute

source [file join [file dirname [info script]] antenna.tcl]
set antenna_count [check_antennas -report_file $reports/post_clean_antenna.rpt]
file copy -force $reports/post_clean_antenna.rpt $reports/post_clean_antenna_0.rpt
set antenna_rounds [expr {[info exists ::env(FLOW_ANTENNA_ROUNDS)] ? $::env(FLOW_ANTENNA_ROUNDS) : 1}]
set antenna_max [expr {[info exists ::env(FLOW_ANTENNA_DIODES)] ? $::env(FLOW_ANTENNA_DIODES) : 16}]
set antenna_round 0
set antenna_kept 0
# A round whose route stops or leaves violations is not written, but its diodes and route stay in the
# session (a route that stops with DRT-0206 writes its own state into it), so no later step of this
# session may route or write.
set antenna_abandoned 0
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
    if {[catch {tee -file $reports/post_clean_droute_a$antenna_round.log \
                    [list detailed_route {*}$route_args -output_drc $reports/post_clean_drc_a$antenna_round.rpt]} message]} {
        # DRT-1231 in a round is met as in the first route: the pin's net loses its wire and the
        # round's database, diodes included, is routed in a new session. That session's own rounds
        # stop at a second DRT-1231, and the database before that round stands.
        restart_on_access_error $reports/post_clean_droute_a$antenna_round.log $message
        puts "post_clean: antenna round $antenna_round stopped ($message); the database before it stands"
        set antenna_abandoned 1
        break
    }
    set round_violations [router_violations $reports/post_clean_drc_a$antenna_round.rpt]
    if {$round_violations > 0} {
        puts "post_clean: antenna round $antenna_round left $round_violations router violations; the database before it stands"
        set antenna_abandoned 1
        break
    }
    set antenna_count [check_antennas -report_file $reports/post_clean_antenna.rpt]
    file copy -force $reports/post_clean_antenna.rpt $reports/post_clean_antenna_$antenna_round.rpt
    connect_supplies
    write_db $build/5_4_clean.odb
    set antenna_kept $antenna_round
    log_time antenna$antenna_round
}
if {$antenna_kept < $antenna_round} {
    set antenna_count [regexp -all -line {^\s*Net:} [read [set channel [open $reports/post_clean_antenna_$antenna_kept.rpt]]]]
    close $channel
}

# ------------------------------------------------------------------------------
# Antenna buffers
# ------------------------------------------------------------------------------
# The pins that the diode rounds leave over the rule get a buffer beside them (antenna_buffers.tcl), where the
# post-route stage's extraction gives their path at least antenna_buffer_slack of setup at ss. An
# incremental global route gives the buffers' new nets guides; the nets whose load moved to a buffer
# keep their own, which still hold every pin. A step is kept only when its route ends clean, and a
# second follows for pins that the first one's route left over the rule.
set antenna_buffer_slack 0.6
set antenna_buffered 0
set buffer_pass 0
set buffer_report $reports/post_clean_antenna_$antenna_kept.rpt
if {$antenna_abandoned} {
    puts "post_clean: antenna round $antenna_round was not kept, so no antenna buffer step follows in this session"
}
while {$antenna_count > 0 && $route_violations == 0 && $buffer_pass < 2 && !$antenna_abandoned} {
    incr buffer_pass
    if {$buffer_pass == 1} {
        source [file join [file dirname [info script]] antenna_buffers.tcl]
        set ::clock_tree_built 1
        set_wire_estimates
        read_constraints $func_sdc
        read_spef -corner $slow_corner $build/5_3_post_max.spef
        read_spef -corner $fast_corner $build/5_3_post_min.spef
    }
    lassign [antenna_buffer_step $buffer_report $antenna_buffer_slack \
        $reports/post_clean_antenna_buffers_$buffer_pass.txt $route_args $reports/post_clean_droute_b$buffer_pass.log \
        $reports/post_clean_drc_b$buffer_pass.rpt restart_on_access_error] status buffered
    if {$status ne "clean"} {
        puts "post_clean: the antenna buffers' route ended $status; the database before it stands"
        break
    }
    if {!$buffered} break
    set antenna_count [check_antennas -report_file $reports/post_clean_antenna.rpt]
    set buffer_report $reports/post_clean_antenna_b$buffer_pass.rpt
    file copy -force $reports/post_clean_antenna.rpt $buffer_report
    connect_supplies
    write_db $build/5_4_clean.odb
    incr antenna_buffered $buffered
    log_time buffers$buffer_pass
}

set lines [list \
    [format "%-28s %14d" "router violations" $route_violations] \
    [format "%-28s %14d" "nets rerouted" $unwired] \
    [format "%-28s %14d" "antenna nets" $antenna_count] \
    [format "%-28s %14d" "antenna rounds kept" $antenna_kept] \
    [format "%-28s %14d" "antenna buffer fixes kept" $antenna_buffered] \
    [format "%-28s %14.1f" "run time min" [expr {([clock seconds] - $stage_start) / 60.0}]]]
set channel [open $reports/post_clean_summary.txt w]
foreach line $lines {
    puts $channel $line
    puts "post_clean: $line"
}
close $channel
