# ------------------------------------------------------------------------------
# post_route.tcl       Slew, setup and hold repair on extracted parasitics, then reroute
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads
if {[info exists ::env(POST_REPORTS)] && $::env(POST_REPORTS) ne ""} {
    set reports [file normalize $::env(POST_REPORTS)]
}
set post_repair_design [expr {![info exists ::env(POST_REPAIR_DESIGN)] || $::env(POST_REPAIR_DESIGN) ne "0"}]
set post_round [expr {[info exists ::env(POST_ROUND)] && $::env(POST_ROUND) eq "1"}]

proc log_time {step} {
    set now [clock seconds]
    puts [format "time %-12s %6.1f min" $step [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}
set stage_start [clock seconds]
set step_start  $stage_start

# Hold is repaired at tt as well as at ss and ff, since the clock's skew at tt exceeds that at ff and
# a scan path can miss hold at tt alone. The tt parasitics come from a session of their own (the
# stage's recipe runs eco/extract.tcl on the route stage's database first).
# The flight revision runs this stage on its own routes (eco/flight.mk): POST_START names the database,
# POST_SPEF its parasitics with {corner} for each corner's name, POST_SDC the constraints and POST_OUT
# the name of the database and parasitics written. Without them the stage reads the route stage's.
# POST_CLOCK_FROZEN=1 keeps the clock tree exactly as it arrives: no skew trim, no diode on a clock
# pin, and the stage stops if any clock cell or clock net has changed. POST_CHECK_MARKED=1 checks the
# database with the router's checker before the route and routes the nets with markers above li1 again
# (see the detailed route below).
# The flight's transition rounds (eco/flight_transition.tcl) set four more: POST_REPORTS names the
# folder of the stage's reports, POST_REPAIR_DESIGN=0 leaves out repair_design, POST_SLEW_GUARD sets
# the share of the limit from which a pin counts (0.95 without it), and POST_ROUND=1 makes the stage
# write nothing when it repairs nothing, and fail when its route or antenna steps do not end clean.
# A procedure ::post_slew_net_hook, where one is defined, is offered each net over the limit first
# (upsize_extracted_slew).
set post_start [expr {[info exists ::env(POST_START)] ? $::env(POST_START) : "$build/5_route.odb"}]
set post_sdc   [expr {[info exists ::env(POST_SDC)] ? [file normalize $::env(POST_SDC)] : $func_sdc}]
set post_out   [expr {[info exists ::env(POST_OUT)] ? $::env(POST_OUT) : "5_3_post"}]
set post_clock_frozen [expr {[info exists ::env(POST_CLOCK_FROZEN)] && $::env(POST_CLOCK_FROZEN) eq "1"}]
set post_check_marked [expr {[info exists ::env(POST_CHECK_MARKED)] && $::env(POST_CHECK_MARKED) eq "1"}]
if {[info exists ::env(POST_SPEF)]} {
    set post_spefs [dict create]
    foreach corner $corners {
        dict set post_spefs $corner [string map [list \{corner\} $corner] $::env(POST_SPEF)]
    }
} else {
    set post_spefs [dict create $slow_corner $build/5_route_max.spef tt_025C_1v80 $build/5_route_tt_025C_1v80.spef \
        $fast_corner $build/5_route_min.spef]
}

read_physical
read_timing $corners
read_db $post_start
source [file join [file dirname [info script]] trunk_spacing.tcl]
widen_trunk_spacing
set_wire_estimates
set ::clock_tree_built 1
read_constraints $post_sdc
apply_dont_use

# The fanout count in report_stage crashes the timer unless a fanout check has run in the session.
report_check_types -max_fanout -violators > /dev/null

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_cell_padding
file mkdir $reports

dict for {corner spef} $post_spefs {
    read_spef -corner $corner $spef
}
log_time read

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc timing_figures {} {
    global corners
    set figures [dict create]
    foreach corner $corners {
        dict set figures "setup wns $corner" [expr {[sta::worst_slack_scene $corner max] * 1e9}]
        dict set figures "setup tns $corner" [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}]
        dict set figures "hold wns $corner"  [expr {[sta::worst_slack_scene $corner min] * 1e9}]
        dict set figures "hold tns $corner"  [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]
    }
    dict set figures "max slew violations"   [sta::max_slew_violation_count]
    dict set figures "max cap violations"    [sta::max_capacitance_violation_count]
    dict set figures "max fanout violations" [sta::max_fanout_violation_count]
    dict set figures "cells"                 [llength [get_cells *]]
    dict set figures "cell area um2"         [expr {[rsz::design_area] * 1e12}]
    return $figures
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Pins over the slew limit in the timer's present parasitics, as a dict of pin name to the worst ratio
# of slew to limit.
# A line that names a violation and does not parse stops the stage.
proc slew_violators {report} {
    report_check_types -max_slew -violators -no_line_splits > $report
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins [dict create]
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+(?:\S+\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)\s*$} \
                  $line all pin limit slew slack]} {
            error "slew_violators: line not parsed in $report: $line"
        }
        set ratio [expr {$slew / $limit}]
        if {![dict exists $pins $pin] || [dict get $pins $pin] < $ratio} {
            dict set pins $pin $ratio
        }
    }
    return $pins
}

# A net whose loads over the slew limit form one cluster far from its driver gets a buf_8 halfway
# along, which takes that cluster: there the wire's own delay sets the slew, no driver size helps, and
# a buffer beside the loads would leave the whole wire on the driver. The cluster must lie within
# repeater_span of its centre and more than repeater_distance from the driver, and every load in it
# must keep far_load_slack of setup slack.
set repeater_span     250.0
set repeater_distance 800.0
proc midway_repeater {driver_pin pins} {
    global repeater_span far_load_slack repeater_distance
    if {![llength $pins]} {
        return 0
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$driver_pin getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set points {}
    foreach pin $pins {
        set slack [get_property [get_pins $pin] slack_max]
        if {[string is double -strict $slack] && $slack < $far_load_slack} {
            return 0
        }
        set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    foreach point $points {
        lassign $point x y
        if {abs($x - $cx) + abs($y - $cy) > $repeater_span} {
            return 0
        }
        if {abs($x - $dx) + abs($y - $dy) <= $repeater_distance} {
            return 0
        }
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins [get_pins $pins] \
        -location [list [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]] \
        -buffer_name slew_repeater -net_name slew_repeater
    return 1
}

# Drivers of the nets that stay over the slew limit on their extracted wires, upsized within their
# function. See the repair section for why. A logic gate that is already at its largest size gets a
# buf_16 beside it, which takes the net's loads.
# The loads over the slew limit of a net whose driver is a buffer at its largest size get buffers
# of their own beside them, one for each group of such loads within far_load_span of the group's first,
# where each load's setup slack at ss is at least far_load_slack. These buffers take the far loads'
# pin capacitance off the net, not its wire: the slew at their own inputs is the wire's. Returns the
# buffers added.
set far_load_span  100.0
set far_load_slack 0.5
proc far_load_buffers {net_name pins} {
    global far_load_span far_load_slack
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set groups {}
    foreach pin $pins {
        set db_pin [sta::sta_to_db_pin [get_pins $pin]]
        set box [$db_pin getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set slack [get_property [get_pins $pin] slack_max]
        if {[string is double -strict $slack] && $slack < $far_load_slack} continue
        set placed 0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            lassign [lindex $groups $i] gx gy members
            if {abs($x - $gx) + abs($y - $gy) <= $far_load_span} {
                lset groups $i 2 [concat $members [list [list $pin $x $y]]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $x $y [list [list $pin $x $y]]]
        }
    }
    set added 0
    foreach group $groups {
        set members [lindex $group 2]
        set sx 0.0
        set sy 0.0
        foreach member $members {
            set sx [expr {$sx + [lindex $member 1]}]
            set sy [expr {$sy + [lindex $member 2]}]
        }
        set count [llength $members]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins [lmap member $members {lindex $member 0}]] \
            -location [list [expr {$sx / $count}] [expr {$sy / $count}]] -buffer_name slew_load -net_name slew_load
        incr added
    }
    return $added
}

proc upsize_extracted_slew {violators margin listing} {
    global dont_use
    set block [ord::get_db_block]
    set worst [dict create]
    set load_pins [dict create]
    set net_pin [dict create]
    foreach {pin ratio} $violators {
        set net NULL
        set sta_pin [get_pins -quiet $pin]
        if {[llength $sta_pin] == 1} {
            set net [[sta::sta_to_db_pin $sta_pin] getNet]
        } elseif {[llength [set sta_port [get_ports -quiet $pin]]] == 1} {
            set net [[sta::sta_to_db_port $sta_port] getNet]
        }
        if {$net eq "NULL"} {
            error "upsize_extracted_slew: no net for pin $pin"
        }
        set name [$net getName]
        if {![dict exists $worst $name] || [dict get $worst $name] < $ratio} {
            dict set worst $name $ratio
            dict set net_pin $name $pin
        }
        if {[llength $sta_pin] == 1 && [get_property $sta_pin direction] eq "input"} {
            dict lappend load_pins $name $pin
        }
    }
    set resized 0
    set lines {}
    dict for {name ratio} $worst {
        set net [$block findNet $name]
        set driver NULL
        set driver_pin NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set driver_pin $iterm
                break
            }
        }
        set reason ""
        if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
            set reason "clock or held net"
        } elseif {$driver eq "NULL"} {
            set reason "driven by a port"
        } elseif {[$driver isDoNotTouch] || [[$driver getMaster] isBlock]} {
            set reason "held driver or macro"
        } elseif {![regexp {^(.*)_([0-9]+)$} [[$driver getMaster] getName] all base size]} {
            set reason "no drive size in [[$driver getMaster] getName]"
        }
        if {$reason ne ""} {
            lappend lines [format "%-48s %6.3f  left: %s" $name $ratio $reason]
            continue
        }
        if {[info commands ::post_slew_net_hook] ne ""} {
            set hooked [::post_slew_net_hook [dict get $net_pin $name] $driver_pin]
            if {$hooked ne ""} {
                incr resized
                lappend lines [format "%-48s %6.3f  %s: %s" $name $ratio [$driver getName] $hooked]
                continue
            }
        }
        set far_pins [expr {[dict exists $load_pins $name] ? [dict get $load_pins $name] : {}}]
        if {[midway_repeater $driver_pin $far_pins]} {
            incr resized
            lappend lines [format "%-48s %6.3f  %s: buf_8 halfway to its %d loads over the limit" \
                $name $ratio [$driver getName] [llength $far_pins]]
            continue
        }
        set sizes {}
        foreach cell [get_lib_cells -quiet */${base}_*] {
            set cell_name [get_name $cell]
            if {![regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $cell_name all cell_size]} continue
            set usable 1
            foreach pattern $dont_use {
                if {[string match $pattern $cell_name]} {
                    set usable 0
                }
            }
            if {$usable && [lsearch -integer $sizes $cell_size] < 0} {
                lappend sizes $cell_size
            }
        }
        set sizes [lsort -integer $sizes]
        set wanted [expr {$size * $ratio / (1.0 - $margin)}]
        set chosen [lindex $sizes end]
        foreach candidate $sizes {
            if {$candidate >= $wanted} {
                set chosen $candidate
                break
            }
        }
        if {$chosen <= $size} {
            set old_master [[$driver getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dly|clkdly)} $old_master]} {
                set groups [far_load_buffers $name [expr {[dict exists $load_pins $name] ? [dict get $load_pins $name] : {}}]]
                if {$groups} {
                    incr resized $groups
                    lappend lines [format "%-48s %6.3f  %s at its largest size: %d buffers beside its loads over the limit" \
                        $name $ratio $old_master $groups]
                } else {
                    lappend lines [format "%-48s %6.3f  left: %s is the largest size" $name $ratio $old_master]
                }
                continue
            }
            lassign [$driver getLocation] x y
            set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net $name \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name slew_buffer]]
            incr resized
            lappend lines [format "%-48s %6.3f  %s: %s at its largest size, %s added beside it" \
                $name $ratio [$driver getName] $old_master [$buffer getName]]
            continue
        }
        set old_master [[$driver getMaster] getName]
        replace_cell [$driver getName] ${base}_$chosen
        incr resized
        lappend lines [format "%-48s %6.3f  %s: %s to %s" $name $ratio [$driver getName] $old_master ${base}_$chosen]
    }
    set channel [open $listing w]
    puts $channel [format "%-48s %6s  %s" net "slew/limit" "driver"]
    foreach line $lines {
        puts $channel $line
    }
    close $channel
    puts "post_route: [dict size $violators] pins over the slew limit on [dict size $worst] nets after repair_design; $resized drivers upsized"
    return $resized
}

# Clock nets with their pins, and the cells that drive them with master, place and orientation
proc clock_tree_cells {} {
    set cells [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                dict set cells inst:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            }
        }
        dict set cells net:[$net getName] [lsort $pins]
    }
    return $cells
}

proc check_clock_frozen {when} {
    global post_clock_frozen clock_tree_before
    if {!$post_clock_frozen} return
    set after [clock_tree_cells]
    set changes {}
    dict for {key value} $clock_tree_before {
        if {![dict exists $after $key]} {
            lappend changes "$key removed"
        } elseif {[dict get $after $key] ne $value} {
            lappend changes "$key changed"
        }
    }
    dict for {key value} $after {
        if {![dict exists $clock_tree_before $key]} {
            lappend changes "$key added"
        }
    }
    if {[llength $changes]} {
        error "post_route: the frozen clock tree changed $when ([llength $changes]): [lrange $changes 0 9]"
    }
    puts "post_route: clock tree unchanged $when ([dict size $after] clock nets and drivers)"
}

proc router_violations {report} {
    set channel [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}

# ------------------------------------------------------------------------------
# State before repair
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set before [timing_figures]

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set clock_tree_before [clock_tree_cells]
log_time snapshot

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Nets that the repair changes are estimated from their Steiner trees, while every other net keeps its
# extracted parasitics. With the global router as the source the resizer crashed in getPinGridPositions,
# or stopped with RSZ-0074 on a net whose loaded route reached one of its two pins, and it first replaced
# the whole extraction by global-route estimates.
est::set_parasitics_src placement

# The clock tree's nets and drivers are held, so that the repairs leave the tree as it was built.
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
puts "post_route: [llength $held] clock nets and drivers held"

# Slew and capacitance, setup, then hold, in the recipe of the flight ECO
# (eco/flight.tcl): an incremental global route gives the new and changed nets their guides, and only
# the nets of new, resized or moved cells are routed again. The resizer times the nets that it changes
# with no wire, so slew and capacitance take a 10% margin and setup 0.1 ns. Setup may buffer, since
# upsizing alone leaves endpoints short of the margin. Hold takes 0.05 ns at ss, tt and ff.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock skew trim
# ------------------------------------------------------------------------------

# The tree's balancing works on estimated wires (cts.tcl), and the enable taps lead the rest by 0.4 ns
# by design, so a few registers on enable taps can set the skew against the 0.7 ns limit. Each
# register whose clock arrives more than trim_skew before the latest sink of its clock, on the route's
# extraction at ss, gets a clkbuf_4 ahead of its clock pin, one for the registers of a leaf net within
# trim_span of each other, where its outputs keep trim_setup of setup slack and its inputs trim_hold of
# hold slack. A clkbuf_4 serves a few registers each within the 150 ps clock transition limit of
# sign-off's clocks check, where a clkbuf_2 for a whole leaf net does not.
# Only flip-flops, latches and SRAMs count as sinks (antenna diodes sit on clock legs too), and the
# SRAMs' clock pins count for the latest sink but are not trimmed. Arrivals carry the late
# derate of 1.05, so the limit is scaled by it. ring_clk takes 0.55 ns, since the stage's later
# reroute adds coupling to its long legs. Its earliest sink, u_rst_ring.stage_q[0], has little removal
# slack at its RESET_B, so an input below trim_hold takes the same cell ahead of it where its setup or
# recovery slack is at least trim_matched_setup.
set trim_skew  {clk 0.65 ring_clk 0.55}
set trim_setup 0.5
set trim_hold  0.25
set trim_matched_setup 1.0
set trim_cell  sky130_fd_sc_hd__clkbuf_4
set trim_span  40.0
proc clock_skew_trim {} {
    global trim_skew trim_setup trim_hold trim_matched_setup trim_cell trim_span held
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set arrivals {}
    set latest [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^sky130_fd_sc_hd__(s?e?df|dl[rx])} [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] != 1} continue
            set arrival [get_property $pin arrival_max_rise]
            set clocks [get_property $pin clocks]
            if {![string is double -strict $arrival] || [llength $clocks] != 1} continue
            set clock [get_name $clocks]
            lappend arrivals [list $iterm $clock $arrival [$master isBlock]]
            if {![dict exists $latest $clock] || [dict get $latest $clock] < $arrival} {
                dict set latest $clock $arrival
            }
        }
    }
    set groups [dict create]
    set lines {}
    set trim_matched {}
    foreach entry $arrivals {
        lassign $entry iterm clock arrival macro
        set limit [expr {[dict get $latest $clock] - 1.05 * [dict get $trim_skew $clock]}]
        if {$arrival >= $limit || $macro} continue
        set inst [$iterm getInst]
        set setup inf
        set hold inf
        set matched {}
        foreach other [$inst getITerms] {
            if {$other eq $iterm || [$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet [$inst getName]/[[$other getMTerm] getName]]
            if {[llength $pin] != 1} continue
            if {[$other isOutputSignal]} {
                set slack [get_property $pin slack_max]
                if {[string is double -strict $slack]} {
                    set setup [expr {min($setup, $slack)}]
                }
            } else {
                set slack [get_property $pin slack_min]
                if {![string is double -strict $slack]} continue
                # An input short of hold (or removal) slack takes the same cell as the clock pin, where
                # its own setup (or recovery) slack allows, so that its margin stays as it was.
                set late [get_property $pin slack_max]
                if {$slack < $trim_hold && [string is double -strict $late] && $late >= $trim_matched_setup} {
                    lappend matched $pin
                    continue
                }
                set hold [expr {min($hold, $slack)}]
            }
        }
        if {$setup < $trim_setup || $hold < $trim_hold} {
            lappend lines [format "post_route: trim left %-48s %.3f ns (setup %.3f, hold %.3f)" [$inst getName] $arrival $setup $hold]
            continue
        }
        # One buffer for the trimmed registers of a leaf net within trim_span of the first of them
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set key {}
        dict for {candidate members} $groups {
            lassign $candidate net_name gx gy
            if {$net_name eq [[$iterm getNet] getName] && abs($x - $gx) + abs($y - $gy) <= $trim_span} {
                set key $candidate
                break
            }
        }
        if {$key eq ""} {
            set key [list [[$iterm getNet] getName] $x $y]
        }
        dict lappend groups $key $iterm
        foreach pin $matched {
            lappend trim_matched $pin
        }
        lappend lines [format "post_route: trim %-53s %.3f ns, limit %.3f (setup %.3f, hold %.3f)" [$inst getName] $arrival $limit $setup $hold]
    }
    set added 0
    dict for {key iterms} $groups {
        set net [$block findNet [lindex $key 0]]
        set held_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        set sx 0.0
        set sy 0.0
        set pins {}
        foreach iterm $iterms {
            set box [$iterm getBBox]
            set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
            set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set count [llength $iterms]
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $trim_cell -load_pins $pins \
            -location [list [expr {$sx / $count}] [expr {$sy / $count}]] -buffer_name clk_trim -net_name clk_trim_net]]
        set new_net [[$buffer findITerm X] getNet]
        $new_net setSigType CLOCK
        if {$held_net} {
            $net setDoNotTouch 1
        }
        foreach object [list $new_net $buffer] {
            $object setDoNotTouch 1
            lappend held $object
        }
        incr added
    }
    foreach pin $trim_matched {
        insert_buffer -buffer_cell $trim_cell -load_pins $pin -buffer_name trim_data -net_name trim_data_net
        lappend lines [format "post_route: trim %s takes a %s as well" [get_full_name $pin] $trim_cell]
    }
    foreach line $lines {
        puts $line
    }
    dict for {clock arrival} $latest {
        puts [format "post_route: %s latest sink %.3f ns at ss (derated)" $clock $arrival]
    }
    puts "post_route: $added clock trim buffers"
    return $added
}
if {$post_clock_frozen} {
    set trim_added 0
    puts "post_route: clock tree frozen, no clock skew trim"
} else {
    set trim_added [clock_skew_trim]
}
if {[info exists ::env(POST_DAMAGE)]} {
    source $::env(POST_DAMAGE)
}
check_clock_frozen "after the trim"
log_time trim

# ------------------------------------------------------------------------------
# SRAM read outputs
# ------------------------------------------------------------------------------

# Each dout1 pin drives at most its Liberty limit of 27.56 fF at the slow corner with the max
# extraction (specification; R11), which the constraints do not carry, so the repairs below do not see
# it. A dout1 net over dout1_share of the limit on the route's extraction gets a buf_4 beside the
# macro's halo, which takes all its loads; the read paths have nanoseconds of setup slack to spare.
set dout1_limit 27.56
set dout1_share 0.9
proc dout1_buffers {} {
    global dout1_limit dout1_share slow_corner macro_halo
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set scene [sta::find_scene $slow_corner]
    set added 0
    foreach cell [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
        set inst [sta::sta_to_db_inst $cell]
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $units - $macro_halo - 1.0}]
        set y0 [expr {double([$box yMin]) / $units - $macro_halo - 1.0}]
        set x1 [expr {double([$box xMax]) / $units + $macro_halo + 1.0}]
        set y1 [expr {double([$box yMax]) / $units + $macro_halo + 1.0}]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {![string match */dout1* [get_full_name $pin]]} continue
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq ""} continue
            set total [expr {[$net capacitance $scene max] * 1e15}]
            if {$total <= $dout1_share * $dout1_limit} continue
            set pin_box [[sta::sta_to_db_pin $pin] getBBox]
            set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
            set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
            set moves [list [list [expr {$px - $x0}] $x0 $py] [list [expr {$x1 - $px}] $x1 $py] \
                            [list [expr {$py - $y0}] $px $y0] [list [expr {$y1 - $py}] $px $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance bx by
            set db_net [[sta::sta_to_db_pin $pin] getNet]
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$db_net getName] -location [list $bx $by] \
                -buffer_name dout1_buffer -net_name dout1_buffer_net
            puts [format "post_route: %s %.2f fF on the route, buffered" [get_full_name $pin] $total]
            incr added
        }
    }
    return $added
}
set dout1_added [dout1_buffers]

# The violating loads of the scheduler's nets lie spread over up to 500 um, so one buffer halfway from
# the driver for all of a net's loads over the limit would drive up to 0.6 pF and add a nanosecond to
# paths near their limit; repair_design buffers such nets from their Steiner trees instead.
if {$post_repair_design} {
    repair_design -slew_margin 10 -cap_margin 10
} else {
    puts "post_route: repair_design left out (POST_REPAIR_DESIGN=0)"
}
log_time repair_design

# repair_design sizes and buffers each net from its Steiner tree, which reads far better than the routed
# wire on nets that detour or spread over hundreds of microns, so it leaves some of the extraction's
# slew misses. The nets that it left still carry their extracted parasitics, so the timer's report
# names them, and each such net's driver is upsized within its function by the ratio of the slew to
# the limit with a 20% margin. Most such nets have their driver at its largest size already, many of
# them logic gates, so such a gate gets a buf_16 beside it that takes the net. Clock nets stay as
# built. The extraction at the end of the stage shows what this gained.
#
# Pins within slew_guard of the limit count as well, since sign-off's extraction can read a few
# percent above the stage's own on long nets. The limit is the constraints' (POST_SLEW_LIMIT, 1.5 ns
# unless the flight gives 1.0) and is set back after the report.
set slew_guard [expr {[info exists ::env(POST_SLEW_GUARD)] ? $::env(POST_SLEW_GUARD) : 0.95}]
set slew_limit [expr {[info exists ::env(POST_SLEW_LIMIT)] ? $::env(POST_SLEW_LIMIT) : 1.5}]
set_max_transition [expr {$slew_guard * $slew_limit}] [current_design]
set slew_left [slew_violators $reports/post_route_slew_left.rpt]
set_max_transition $slew_limit [current_design]
set slew_upsized [upsize_extracted_slew $slew_left 0.2 $reports/post_route_slew_upsized.txt]
set area_design [expr {[rsz::design_area] * 1e12}]
log_time slew_upsize
# A transition round that finds nothing to repair writes nothing: its input stands.
if {$post_round && $dout1_added == 0 && $slew_upsized == 0} {
    puts [format "post_route: round: %d pins over %.3f ns on the extraction, none repaired; nothing written" \
        [dict size $slew_left] [expr {$slew_guard * $slew_limit}]]
    exit 0
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100
set area_setup [expr {[rsz::design_area] * 1e12}]
log_time repair_setup
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -max_buffer_percent 5
set area_hold [expr {[rsz::design_area] * 1e12}]
log_time repair_hold
foreach object $held {
    $object setDoNotTouch 0
}
check_clock_frozen "after repair"

# ------------------------------------------------------------------------------
# Legalization of new and resized cells
# ------------------------------------------------------------------------------

set added   0
set resized 0
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
        incr added
    } elseif {[lindex [dict get $placed_before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set removed [expr {[dict size $placed_before] - ([llength [$block getInsts]] - $added)}]

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
log_time legalize

# ------------------------------------------------------------------------------
# Nets to reroute
# ------------------------------------------------------------------------------

set moved 0
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
        dict set changed_insts $name 1
        continue
    }
    lassign [dict get $placed_before $name] master location
    if {$location ne [$inst getLocation]} {
        incr moved
        dict set changed_insts $name 1
    } elseif {$master ne [[$inst getMaster] getName]} {
        dict set changed_insts $name 1
    }
}

set rerouted 0
set reroute_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set pins [net_pins $net]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        lappend reroute_nets $net
        incr rerouted
    }
}
puts [format "post_route: cells added %d, resized %d, removed %d, moved %d; wires to take off %d nets" \
    $added $resized $removed $moved $rerouted]

# Guides of the route stage for nets whose pins all still lie inside them
set kept_guides [dict create]
foreach net $reroute_nets {
    if {![dict exists $pins_before [$net getName]]} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set saved {}
    foreach guide $guides {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    set inside 1
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set found 0
        foreach guide $saved {
            lassign $guide layer via_layer x1 y1 x2 y2
            if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                set found 1
                break
            }
        }
        if {!$found} {
            set inside 0
            break
        }
    }
    if {$inside} {
        dict set kept_guides [$net getName] $saved
    }
}

# The incremental global route ends here and writes guides for the nets that the repairs changed.
global_route -end_incremental -allow_congestion -congestion_iterations 2
log_time groute

# The incremental global route can give a net that only a resized load put back to route guides far
# longer than the route stage's, and its wire and delay grow with them. A net whose cells only changed
# size or moved inside its old guides keeps them, and only new nets and nets with a pin outside them
# take the new ones.
set guides_before 0
set guides_after 0
dict for {name saved} $kept_guides {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr guides_after [expr {[$box dx] + [$box dy]}]
    }
    $net clearGuides
    foreach guide $saved {
        lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
        set created [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $created setIsJumper $jumper
        $created setIsConnectedToTerm $connected
        incr guides_before [expr {$x2 - $x1 + $y2 - $y1}]
    }
}
puts [format "post_route: %d of %d rerouted nets keep the route stage's guides (%.0f um of guide in place of %.0f um)" \
    [dict size $kept_guides] $rerouted [expr {$guides_before / 1000.0}] [expr {$guides_after / 1000.0}]]

# The incremental global route frees a wire's tracks only where it takes the wire off itself, and a
# wire destroyed before it ends stays in its grid as a blockage to the same net's new guides. The
# changed nets' wires therefore come off only now.
foreach net $reroute_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# A router that reads a routed database takes the clock legs' met4 segments at the layer's width
# (trunk_spacing.tcl), and where a route after the clock tree has redrawn a leg, its checker puts a
# met4 minimum-area marker on it. A route that keeps such a wire rips the leg up in its repair
# iterations and can leave it in two pieces, which its connectivity check reports with DRT-0206. With
# POST_CHECK_MARKED=1 the nets with markers above li1 lose their wires here and are routed from their
# guides, as in the clean-up stages; the markers on li1 lie inside cells.
set marked_unwired 0
if {$post_check_marked} {
    drt::check_drc -output_file $reports/post_route_check.rpt
    set channel [open $reports/post_route_check.rpt]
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
    foreach name [dict keys $marked] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr marked_unwired
            puts "post_route: wire of $name taken off (checker marker above li1)"
        }
    }
    puts "post_route: [expr {[llength $markers] / 3}] checker markers, $marked_unwired nets with markers above li1 unwired"
    log_time check
}

# Every net without a wire must have guides before the detailed route.
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided]} {
    error "post_route: [llength $unguided] nets to route have no guides: [lrange $unguided 0 9]"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set route_iters [expr {[info exists ::env(FLOW_DROUTE_ITERS)] ? $::env(FLOW_DROUTE_ITERS) : 40}]
set route_args [list \
    -droute_end_iter $route_iters \
    -output_drc      $reports/post_route_drc.rpt \
    -verbose         1]

# The router can stop with DRT-1231 on a pin of a net that the repair never touched, once a new cell
# stands beside it; it has then written nothing, and that net's wire is taken off. It can also stop
# with DRT-0206, when its connectivity check finds a net that it has left in pieces, and it has then
# written its state, those pieces included, into the database. Every route of this stage is therefore
# preceded by a copy of the database as the route finds it, and when the route stops with DRT-0206
# that copy is the stage's database: the nets that the route was to route are without wires, and every
# other net is as it came in. Either way the route is left to the clean-up stage's new session, which
# checks the database and routes every net without a wire first. A route again in this session would
# keep the stopped attempt's state, violations on wires that the database does not hold among them.
set route_copy $build/${post_out}_before_route.odb
proc post_route_copy {} {
    global route_copy
    write_db $route_copy
}
set route_attempt 0
set route_deferred 0
set route_stopped ""
post_route_copy
if {[catch {tee -file $reports/post_route_droute.log [list detailed_route {*}$route_args]} message]} {
    incr route_attempt
    set channel [open $reports/post_route_droute.log]
    set route_log [read $channel]
    close $channel
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $route_log]
    set connectivity [regexp {DRT-0206} "$route_log $message"]
    if {![llength $pins] && !$connectivity} {
        error "post_route: detailed route stopped: $message"
    }
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            puts "post_route: DRT-1231 on $pin_name, wire of [[$iterm getNet] getName] taken off"
        }
    }
    set route_deferred 1
    if {$connectivity} {
        set route_stopped "the route"
    }
    puts "post_route: the route stopped with [expr {$connectivity ? "DRT-0206" : "DRT-1231"}]; the clean-up stage routes what is left"
}
log_time droute

# Antenna steps as in the clean-up stage (antenna_buffers.tcl), and for the same reason as the route
# stage's rounds only after a route without violations: a buffer beside each pin over the rule on met1
# or met2 or that asks for more than 4 diodes, diodes for the rest, since many diodes far out on a long
# net raise its slew after the stage's repair. FLOW_ANTENNA_ROUNDS bounds the steps, so that a pass
# run without them stays without them. A step's route that stops with DRT-1231 leaves the pin's net to
# the clean-up stage, as above. These steps come after the repair, so the flight's transition rounds
# (eco/flight.mk) check the extraction of the last routing.
source [file join [file dirname [info script]] antenna.tcl]
source [file join [file dirname [info script]] antenna_buffers.tcl]
set ::antenna_before_route post_route_copy
if {$post_clock_frozen} {
    set antenna_clock_diodes 0
    set antenna_buffer_clock_diodes 0
}
proc post_route_access_error {log message} {
    global block
    set channel [open $log]
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            puts "post_route: DRT-1231 on $pin_name, wire of [[$iterm getNet] getName] taken off"
        }
    }
}
set route_violations [expr {$route_deferred ? -1 : [router_violations $reports/post_route_drc.rpt]}]
set antenna_count [check_antennas -report_file $reports/post_route_antenna.rpt]
set antenna_rounds [expr {[info exists ::env(FLOW_ANTENNA_ROUNDS)] ? $::env(FLOW_ANTENNA_ROUNDS) : 2}]
set antenna_round 0
if {$route_violations != 0} {
    puts "post_route: $route_violations router violations (-1: route left to the clean-up stage), so no antenna step follows"
}
while {$antenna_count > 0 && $antenna_round < $antenna_rounds && $route_violations == 0} {
    incr antenna_round
    file copy -force $reports/post_route_antenna.rpt $reports/post_route_antenna_$antenna_round.rpt
    lassign [antenna_buffer_step $reports/post_route_antenna_$antenna_round.rpt 0.6 \
        $reports/post_route_antenna_buffers_$antenna_round.txt $route_args $reports/post_route_droute_a$antenna_round.log \
        $reports/post_route_drc.rpt post_route_access_error] status changed
    if {$status eq "stopped"} {
        set route_violations -1
        set channel [open $reports/post_route_droute_a$antenna_round.log]
        if {[regexp {DRT-0206} [read $channel]]} {
            set route_stopped "antenna step $antenna_round"
        }
        close $channel
    } else {
        set route_violations [router_violations $reports/post_route_drc.rpt]
    }
    set antenna_count [check_antennas -report_file $reports/post_route_antenna.rpt]
    log_time antenna$antenna_round
    if {!$changed} break
}

check_clock_frozen "at the end"
if {$post_round && ($route_stopped ne "" || $route_violations != 0 || $antenna_count != 0)} {
    error [format "post_route: round: route or antenna steps did not end clean (router violations %d, antenna nets %d, stopped '%s'); nothing written" \
        $route_violations $antenna_count $route_stopped]
}
log_stage post_route
if {$route_stopped eq ""} {
    connect_supplies
    write_db $build/$post_out.odb
    file delete $route_copy
} else {
    # The session holds the stopped route's wires, so the copy from before that route is written, and
    # it is extracted in a new session. Its netlist is the session's, so the timing below is its own.
    file rename -force $route_copy $build/$post_out.odb
    puts "post_route: $route_stopped stopped with DRT-0206; $post_out.odb is the database from before it"
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the session, so it follows the write.
if {$route_stopped eq ""} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.max.calibre
    write_spef $build/${post_out}_max.spef
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.nom.calibre
    write_spef $build/${post_out}_nom.spef
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.min.calibre
    write_spef $build/${post_out}_min.spef
} else {
    set ::env(EXTRACT_DB) $build/$post_out.odb
    set ::env(EXTRACT_SPEF) "$build/${post_out}_{corner}.spef"
    set ::env(EXTRACT_CORNERS) [list $slow_corner tt_025C_1v80 $fast_corner]
    exec -ignorestderr -- openroad -no_init -no_splash -exit -threads $threads \
        -log $reports/${post_out}_extract.log [file join $root eco extract.tcl] > /dev/null
    foreach {corner rule} [list $slow_corner max tt_025C_1v80 nom $fast_corner min] {
        file rename -force $build/${post_out}_$corner.spef $build/${post_out}_$rule.spef
    }
}
read_spef -corner $slow_corner $build/${post_out}_max.spef
read_spef -corner tt_025C_1v80 $build/${post_out}_nom.spef
read_spef -corner $fast_corner $build/${post_out}_min.spef
log_time extract

set after [timing_figures]
report_stage post_route

# Pins over the guarded limit on the stage's own extraction, for the flight's transition rounds
set_max_transition [expr {$slew_guard * $slew_limit}] [current_design]
set slew_end [slew_violators $reports/post_route_slew_end.rpt]
set_max_transition $slew_limit [current_design]
puts [format "post_route: %d pins over %.3f ns on the stage's extraction" [dict size $slew_end] [expr {$slew_guard * $slew_limit}]]

# ------------------------------------------------------------------------------
# Before and after
# ------------------------------------------------------------------------------

set lines [list [format "%-28s %14s %14s" figure [file rootname [file tail $post_start]] $post_out]]
dict for {figure value} $before {
    set value_after [dict get $after $figure]
    if {[string is integer -strict $value]} {
        lappend lines [format "%-28s %14d %14d" $figure $value $value_after]
    } else {
        lappend lines [format "%-28s %14.3f %14.3f" $figure $value $value_after]
    }
}
lappend lines "" \
    [format "%-28s %14d" "cells added" $added] \
    [format "%-28s %14d" "cells resized" $resized] \
    [format "%-28s %14d" "cells removed" $removed] \
    [format "%-28s %14d" "cells moved" $moved] \
    [format "%-28s %14d" "nets rerouted" $rerouted] \
    [format "%-28s %14d" "slew drivers upsized" $slew_upsized] \
    [format "%-28s %14d" "clock trim buffers" $trim_added] \
    [format "%-28s %14d" "dout1 buffers" $dout1_added] \
    [format "%-28s %14.1f" "area repair_design um2" [expr {$area_design - [dict get $before "cell area um2"]}]] \
    [format "%-28s %14.1f" "area repair setup um2" [expr {$area_setup - $area_design}]] \
    [format "%-28s %14.1f" "area repair hold um2" [expr {$area_hold - $area_setup}]] \
    [format "%-28s %14d" "router violations" $route_violations] \
    [format "%-28s %14d" "antenna nets" $antenna_count] \
    [format "%-28s %14d" "antenna steps" $antenna_round] \
    [format "%-28s %14d" "route restarts (DRT-1231)" $route_attempt] \
    [format "%-28s %14d" "nets unwired (checker)" $marked_unwired] \
    [format "%-28s %14s" "route stopped (DRT-0206)" [expr {$route_stopped eq "" ? "no" : [string map {" " _} $route_stopped]}]] \
    [format "%-28s %14.1f" "run time min" [expr {([clock seconds] - $stage_start) / 60.0}]]

set channel [open $reports/post_route_summary.txt w]
foreach line $lines {
    puts $channel $line
    puts "post_route: $line"
}
close $channel

check_stage
