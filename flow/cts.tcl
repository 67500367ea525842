# ------------------------------------------------------------------------------
# cts.tcl              Clock trunks, taps, leaf trees and balancing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] report.tcl]
set_thread_count $threads

read_physical
read_timing $flow_corners
read_db $build/3_place.odb
set_wire_estimates
read_constraints $func_sdc
apply_dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_cell_padding

set block  [ord::get_db_block]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_cell  sky130_fd_sc_hd__clkbuf_16
set repeat_span 900.0
set tap_span    560.0
set max_taps    20

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_point {pin} {
    global units
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# A point inside a macro or its halo moves to the nearest free edge.
proc free_point {x y} {
    global macro_boxes macro_halo
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $macro_halo}]
        set y0 [expr {$y0 - $macro_halo}]
        set x1 [expr {$x1 + $macro_halo}]
        set y1 [expr {$y1 + $macro_halo}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# A clock buffer at a point, driven by the input net, driving the loads on a new net. The net takes
# the buffer's name with _net added, since a netlist cannot give a cell and a net one name.
proc clock_buffer {name cell point input loads} {
    global block units
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lassign [free_point {*}$point] x y
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend ::clock_trunk $inst
    return $output
}

# A vertical leg that would cross a macro runs in the nearest free channel instead, so the trunks
# spread over the gaps between the strip macros rather than crowding the one above the hub.
proc crosses_macro {x y0 y1} {
    global macro_boxes macro_halo
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $macro_halo && $x < $bx1 + $macro_halo && \
            max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
            return 1
        }
    }
    return 0
}

proc trunk_path {start end} {
    global core_x0 core_x1
    lassign $start x0 y0
    lassign $end x1 y1
    if {![crosses_macro $x0 $y0 $y1]} {
        return [list $start [list $x0 $y1] $end]
    }
    set best {}
    for {set x [expr {$core_x0 + 5.0}]} {$x < $core_x1 - 5.0} {set x [expr {$x + 5.0}]} {
        if {[crosses_macro $x $y0 $y1]} continue
        if {$best eq "" || abs($x - $x1) < abs($best - $x1)} {
            set best $x
        }
    }
    return [list $start [list $best $y0] [list $best $y1] $end]
}

# The first buffer stands a short way out along the path, so that the trunks leave the hub from a
# ring of buffers rather than one crowd, then buffers every repeat_span at most. The last drives the
# loads over the final leg, so the tree builder's own root at the far end is the tap.
proc trunk_to {name start end input loads {first_offset 80.0}} {
    global trunk_cell repeat_span
    set path [trunk_path $start $end]
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set offset [expr {min($first_offset, $length / 3.0)}]
    set stages [expr {max(1, int(ceil(($length - $offset) / $repeat_span)))}]
    set net $input
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$offset + $stage * ($length - $offset) / $stages}]
        foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
            set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$along <= $leg || $b eq [lindex $path end]} {
                set fraction [expr {$leg > 0 ? min(1.0, $along / $leg) : 0.0}]
                set point [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
                                [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
                break
            }
            set along [expr {$along - $leg}]
        }
        set last [expr {$stage == $stages - 1}]
        set net [clock_buffer [expr {$last ? $name : "${name}_r$stage"}] $trunk_cell $point $net \
            [expr {$last ? $loads : {}}]]
    }
    return $net
}

# Sinks in k groups by location (k-means, seeded along the longer side of the box)
proc group_sinks {pins k} {
    set points [lmap pin $pins {pin_point $pin}]
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set centres {}
    set wide [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]
    set order [lsort -real -index [expr {$wide ? 0 : 1}] $points]
    for {set i 0} {$i < $k} {incr i} {
        lappend centres [lindex $order [expr {int(($i + 0.5) * [llength $order] / $k)}]]
    }
    for {set round 0} {$round < 30} {incr round} {
        set members [lrepeat $k {}]
        set index 0
        foreach point $points {
            set best 0
            set best_distance inf
            for {set i 0} {$i < $k} {incr i} {
                lassign [lindex $centres $i] cx cy
                set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            lset members $best [concat [lindex $members $best] $index]
            incr index
        }
        set moved {}
        for {set i 0} {$i < $k} {incr i} {
            set group [lindex $members $i]
            if {![llength $group]} {
                lappend moved [lindex $centres $i]
                continue
            }
            set sx 0.0
            set sy 0.0
            foreach index $group {
                set sx [expr {$sx + [lindex $points $index 0]}]
                set sy [expr {$sy + [lindex $points $index 1]}]
            }
            lappend moved [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    set groups {}
    for {set i 0} {$i < $k} {incr i} {
        set group [lindex $members $i]
        if {![llength $group]} continue
        set span 0.0
        lassign [lindex $centres $i] cx cy
        foreach index $group {
            set span [expr {max($span, abs([lindex $points $index 0] - $cx) + abs([lindex $points $index 1] - $cy))}]
        }
        lappend groups [list [lindex $centres $i] $span [lmap index $group {lindex $pins $index}]]
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Trunk from the pin to the hub
# ------------------------------------------------------------------------------

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                                  [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
}

set core_x0 [expr {double([[$block getCoreArea] xMin]) / $units}]
set core_x1 [expr {double([[$block getCoreArea] xMax]) / $units}]
set clock_trunk {}
set gates [lsort [lmap inst [$block getInsts] {
    expr {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set hub_y inf
foreach name $gates {
    set box [[$block findInst $name] getBBox]
    set hub_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set hub_y [expr {min($hub_y, double([$box yMin]) / $units)}]
}

# The port's own driver is weak, so the trunk starts with a buffer at the pin.
set clk_net [$block findNet clk]
lassign [pin_point [lindex [$clk_net getBTerms] 0]] pin_x pin_y
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $units}]
set hub_net [trunk_to clk_hub [list $hub_x [expr {$core_y0 + 5.0}]] [list $hub_x [expr {$hub_y - 8.0}]] $clk_net \
    [sink_pins $clk_net] 0.0]

# Ungated sinks get a branch of their own at the hub, like a gate that is always on.
set free_pins {}
foreach iterm [sink_pins $hub_net] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_pins $iterm
    }
}
set free_net [clock_buffer clk_free $trunk_cell [list [expr {$hub_x + 20.0}] [expr {$hub_y - 8.0}]] $hub_net $free_pins]

# A clock gate is too weak for many trunks, so each drives one buffer beside it.
set gate_nets {}
foreach name $gates {
    set output [[[$block findInst $name] findITerm GCLK] getNet]
    set box [[$block findInst $name] getBBox]
    set point [list [expr {double([$box xMax]) / $units + 10.0}] [expr {double([$box yMin]) / $units}]]
    set root [clock_buffer [$output getName]_root $trunk_cell $point $output [sink_pins $output]]
    lappend gate_nets [$output getName] $root
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Each branch splits its sinks into groups no wider than tap_span and runs a repeated trunk to a tap at
# each group's centre. The tree builder then grows the leaves from the taps only.
set ring_net [$block findNet ring_clk]
lassign [pin_point [lindex [$ring_net getBTerms] 0]] ring_x ring_y
set ring_start [list [expr {$ring_x + 30.0}] [expr {$core_y0 + 5.0}]]
set ring_root [clock_buffer ring_clk_root $trunk_cell $ring_start $ring_net [sink_pins $ring_net]]

set branches [list clk_free [list [expr {$hub_x + 20.0}] $hub_y] $free_net]
foreach {branch root} $gate_nets {
    lappend branches $branch [list $hub_x $hub_y] $root
}
lappend branches ring_clk $ring_start $ring_root

# Macro clock pins get taps of their own, since the tree builder gives them shallower trees than the
# registers beside them. No group spans a strip row either: the builder's wires run straight, and the
# router found no track for a leaf net across a macro.
set row_edges {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 0.15 * ($core_x1 - $core_x0)} {
        lappend row_edges $y0 $y1
    }
}
set row_edges [lsort -real -unique $row_edges]

proc band_of {pin} {
    global row_edges
    set y [lindex [pin_point $pin] 1]
    set band 0
    foreach edge $row_edges {
        if {$y > $edge} {
            incr band
        }
    }
    return $band
}

set taps {}
foreach {branch start net} $branches {
    set subsets [dict create]
    foreach pin [sink_pins $net] {
        set kind [expr {[[[$pin getInst] getMaster] isBlock] ? "_macro" : ""}]
        dict lappend subsets [list $kind [band_of $pin]] $pin
    }
    set index 0
    foreach key [lsort [dict keys $subsets]] {
        set kind [lindex $key 0]
        set pins [dict get $subsets $key]
        for {set k 1} {$k <= $max_taps} {incr k} {
            set groups [group_sinks $pins $k]
            set widest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
            if {$widest <= $tap_span / 2.0} break
        }
        foreach group $groups {
            lassign $group centre span members
            set name ${branch}${kind}_tap$index
            trunk_to $name $start $centre $net $members
            lappend taps ${name}_net
            puts [format "cts: %-24s %5d sinks, centre %7.1f %7.1f, reach %6.1f um" $name [llength $members] {*}$centre $span]
            incr index
        }
    }
}

detailed_placement
foreach inst $clock_trunk {
    $inst setPlacementStatus FIRM
}
log_stage trunks

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -clk_nets $taps \
    -root_buf $trunk_cell \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -apply_ndr none
detailed_placement
log_stage cts
write_db $build/4_0_trees.odb

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# Every tap's latest sink is brought up to the latest of all by clock delay cells ahead of the tap,
# in rounds, since each cell's delay depends on its load.
set_propagated_clock [all_clocks]
set delay_steps {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.97
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
    sky130_fd_sc_hd__clkbuf_2        0.21
}
set balance_tolerance 0.06

proc tap_of {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match *_tap* [$inst getName]] && ![string match clkbuf_* [$inst getName]]} {
            return [$inst getName]
        }
        set input {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            return {}
        }
        set net [$input getNet]
    }
}

proc tap_latencies {} {
    global block
    estimate_parasitics -placement
    set latest [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match sky130_fd_sc_hd__clk* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
            set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
            if {![string is double -strict $arrival]} continue
            set tap [tap_of $iterm]
            if {$tap eq ""} continue
            if {![dict exists $latest $tap] || $arrival > [dict get $latest $tap]} {
                dict set latest $tap $arrival
            }
        }
    }
    return $latest
}

set delays 0
for {set round 1} {$round <= 4} {incr round} {
    set latest [tap_latencies]
    set targets [dict create]
    dict for {tap arrival} $latest {
        set clock [expr {[string match ring_clk* $tap] ? "ring_clk" : "clk"}]
        if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
            dict set targets $clock $arrival
        }
    }
    set added 0
    if {$round == 1} {
        foreach {tap arrival} [lsort -stride 2 -index 1 -real $latest] {
            puts [format "cts: before balancing %-24s %6.3f ns" $tap $arrival]
        }
    }
    dict for {tap arrival} $latest {
        set deficit [expr {[dict get $targets [expr {[string match ring_clk* $tap] ? "ring_clk" : "clk"}]] - $arrival}]
        if {$deficit < $balance_tolerance} continue
        set inst [$block findInst $tap]
        set input [$inst findITerm A]
        set net [$input getNet]
        lassign [pin_point $input] x y
        foreach {cell step} $delay_steps {
            while {$deficit >= $step + $balance_tolerance / 2.0} {
                incr delays
                set net [clock_buffer clk_delay_$delays $cell [list $x $y] $net [list $input]]
                set deficit [expr {$deficit - $step}]
                incr added
            }
        }
    }
    puts [format "cts: balance round %d, targets clk %.3f ring_clk %.3f ns, %d delay cells added" $round \
        [dict get $targets clk] [dict get $targets ring_clk] $added]
    detailed_placement
    if {!$added} break
}
foreach inst $clock_trunk {
    $inst setPlacementStatus FIRM
}
set latest [tap_latencies]
puts [format "cts: tap latency %.3f to %.3f ns at the slow corner" \
    [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]]]
log_stage balanced
write_db $build/4_1_trees.odb

# ------------------------------------------------------------------------------
# Repair against the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
connect_supplies
log_stage repaired

estimate_parasitics -placement
write_db $build/4_cts.odb
report_clock_skew > $reports/cts_skew.txt
report_clock_latency > $reports/cts_latency.txt
report_stage cts
check_stage
