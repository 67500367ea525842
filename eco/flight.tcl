# ------------------------------------------------------------------------------
# flight.tcl           Flight ECO on the routed base database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads

proc log_time {step} {
    set now [clock seconds]
    puts [format "time %-12s %6.1f min" $step [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}
set step_start [clock seconds]
set eco_start  $step_start

# ------------------------------------------------------------------------------
# Base database and its parasitics
# ------------------------------------------------------------------------------

set start_db    [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "$build/0_base.odb"}]
set spef_format [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build/base_{corner}.spef"}]
set flight_sdc  [file join $root constraints cdm_flight_func.sdc]

read_physical
read_timing $corners
read_db $start_db
source [file join [file dirname [info script]] .. flow trunk_spacing.tcl]
widen_trunk_spacing
set_wire_estimates

# Scan enable and test mode stay free, as in the flow, so that shift paths get hold repair too.
set ::clock_tree_built 1
read_constraints $flight_sdc
apply_dont_use

foreach corner $corners {
    read_spef -corner $corner [string map [list \{corner\} $corner] $spef_format]
}

# The fanout count crashes the timer unless a fanout check has run in the session.
report_check_types -max_fanout -violators > /dev/null

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_cell_padding
file mkdir $reports
log_time read

# ------------------------------------------------------------------------------
# Figures by corner
# ------------------------------------------------------------------------------

proc report_figures {label} {
    global corners
    set lines {}
    foreach corner $corners {
        set setup    [expr {[sta::worst_slack_scene $corner max] * 1e9}]
        set hold     [expr {[sta::worst_slack_scene $corner min] * 1e9}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]
        lappend lines [format "eco: %-6s %-13s setup %8.3f ns  hold %8.3f ns  hold tns %9.3f ns" \
            $label $corner $setup $hold $hold_tns]
    }
    lappend lines [format "eco: %-6s hold endpoints below zero %d" $label [sta::endpoint_violation_count min]]
    set limit [sta::max_slew_check_limit]
    set slack [sta::max_slew_check_slack]
    lappend lines [format "eco: %-6s transition worst %.3f ns (limit %.3f ns), %d pins over" \
        $label [expr {$limit - $slack}] $limit [sta::max_slew_violation_count]]
    foreach line $lines {
        puts $line
    }
    return $lines
}

set figures [report_figures before]
log_time before

# ------------------------------------------------------------------------------
# Frozen cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Filler goes before the snapshot, so that the counts below hold logic cells only.
remove_fillers

set snapshot [dict create]
foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The tree's nets, buffers and delay cells are frozen. The clock gates stay free, because a hold
# buffer on a gate's enable is refused when the gate is marked (RSZ-3006), and the resizer does not
# size a cell that drives a clock net.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![$inst isDoNotTouch] && ![string match *clkp* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
}
puts "eco: [llength $held] clock nets and cells held"

# The ECO routes about 2,400 nets, against 171 in the post-route stage, so its incremental global route
# takes the global-route stage's met1 and met2 adjustments to leave the detailed router room at the
# cells' pins. The database carries the post-route stage's cleared values, so they are set here.
# ECO_GROUTE selects the global route after the repairs (below): reroute, the default, routes every
# signal net again; incremental and full are kept for trials.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set groute_mode [expr {[info exists ::env(ECO_GROUTE)] ? $::env(ECO_GROUTE) : "reroute"}]
if {$groute_mode ni {full incremental reroute}} {
    error "eco: ECO_GROUTE must be full, incremental or reroute, not $groute_mode"
}
if {$groute_mode eq "incremental"} {
    global_route -start_incremental
}

# ------------------------------------------------------------------------------
# Transition, then hold
# ------------------------------------------------------------------------------

# Nets that the repairs change are estimated from their Steiner trees, while every other net keeps its
# extracted parasitics, as in the post-route stage. Without a source the resizer timed each new net with
# no wire (EST-0027): in run 038e it drove nets of 1.2 to 2.6 mm from clkbuf_1 repeaters, whose
# transition reached 9.9 ns at ss after the route. Transition is repaired with a 10% margin.
est::set_parasitics_src placement
repair_design -slew_margin 10 -cap_margin 10
log_time design

# Sign-off extracts the rerouted nets again, so hold is repaired with 20 ps to spare. A hold buffer
# that would take setup below zero is refused.
repair_timing -hold -hold_margin 0.02 -setup_margin 0.0 -max_buffer_percent 5
log_time hold

# ------------------------------------------------------------------------------
# Legalize the changed cells only
# ------------------------------------------------------------------------------

# Every cell that the repairs left as it was is locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $snapshot $name] && [lindex [dict get $snapshot $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
log_time place

# ------------------------------------------------------------------------------
# Cells added, resized and moved
# ------------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set rerouted [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set touched 1
    if {![dict exists $snapshot $name]} {
        incr added
    } else {
        lassign [dict get $snapshot $name] master x y orient
        set touched 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set touched 1
        }
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            incr moved
            set touched 1
        }
    }
    if {!$touched} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
set removed [expr {[dict size $snapshot] - ([llength [$block getInsts]] - $added)}]
lappend figures [format "eco: cells added %d, resized %d, moved %d, removed %d" $added $resized $moved $removed]
puts [lindex $figures end]

# ------------------------------------------------------------------------------
# Incremental route
# ------------------------------------------------------------------------------

# Every net whose pins changed or moved loses its wires, so that the router takes it again from new
# guides. The rest keep their routes.
proc unwire_rerouted {rerouted} {
    dict for {name net} $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# Overflow is left to the detailed router. The incremental maze passes took 28 minutes on run 022's
# route and never ended on run 020's (run 023). A full global route ends in seconds, but it gives every
# net new guides, and on run 020's route the router's first pass then left 66,828 violations, so it
# serves only as a fallback.
# The incremental route frees a wire's tracks only when it takes the wire off itself, which it does
# for every net that the repairs marked. A wire destroyed before it ends stays in its grid as a
# blockage, and the new guides then went through the strip macros (run 037), so the wires of the
# touched nets come off after it. A full route reads the wires when it starts.
# With reroute, every signal net loses its wires and the whole block is routed again from a global
# route, as in the route stage, whose route of the base ended clean. The incremental route of about
# 2,300 nets left 189 violations at its bound and 118 after the clean-up session (run 038d). The clock
# nets keep their routed legs: with them taken off too, 8 legs were left open (run 038e). The global
# route is followed by the global-route stage's layer changes for antennas (jumpers only), since the
# diodes that a route without them needed loaded the repaired nets after their repair (run 038e).
if {$groute_mode eq "incremental"} {
    global_route -end_incremental -allow_congestion -congestion_iterations 2
} elseif {$groute_mode eq "reroute"} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
            dict set rerouted [$net getName] $net
        }
    }
    unwire_rerouted $rerouted
    global_route -allow_congestion -congestion_iterations 50
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -jumper_only
    check_placement -verbose
} else {
    unwire_rerouted $rerouted
    global_route -allow_congestion -congestion_iterations 2
}
unwire_rerouted $rerouted
puts "eco: [dict size $rerouted] nets rerouted"
log_time groute

# The first route is bounded: in run 036's trial of the incremental route it went from 49,938
# violations to 1,000 in six iterations and then swung between 328 and 520 up to the 19th, where it
# was stopped. The whole reroute ended clean after 14 iterations (run 038e), so the bound is 40.
# ECO_DROUTE_ITERS sets it; the database is then checked and its marked nets routed again in a new session
# (eco/flight_clean.tcl), as the base flow's clean-up stage does.
set route_iters [expr {[info exists ::env(ECO_DROUTE_ITERS)] ? $::env(ECO_DROUTE_ITERS) : 40}]
set route_args [list \
    -droute_end_iter $route_iters \
    -output_drc      $reports/flight_drc.rpt \
    -verbose         1]
# The router can stop with DRT-1231 on a pin of a net that the ECO never touched (run 030's
# u_ring.status_copy_q[33] RESET_B, in every route after the route stage). That net's wire is taken
# off as well and the route runs again, twice at most, as in the post-route stage.
proc route_with_restarts {route_args log} {
    global block
    set attempt 0
    while {[catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
        incr attempt
        set channel [open $log]
        set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {$attempt > 2 || ![llength $pins]} {
            error "eco: detailed route stopped: $message"
        }
        foreach {line pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                puts "eco: DRT-1231 on $pin_name, wire of [[$iterm getNet] getName] taken off"
            }
        }
    }
    return $attempt
}

set route_restarts [route_with_restarts $route_args $reports/flight_droute.log]
log_time droute

set channel [open $reports/flight_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
lappend figures [format "eco: first route %d router violations after at most %d iterations, %d route restarts" \
    $drc_count $route_iters $route_restarts]
puts [lindex $figures end]

# ------------------------------------------------------------------------------
# Antenna rounds
# ------------------------------------------------------------------------------

# The whole reroute changes every signal net's wires, so the base's diodes no longer serve: run 046a's
# flight route had 653 nets over the rule. Diodes go in here, in the session of the route, as in the
# route stage (flow/route.tcl, which put 3,451 diodes on 813 nets in run 045 and routed clean), and
# ahead of the post-route stage, so that its repairs time the nets with their diodes. The clean-up
# session of run 046a put 2,183 diodes on 652 nets into a database that it had read, and that route
# stopped with DRT-0206 in its 3rd iteration. The clock tree is frozen, so clock pins take no diodes.
# A round follows only a route without violations; ECO_ANTENNA_ROUNDS bounds them (2).
source [file join [file dirname [info script]] .. flow antenna.tcl]
set antenna_clock_diodes 0
set antenna_count [check_antennas -report_file $reports/flight_route_antenna.rpt]
file copy -force $reports/flight_route_antenna.rpt $reports/flight_route_antenna_0.rpt
lappend figures [format "eco: first route %d nets over the antenna rule" $antenna_count]
set antenna_rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
set antenna_round 0
while {$antenna_count > 0 && $antenna_round < $antenna_rounds && $drc_count == 0} {
    incr antenna_round
    set diode_nets [insert_antenna_diodes $reports/flight_route_antenna.rpt adiode_e$antenna_round 0.1 16]
    check_placement -verbose
    set unwired 0
    foreach net_name [dict keys $diode_nets] {
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr unwired
        }
    }
    puts "eco: antenna round $antenna_round, wires taken off $unwired nets"
    detailed_route {*}$route_args
    set channel [open $reports/flight_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    set antenna_count [check_antennas -report_file $reports/flight_route_antenna.rpt]
    file copy -force $reports/flight_route_antenna.rpt $reports/flight_route_antenna_$antenna_round.rpt
    lappend figures [format "eco: antenna round %d, %d nets with diodes, %d router violations, %d nets over the rule" \
        $antenna_round [dict size $diode_nets] $drc_count $antenna_count]
    puts [lindex $figures end]
    log_time antenna$antenna_round
}

# ------------------------------------------------------------------------------
# Routed ECO database
# ------------------------------------------------------------------------------

foreach object $held {
    $object setDoNotTouch 0
}
connect_supplies
write_db $build/5_flight_route.odb
lappend figures [format "eco: ECO and first route %.1f min" [expr {([clock seconds] - $eco_start) / 60.0}]]

set channel [open $reports/flight_eco_figures.txt w]
puts $channel [join $figures \n]
close $channel
puts [join $figures \n]
