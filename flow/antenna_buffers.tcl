# ------------------------------------------------------------------------------
# antenna_buffers.tcl  Buffers beside the pins that the antenna diodes leave over the rule
# ------------------------------------------------------------------------------
#
# Sourced by the clean-up stages of the base flow (flow/post_clean.tcl) and of the flight ECO
# (eco/flight_clean.tcl), after their diode rounds (flow/antenna.tcl). The caller loads the timing with
# parasitics, so that each pin's setup slack is known, and keeps the database only when the step's
# route ends clean.

# Pins that diodes leave over the rule get a buffer beside them, which takes the pin off the long
# wire: the wire then ends at the buffer's input, whose gate (buf_8, 0.74 um2) is 4.7 times a flop's
# D or SCD input (0.159 um2), and the pin keeps only the stub from the buffer's diffusion. Most nets
# left over the rule after the diode rounds stay over it round after round: the router joins their
# diodes to the net through met2, so that the met1 island at the pin still has no diffusion. A pin is
# buffered only
# where its setup slack at the slow corner is at least min_slack, since the buffer adds its delay to
# that path; clock nets are left to the tree. Returns the names of the nets whose pins changed.
#
# A buffer serves a pin over the rule on met1 or met2, which a diode reaches only through the router's
# choice of layer. On met3 and above a diode joins the island through the layers below it, and a buffer
# there can make it worse: taking one gate off a met3 island leaves the island's area on fewer gates,
# and the ratio at the next gate rises. Nets whose pins break the rule on met3 and above only, where
# the rule asks for at most
# antenna_buffer_diodes more diodes, therefore get diodes in the same step (antenna.tcl), and are
# returned in ::antenna_diode_report, a copy of the report with their entries only. A pin that needs
# more takes a buffer: SRAM inputs and scan inputs can ask for 16 to 32 diodes each.
set antenna_buffer_cell   sky130_fd_sc_hd__buf_8
set antenna_buffer_diodes 4

# A clock net takes no buffer, since the tree is built and balanced. The diode rounds give a clock pin
# at most two diodes (antenna.tcl), so that no leg takes dozens. A clock leg's met3 island at a
# clkbuf_16 receiver's input can ask for 5: this step gives a clock pin up to
# antenna_buffer_clock_diodes, about 1 fF each on a leg that a clkbuf_16 drives.
set antenna_buffer_clock_diodes 6

# The layer at which each pin of a check_antennas report breaks a partial rule (its worst ratio)
proc antenna_violation_layers {report} {
    set layers [dict create]
    set worst [dict create]
    set channel [open $report]
    set pin ""
    set layer ""
    set par 0.0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^\s+Partial area ratio:\s+([0-9.eE+-]+)} $line -> par]} continue
        if {[string match *VIOLATED* $line] && ![string match *Cumulative* $line]} {
            if {![dict exists $worst $pin] || [dict get $worst $pin] < $par} {
                dict set worst $pin $par
                dict set layers $pin $layer
            }
        }
    }
    close $channel
    return $layers
}

# A copy of a check_antennas report with the entries of the named nets only
proc antenna_report_subset {report nets subset} {
    set channel [open $report]
    set keep 0
    set lines {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> net]} {
            set keep [expr {$net in $nets}]
        } elseif {[regexp {^\S} $line]} {
            set keep 0
        }
        if {$keep} {
            lappend lines $line
        }
    }
    close $channel
    set channel [open $subset w]
    puts $channel [join $lines \n]
    close $channel
}

proc insert_antenna_buffers {report min_slack listing} {
    set block [ord::get_db_block]
    set pins [antenna_report_pins $report]
    set layers [antenna_violation_layers $report]
    set low_nets [dict create]
    dict for {pin_name entry} $pins {
        if {![dict exists $layers $pin_name]} {
            error "antenna: no layer read for pin $pin_name in $report"
        }
        lassign $entry net_name kind par required
        set needed [antenna_diode_count $kind $par 0.1 1000 [antenna_diffusion $kind $required]]
        if {[dict get $layers $pin_name] in {met1 met2} || $needed > $::antenna_buffer_diodes} {
            dict set low_nets $net_name 1
        }
    }
    set changed {}
    set lines {}
    set buffered 0
    set diode_nets {}
    dict for {pin_name entry} $pins {
        lassign $entry net_name kind par required
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "antenna: pin $pin_name of the report is not in the design"
        }
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK"} {
            set needed [antenna_diode_count $kind $par 0.1 1000 [antenna_diffusion $kind $required]]
            if {$needed > $::antenna_buffer_clock_diodes} {
                lappend lines [format "%-56s %-28s %8.0f/%-6.0f left: clock net, %d diodes" $pin_name $net_name \
                    $par $required $needed]
                continue
            }
            lappend lines [format "%-56s %-28s %8.0f/%-6.0f diodes: clock net, %d" $pin_name $net_name $par $required $needed]
            if {$net_name ni $diode_nets} {
                lappend diode_nets $net_name
            }
            continue
        }
        if {![dict exists $low_nets $net_name]} {
            lappend lines [format "%-56s %-28s %8.0f/%-6.0f diodes: %s only" $pin_name $net_name $par $required \
                [dict get $layers $pin_name]]
            if {$net_name ni $diode_nets} {
                lappend diode_nets $net_name
            }
            continue
        }
        set sta_pin [get_pins -quiet $pin_name]
        if {[llength $sta_pin] != 1} {
            error "antenna: pin $pin_name not found by the timer"
        }
        set slack [get_property $sta_pin slack_max]
        if {![string is double -strict $slack]} {
            set slack 1e9
        }
        if {$slack < $min_slack} {
            lappend lines [format "%-56s %-28s %8.0f/%-6.0f left: setup slack %.3f ns" $pin_name $net_name $par $required $slack]
            continue
        }
        set box [$iterm getBBox]
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::antenna_buffer_cell -load_pins $sta_pin \
            -location [list $x $y] -buffer_name antenna_buffer -net_name antenna_buffer]]
        set new_net [[$buffer findITerm X] getNet]
        lappend changed $net_name [$new_net getName]
        incr buffered
        lappend lines [format "%-56s %-28s %8.0f/%-6.0f %s (slack %.3f ns)" $pin_name $net_name $par $required \
            [$buffer getName] $slack]
    }
    set channel [open $listing w]
    puts $channel [format "%-56s %-28s %15s %s" pin net ratio/limit action]
    puts $channel [join $lines \n]
    close $channel
    puts "antenna: $buffered of [dict size $pins] pins over the rule buffered ($::antenna_buffer_cell), [llength $diode_nets] nets left to diodes"
    set ::antenna_buffers_inserted $buffered
    set ::antenna_diode_report ""
    if {[llength $diode_nets]} {
        set ::antenna_diode_report [file rootname $listing]_diodes.rpt
        antenna_report_subset $report $diode_nets $::antenna_diode_report
    }
    return [lsort -unique $changed]
}

# The step: an incremental global route around the buffers, so that their new nets get guides, while
# the nets whose load moved to a buffer keep their own guides, which still hold every pin; the new
# cells are legalized with every other cell locked, the changed nets lose their wires and are routed.
# Returns {status changed}, where status is clean, violations or stopped, and changed the number of
# buffers and of nets that got diodes. restart_proc is called
# with the route's log and message when the route stops, before the step reports it as stopped.
proc antenna_buffer_step {report min_slack listing route_args log drc_report restart_proc} {
    set block [ord::get_db_block]
    foreach layer {met1 met2 met3 met4} {
        set_global_routing_layer_adjustment $layer 0.0
    }
    global_route -start_incremental
    set before_insts [dict create]
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] 1
    }
    set changed [insert_antenna_buffers $report $min_slack $listing]
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $before_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {$::antenna_diode_report ne ""} {
        set clock_diodes $::antenna_clock_diodes
        set ::antenna_clock_diodes $::antenna_buffer_clock_diodes
        set diode_nets [insert_antenna_diodes $::antenna_diode_report adiode_b 0.1 16]
        set ::antenna_clock_diodes $clock_diodes
        set changed [lsort -unique [concat $changed [dict keys $diode_nets]]]
        incr ::antenna_buffers_inserted [dict size $diode_nets]
    }
    check_placement -verbose
    set saved_guides [dict create]
    foreach name $changed {
        set net [$block findNet $name]
        set saved {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        if {[llength $saved]} {
            dict set saved_guides $name $saved
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations 2
    dict for {name saved} $saved_guides {
        set net [$block findNet $name]
        $net clearGuides
        foreach guide $saved {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
            set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $created setIsJumper $jumper
            $created setIsConnectedToTerm $connected
        }
    }
    foreach name $changed {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        if {![llength [$net getGuides]]} {
            error "antenna: net $name of the antenna buffers has no guides"
        }
    }
    set buffered $::antenna_buffers_inserted
    if {!$buffered} {
        return [list clean 0]
    }
    # A stage may name a procedure that saves the database as the route finds it (post_route.tcl).
    if {[info exists ::antenna_before_route] && $::antenna_before_route ne ""} {
        $::antenna_before_route
    }
    if {[catch {tee -file $log [list detailed_route {*}$route_args -output_drc $drc_report]} message]} {
        $restart_proc $log $message
        puts "antenna: the buffers' route stopped ($message)"
        return [list stopped $buffered]
    }
    set channel [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    if {$violations > 0} {
        puts "antenna: the buffers' route left $violations router violations"
        return [list violations $buffered]
    }
    return [list clean $buffered]
}
