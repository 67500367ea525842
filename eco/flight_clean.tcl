# ------------------------------------------------------------------------------
# flight_clean.tcl     The flight ECO's route checked and finished in a session of its own
# ------------------------------------------------------------------------------

# The ECO (eco/flight.tcl) ends with a bounded route of the nets that it touched, which the post-route
# stage (flow/post_route.tcl, run by eco/flight.mk) repairs and routes again. This session reads that
# database, takes the wires off every net on which the router's checker puts a marker above li1
# (the li1 markers lie inside cells and stand on the base database too), and routes those nets again
# from their guides, as the base flow's clean-up stage does (flow/post_clean.tcl). Antenna rounds follow
# a clean route, and a round is kept only when its own route ends clean; buffers beside the pins that
# they leave follow (flow/antenna_buffers.tcl). The stage writes
# 5_flight_clean.odb; the transition rounds (eco/flight_transition.tcl) follow, then filler, the
# flight database and its timing in eco/flight_final.tcl.

source [file join [file dirname [info script]] .. flow setup.tcl]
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
# ECO_CLEAN_INPUT names the post-route stage's database (5_flight_post.odb, or 5_flight_post2.odb in the
# second round, eco/flight.mk), whose extraction the antenna buffers read; ECO_CLEAN_START names a
# restart database of this stage.
set post_db  [expr {[info exists ::env(ECO_CLEAN_INPUT)] ? $::env(ECO_CLEAN_INPUT) : "$build/5_flight_post.odb"}]
set start_db [expr {[info exists ::env(ECO_CLEAN_START)] ? $::env(ECO_CLEAN_START) : $post_db}]
read_db $start_db
source [file join [file dirname [info script]] .. flow trunk_spacing.tcl]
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
set route_iters [expr {[info exists ::env(ECO_CLEAN_ITERS)] ? $::env(ECO_CLEAN_ITERS) : 40}]
set route_args [list \
    -droute_end_iter $route_iters \
    -output_drc      $reports/flight_clean_drc.rpt \
    -verbose         1]

# ------------------------------------------------------------------------------
# Check, and route the marked nets again
# ------------------------------------------------------------------------------

proc marked_nets {report} {
    set channel [open $report]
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
    return [list [expr {[llength $markers] / 3}] [dict keys $marked]]
}

# A route of a routed database can stop with DRT-1231 on a pin whose net is routed. A route again in
# the same session keeps the failed attempt's state (post_clean.tcl),
# so the pin's net loses its wire, the database is written as 5_flight_restart.odb, and make runs this
# stage once more from it (ECO_CLEAN_START) in a new session, whose first pass routes every net left
# without a wire. A second stop in that session leaves the database before it.
proc restart_on_access_error {log message} {
    global block build
    set channel [open $log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || [info exists ::env(ECO_CLEAN_START)]} {
        return
    }
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            puts "flight_clean: DRT-1231 on $pin_name, wire of [[$iterm getNet] getName] taken off"
        }
    }
    connect_supplies
    write_db $build/5_flight_restart.odb
    error "flight_clean: DRT-1231, to be routed again from 5_flight_restart.odb in a new session"
}

proc unwire {names} {
    global block
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Each pass checks the database, unwires the marked nets and routes them; ECO_CLEAN_PASSES bounds the
# passes and ECO_CLEAN_ITERS each route's iterations, and the stage goes on with what the last pass left.
# The first pass also routes every net that the post-route stage left without a wire when its route
# stopped (DRT-1231 or DRT-0206), several hundred nets at a time, so its route has the bound of the base
# flow's clean-up stage (40); a tighter bound ends with violations still falling. A second pass routes
# the marked nets again inside the same guides, where the router takes the same steps again, so one
# pass is the default, and a flight database with router violations is written as such and fails
# sign-off's routing check.
set clean_passes [expr {[info exists ::env(ECO_CLEAN_PASSES)] ? $::env(ECO_CLEAN_PASSES) : 1}]
set figures {}
set route_violations -1
set pass 0
set unwired_total 0
while {$pass < $clean_passes && $route_violations != 0} {
    incr pass
    drt::check_drc -output_file $reports/flight_clean_check_$pass.rpt
    lassign [marked_nets $reports/flight_clean_check_$pass.rpt] marker_count names
    set unwired [unwire $names]
    incr unwired_total $unwired
    puts "flight_clean: pass $pass, $marker_count checker markers, $unwired nets with markers above li1 unwired"
    lappend figures [format "eco: clean-up pass %d, %d checker markers, %d nets routed again" $pass $marker_count $unwired]
    log_time check$pass
    # Nets without a wire (those that the post-route stage left when its route stopped, or a restart's) are
    # routed in the first pass too.
    set unrouted 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" &&
            [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr unrouted
        }
    }
    puts "flight_clean: pass $pass, $unrouted nets without a wire"
    if {$unwired == 0 && $unrouted == 0} {
        set route_violations 0
        break
    }
    if {[catch {tee -file $reports/flight_clean_droute_$pass.log [list detailed_route {*}$route_args]} message]} {
        restart_on_access_error $reports/flight_clean_droute_$pass.log $message
        error "flight_clean: detailed route stopped: $message"
    }
    set route_violations [router_violations $reports/flight_clean_drc.rpt]
    puts "flight_clean: pass $pass route left $route_violations violations"
    log_time droute$pass
}
connect_supplies
write_db $build/5_flight_clean.odb

# ------------------------------------------------------------------------------
# Antenna rounds
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow antenna.tcl]

# The clock tree is frozen, so clock pins take no diodes
set antenna_clock_diodes 0
set antenna_count [check_antennas -report_file $reports/flight_antenna.rpt]
file copy -force $reports/flight_antenna.rpt $reports/flight_antenna_0.rpt
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
set antenna_round 0
set antenna_kept 0
# A round whose route stops or leaves violations is not written, but its diodes and route stay in the
# session, so no later step of this session may route or write: a later route would keep the stopped
# round's violations through all its iterations.
set antenna_abandoned 0
if {$route_violations != 0} {
    puts "flight_clean: $route_violations router violations, so no antenna round follows"
}
while {$antenna_count > 0 && $antenna_round < $antenna_rounds && $route_violations == 0} {
    incr antenna_round
    set diode_nets [insert_antenna_diodes $reports/flight_antenna.rpt adiode_f$antenna_round 0.1 16]
    check_placement -verbose
    unwire [dict keys $diode_nets]
    if {[catch {tee -file $reports/flight_clean_droute_a$antenna_round.log \
                    [list detailed_route {*}$route_args -output_drc $reports/flight_clean_drc_a$antenna_round.rpt]} message]} {
        restart_on_access_error $reports/flight_clean_droute_a$antenna_round.log $message
        puts "flight_clean: antenna round $antenna_round stopped ($message); the database before it stands"
        set antenna_abandoned 1
        break
    }
    set round_violations [router_violations $reports/flight_clean_drc_a$antenna_round.rpt]
    if {$round_violations > 0} {
        puts "flight_clean: antenna round $antenna_round left $round_violations router violations; the database before it stands"
        set antenna_abandoned 1
        break
    }
    set antenna_count [check_antennas -report_file $reports/flight_antenna.rpt]
    file copy -force $reports/flight_antenna.rpt $reports/flight_antenna_$antenna_round.rpt
    connect_supplies
    write_db $build/5_flight_clean.odb
    set antenna_kept $antenna_round
    log_time antenna$antenna_round
}
if {$antenna_kept < $antenna_round} {
    set channel [open $reports/flight_antenna_$antenna_kept.rpt]
    set antenna_count [regexp -all -line {^\s*Net:} [read $channel]]
    close $channel
}

# The pins that the diode rounds leave over the rule get a buffer beside them (flow/antenna_buffers.tcl)
# where the post-route stage's extraction gives their path at least 0.6 ns of setup at ss under the
# flight constraints; the buffer takes its path's slack down by its own delay alone.
set antenna_buffered 0
set buffer_pass 0
set buffer_report $reports/flight_antenna_$antenna_kept.rpt
if {$antenna_abandoned} {
    puts "flight_clean: antenna round $antenna_round was not kept, so no antenna buffer step follows in this session"
}
while {$antenna_count > 0 && $route_violations == 0 && $buffer_pass < 2 && !$antenna_abandoned} {
    incr buffer_pass
    if {$buffer_pass == 1} {
        source [file join [file dirname [info script]] .. flow antenna_buffers.tcl]
        set ::antenna_buffer_clock_diodes 0
        set ::clock_tree_built 1
        set_wire_estimates
        read_constraints [file join $root constraints cdm_flight_func.sdc]
        read_spef -corner $slow_corner [file rootname $post_db]_max.spef
        read_spef -corner $fast_corner [file rootname $post_db]_min.spef
    }
    lassign [antenna_buffer_step $buffer_report 0.6 \
        $reports/flight_antenna_buffers_$buffer_pass.txt $route_args $reports/flight_clean_droute_b$buffer_pass.log \
        $reports/flight_clean_drc_b$buffer_pass.rpt restart_on_access_error] status buffered
    if {$status ne "clean"} {
        puts "flight_clean: the antenna buffers' route ended $status; the database before it stands"
        break
    }
    if {!$buffered} break
    set antenna_count [check_antennas -report_file $reports/flight_antenna.rpt]
    set buffer_report $reports/flight_antenna_b$buffer_pass.rpt
    file copy -force $reports/flight_antenna.rpt $buffer_report
    connect_supplies
    write_db $build/5_flight_clean.odb
    incr antenna_buffered $buffered
    log_time buffers$buffer_pass
}
lappend figures [format "eco: router violations %d, antenna violations %d, %d antenna rounds kept, %d antenna buffer fixes" \
    $route_violations $antenna_count $antenna_kept $antenna_buffered]
lappend figures [format "eco: clean-up stage %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
set channel [open $reports/flight_clean_figures.txt w]
puts $channel [join $figures \n]
close $channel
puts [join $figures \n]
