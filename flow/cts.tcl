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
set repeat_span 2400.0
set tap_span    560.0
set max_taps    20
set max_sinks   160

# A clkbuf_16 stage costs about 0.45 ns at ss, and 900 um legs made the farthest taps eight stages
# deep, 3.76 ns (run 020). On met3 and met4 a 2,400 um leg adds only about 0.1 ns of wire, so most taps
# are one leg from the hub. The legs run at double width on met4, which halves their resistance there,
# and the wider met4 wire still fits one 0.92 um track, so the legs through the strip gaps take no extra
# tracks. On met3 they keep the default width: a 0.6 um wire does not fit the 0.68 um met3 pitch, and a
# router in a later session read 376 met3 spacing markers on the wide legs of a route that its own
# session had left clean (runs 033 and 035), so that no route after the route stage converged.
create_ndr -name clock_trunk -width {met3 0.3 met4 0.6}
set ndr_min_length 200.0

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

# A leg runs along its channel first and crosses the strip rows in a free channel between its start
# and its end, the one nearest its end, so the legs spread over the gaps and row ends instead of all
# climbing the gap above the hub. It turns toward its end in the channel beyond the nearest row from
# which it can run straight to the end. The catalog macro stands above the west gap, and a leg that
# climbed past it went round the west row end, 3,000 um in place of 2,100.
proc trunk_path {start end} {
    global core_x0 core_x1 row_boxes
    lassign $start x0 y0
    lassign $end x1 y1
    if {![crosses_macro $x1 $y0 $y1]} {
        return [list $start [list $x1 $y0] $end]
    }
    set turns {}
    foreach box $row_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y1 > $y0 && $by1 > $y0 && $by1 < $y1} {
            lappend turns [expr {$by1 + 40.0}]
        } elseif {$y1 < $y0 && $by0 < $y0 && $by0 > $y1} {
            lappend turns [expr {$by0 - 40.0}]
        }
    }
    set turns [lsort -real -unique $turns]
    if {$y1 < $y0} {
        set turns [lreverse $turns]
    }
    set turn $y1
    foreach candidate $turns {
        if {![crosses_macro $x1 $candidate $y1]} {
            set turn $candidate
            break
        }
    }
    set best {}
    for {set x [expr {$core_x0 + 5.0}]} {$x < $core_x1 - 5.0} {set x [expr {$x + 5.0}]} {
        if {[crosses_macro $x $y0 $turn]} continue
        set cost [expr {abs($x0 - $x) + 2.0 * abs($x - $x1)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $x
            set best_cost $cost
        }
    }
    dict incr ::channel_legs [format %.0f $best]
    return [list $start [list $best $y0] [list $best $turn] [list $x1 $turn] $end]
}

# The first buffer stands a short way out along the path, so that the trunks leave the hub from a
# ring of buffers rather than one crowd, then buffers every repeat_span at most. The last drives the
# loads over the final leg, so the tree builder's own root at the far end is the tap. A tap with
# at_end set stands at the end itself: the builder skips a single sink, and a long last leg straight
# into a clock pin would break the 150 ps slew limit at tt.
proc trunk_to {name start end input loads {first_offset 80.0} {at_end 0}} {
    global trunk_cell repeat_span ndr_min_length
    set path [trunk_path $start $end]
    set length 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set offset [expr {min($first_offset, $length / 3.0)}]
    set legs [expr {max(1, int(ceil(($length - $offset) / $repeat_span)))}]
    set stages [expr {$at_end ? $legs + 1 : $legs}]
    set leg_length [expr {($length - $offset) / $legs}]
    set net $input
    for {set stage 0} {$stage < $stages} {incr stage} {
        set along [expr {$offset + $stage * $leg_length}]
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
        if {$stage > 0 && $leg_length >= $ndr_min_length} {
            assign_ndr -ndr clock_trunk -net [$net getName]
        }
        set net [clock_buffer [expr {$last ? $name : "${name}_r$stage"}] $trunk_cell $point $net \
            [expr {$last ? $loads : {}}]]
    }
    if {!$at_end && $leg_length >= $ndr_min_length} {
        lappend ::final_legs [$net getName]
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
set row_edges {}
set row_boxes {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 > 0.15 * ($core_x1 - $core_x0)} {
        lappend row_edges $y0 $y1
        lappend row_boxes $box
    }
}
set row_edges [lsort -real -unique $row_edges]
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
set free_point [list [expr {$hub_x + 20.0}] [expr {$hub_y - 8.0}]]
set free_west [clock_buffer clk_free_west $trunk_cell $free_point $hub_net $free_pins]
set free_east [clock_buffer clk_free_east $trunk_cell $free_point $hub_net {}]

# A clock gate is too weak for many trunks, so each drives two buffers beside it, one for the taps
# west of the hub and one for those east of it. With one, 35 trunks loaded it to 0.6 ns at ss.
set gate_nets {}
foreach name $gates {
    set output [[[$block findInst $name] findITerm GCLK] getNet]
    set box [[$block findInst $name] getBBox]
    set point [list [expr {double([$box xMax]) / $units + 10.0}] [expr {double([$box yMin]) / $units}]]
    set west [clock_buffer [$output getName]_root_west $trunk_cell $point $output [sink_pins $output]]
    set east [clock_buffer [$output getName]_root_east $trunk_cell $point $output {}]
    lappend gate_nets [$output getName] $west $east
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

set branches [list clk_free [list [expr {$hub_x + 20.0}] $hub_y] $free_west $free_east]
foreach {branch west east} $gate_nets {
    lappend branches $branch [list $hub_x $hub_y] $west $east
}
lappend branches ring_clk $ring_start $ring_root $ring_root

# Macro clock pins get taps of their own, since the tree builder gives them shallower trees than the
# registers beside them. No group spans a strip row either: the builder's wires run straight, and the
# router found no track for a leaf net across a macro.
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

# Registers on port paths get taps of their own too, since the port budgets count from the mean clock
# arrival. The resets and test controls reach every register and carry no budget.
set port_controls {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set data_inputs  [lmap port [all_inputs] {expr {[get_name $port] in $port_controls ? [continue] : $port}}]
set data_outputs [all_outputs]
set port_pins {}
foreach end [find_timing_paths -path_delay max -from $data_inputs -group_path_count 100000] {
    lappend port_pins [$end pin]
}
foreach end [find_timing_paths -path_delay max -to $data_outputs -group_path_count 100000] {
    lappend port_pins [[[$end path] start_path] pin]
}
set port_registers [dict create]
foreach pin $port_pins {
    set cells [get_cells -quiet -of_objects $pin]
    if {[llength $cells]} {
        dict set port_registers [[sta::sta_to_db_inst [lindex $cells 0]] getName] 1
    }
}
puts "cts: [dict size $port_registers] registers on port paths"

# Registers that launch a clock gate's enable get taps of their own, which the balancing brings to
# enable_lead ahead of the latest tap. The gates sit at the hub, about 3 ns of insertion ahead of
# these registers, and the enable of u_cg_status missed setup at the gate by 0.585 ns at run 037's
# sign-off. Their own inputs had 1.97 ns of setup slack and their outputs 0.6 ns of hold slack there.
# The lead is kept within the skew limit, and port registers stay on the port taps, at the mean.
set enable_lead 0.4
set enable_registers [dict create]
foreach name $gates {
    foreach pin [get_fanin -to [get_pins $name/GATE] -startpoints_only -flat] {
        set cells [get_cells -quiet -of_objects $pin]
        if {![llength $cells]} continue
        set inst [sta::sta_to_db_inst [lindex $cells 0]]
        if {[[$inst getMaster] isBlock] || [dict exists $port_registers [$inst getName]]} continue
        dict set enable_registers [$inst getName] 1
    }
}
puts "cts: [dict size $enable_registers] registers launch clock gate enables"

proc sink_kind {pin} {
    global port_registers enable_registers
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
        return _macro
    }
    if {[dict exists $port_registers [$inst getName]]} {
        return _port
    }
    return [expr {[dict exists $enable_registers [$inst getName]] ? "_enable" : ""}]
}

# Shared buffers for distant taps
# Each branch drives, beside its gate, one buffer for each gap of the north strip row that its
# northern taps use, and one for each side of the central channel beyond channel_reach (taps in the
# channel or in the row's gaps). That buffer drives the tap buffers, which stand at the gap's north
# mouth or at the channel point. One leg per tap from the hub overflowed the gaps (126 northern legs
# in run 038, routed up to 2.4 times their span) and, in run 039, the channel west of the hub, where
# two legs went round the south row. The shared buffer takes the root's place, so a tap keeps its
# stage count, less the repeater that a few of the longest legs had.
set north_y0 inf
set channel_y0 -inf
foreach box $row_boxes {
    if {[lindex $box 1] > $hub_y} {
        set north_y0 [expr {min($north_y0, [lindex $box 1])}]
    }
    if {[lindex $box 3] < $hub_y} {
        set channel_y0 [expr {max($channel_y0, [lindex $box 3])}]
    }
}
set north_y1 $north_y0
foreach box $row_boxes {
    if {[lindex $box 1] == $north_y0} {
        set north_y1 [expr {max($north_y1, [lindex $box 3])}]
    }
}

# The row ends are left out: a crossing there would run 1,500 um from the hub before its taps.
set north_gaps {}
set run_start {}
for {set x [expr {ceil($core_x0)}]} {$x <= $core_x1} {set x [expr {$x + 1.0}]} {
    set free [expr {![crosses_macro $x [expr {$north_y0 + 1.0}] [expr {$north_y1 - 1.0}]]}]
    if {$free && $run_start eq ""} {
        set run_start $x
    } elseif {!$free && $run_start ne ""} {
        if {$run_start > $core_x0 + 1.0} {
            lappend north_gaps [expr {($run_start + $x - 1.0) / 2.0}]
        }
        set run_start {}
    }
}
set north_exit_y  [expr {$north_y1 + 40.0}]
set channel_reach 700.0
puts [format "cts: north strip row %.1f to %.1f um, gaps at x %s; central channel from %.1f um" \
    $north_y0 $north_y1 [join [lmap x $north_gaps {format %.1f $x}] {, }] $channel_y0]

set branch_source [dict create clk_free $hub_net]
foreach {branch west east} $gate_nets {
    dict set branch_source $branch [$block findNet $branch]
}
set shared [dict create]
set shared_taps [dict create]

# The nearest gap to the tap, with half weight on the run from the hub to a gap that the branch does
# not cross yet
proc north_gap {branch centre} {
    global north_gaps hub_x shared
    set best {}
    foreach x $north_gaps {
        set cost [expr {abs($x - [lindex $centre 0])}]
        if {![dict exists $shared [list $branch north $x]]} {
            set cost [expr {$cost + 0.5 * abs($x - $hub_x)}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $x
            set best_cost $cost
        }
    }
    return $best
}

# Branches stand their tap buffers apart at a shared point, 36 um in x from one to the next.
proc shared_net {branch start place x y} {
    global shared shared_taps branch_source trunk_cell
    set key [list $branch $place $x]
    if {![dict exists $shared $key]} {
        set name ${branch}_share[dict size [dict filter $shared key [list $branch *]]]
        set point [list [expr {[lindex $start 0] + 10.0}] [lindex $start 1]]
        set net [clock_buffer $name $trunk_cell $point [dict get $branch_source $branch] {}]
        assign_ndr -ndr clock_trunk -net [$net getName]
        dict set shared $key $net
        dict set shared_taps $key 0
    }
    set count [dict get $shared_taps $key]
    dict incr shared_taps $key
    set offset [expr {([lsearch [dict keys $branch_source] $branch] - 3.5) * 36.0}]
    set exit [list [expr {$x + $offset + (($count % 3) - 1) * 12.0}] [expr {$y + ($count / 3) * 8.0}]]
    return [list [dict get $shared $key] $exit]
}

set taps {}
set ::channel_legs [dict create]
set ::final_legs {}
foreach {branch start net east} $branches {
    set subsets [dict create]
    foreach pin [sink_pins $net] {
        dict lappend subsets [list [sink_kind $pin] [band_of $pin]] $pin
    }
    set index 0
    foreach key [lsort [dict keys $subsets]] {
        set kind [lindex $key 0]
        set pins [dict get $subsets $key]
        # The builder gave a group of 212 sinks three levels, 0.35 ns more than two.
        for {set k 1} {$k <= $max_taps} {incr k} {
            set groups [group_sinks $pins $k]
            set widest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
            set largest [tcl::mathfunc::max {*}[lmap group $groups {llength [lindex $group 2]}]]
            if {$widest <= $tap_span / 2.0 && $largest <= $max_sinks} break
        }
        foreach group $groups {
            lassign $group centre span members
            set name ${branch}${kind}_tap$index
            set single [expr {[llength $members] == 1}]
            set across [expr {[lindex $centre 0] - [lindex $start 0]}]
            if {[dict exists $branch_source $branch] && [lindex $centre 1] > $north_y1 && \
                    [lindex $start 1] < $north_y0 && [llength $north_gaps]} {
                set gap [north_gap $branch $centre]
                lassign [shared_net $branch $start north $gap $north_exit_y] input exit
                trunk_to $name $exit $centre $input $members 0.0 $single
            } elseif {[dict exists $branch_source $branch] && [lindex $centre 1] > $channel_y0 && \
                    [lindex $centre 1] <= $north_y1 && abs($across) > $channel_reach} {
                set x [expr {[lindex $start 0] + ($across > 0 ? $channel_reach : -$channel_reach)}]
                lassign [shared_net $branch $start channel $x [lindex $start 1]] input exit
                trunk_to $name $exit $centre $input $members 0.0 $single
            } else {
                set input [expr {[lindex $centre 0] > [lindex $start 0] ? $east : $net}]
                trunk_to $name $start $centre $input $members 80.0 [expr {[llength $members] == 1}]
            }
            lappend taps ${name}_net
            puts [format "cts: %-24s %5d sinks, centre %7.1f %7.1f, reach %6.1f um" $name [llength $members] {*}$centre $span]
            incr index
        }
    }
}

# A root that no tap took is removed.
foreach {branch start west east} $branches {
    foreach net [lsort -unique [list $west $east]] {
        if {[llength [sink_pins $net]]} continue
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set inst [$driver getInst]
        set clock_trunk [lsearch -all -inline -not -exact $clock_trunk $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

dict for {key count} $shared_taps {
    lassign $key branch place x
    puts [format "cts: %-16s shares a buffer (%s, x %7.1f um) among %2d taps" $branch $place $x $count]
}

# A shared buffer drives at most share_limit tap buffers; the rest go to buffers of their own beside
# it, on the same branch source, each taking a run of neighbouring exits. In run 041, clk_corr_share1
# drove 21 tap buffers at the north mouth of a gap (0.41 pF, of which 0.16 pF pin load, 0.623 ns slew
# and 0.746 ns at ss), and its tap buffers took another 0.733 ns from that slew: the corr taps behind
# it were the latest of the tree before balancing (3.40 ns), and clk_sched_share0 with 24 tap buffers
# was behind the latest routed sink (clock report, 3.546 ns).
set share_limit 12
set share_splits 0
dict for {key net} $shared {
    lassign $key branch place x
    set loads [sink_pins $net]
    set count [llength $loads]
    if {$count <= $share_limit} continue
    set parts [expr {int(ceil(double($count) / $share_limit))}]
    set per_part [expr {int(ceil(double($count) / $parts))}]
    set order [lsort -real -index 1 [lsort -real -index 0 [lmap iterm $loads {
        concat [pin_point $iterm] [list $iterm]
    }]]]
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set box [$driver getBBox]
    set point [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
    for {set part 1} {$part < $parts} {incr part} {
        set moved [lmap entry [lrange $order [expr {$part * $per_part}] [expr {($part + 1) * $per_part - 1}]] {
            lindex $entry 2
        }]
        set offset_point [list [lindex $point 0] [expr {[lindex $point 1] + $part * 2 * $row_height}]]
        set split_net [clock_buffer [$driver getName]_s$part $trunk_cell $offset_point \
            [dict get $branch_source $branch] $moved]
        assign_ndr -ndr clock_trunk -net [$split_net getName]
        incr share_splits
    }
    puts [format "cts: %-16s shared buffer %s split in %d (%d taps, at most %d each)" \
        $branch [$driver getName] $parts $count $share_limit]
}
puts "cts: $share_splits shared buffers added by splitting"
dict for {x count} $::channel_legs {
    puts [format "cts: %3d trunk legs through the channel at x %7.1f um" $count $x]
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
foreach name $::final_legs {
    assign_ndr -ndr clock_trunk -net $name
}

# Leaf nets whose sinks lie more than leaf_diameter apart are split in two by location, and the group
# farther from the leaf buffer gets a copy of it at its centre, on the same input net, so that both
# groups keep the leaf's stage count. The builder's leaves span up to a tap group's width: in run 041,
# clknet_1_1__leaf_clk_match_tap8_net reached u_matcher.rd_q[0] 515 um from its other six sinks and
# clknet_1_0__leaf_clk_corr_tap25_net two groups of u_corr.slot_y0_q 590 um apart, and their clock
# slew at the registers was 179 and 168 ps at tt against 150 ps. Of the 1,043 leaf nets there, 7 spanned
# more than 300 um and 24 more than 200 um.
set leaf_diameter 300.0
proc sink_diameter {pins} {
    set points [lmap pin $pins {pin_point $pin}]
    set widest 0.0
    foreach a $points {
        foreach b $points {
            set widest [expr {max($widest, abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]))}]
        }
    }
    return $widest
}
set leaf_splits 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set wide {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
        set pins [sink_pins $net]
        if {[llength $pins] < 2} continue
        set diameter [sink_diameter $pins]
        if {$diameter > $leaf_diameter} {
            lappend wide [list $net $driver $pins $diameter]
        }
    }
    if {![llength $wide]} break
    foreach entry $wide {
        lassign $entry net driver pins diameter
        set box [$driver getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set groups [group_sinks $pins 2]
        if {[llength $groups] < 2} continue
        set far {}
        foreach group $groups {
            lassign [lindex $group 0] cx cy
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$far eq "" || $distance > $far_distance} {
                set far $group
                set far_distance $distance
            }
        }
        lassign $far centre span members
        set input [[$driver findITerm A] getNet]
        incr leaf_splits
        set copy [clock_buffer clkbuf_split_$leaf_splits [[$driver getMaster] getName] $centre $input $members]
        puts [format "cts: leaf %s spans %.0f um; %d of its %d sinks go to %s at %.1f %.1f" \
            [$net getName] $diameter [llength $members] [llength $pins] [$copy getName] {*}$centre]
    }
}
puts "cts: $leaf_splits leaf nets split (sinks more than $leaf_diameter um apart)"
detailed_placement
log_stage cts
write_db $build/4_0_trees.odb

# ------------------------------------------------------------------------------
# Balancing
# ------------------------------------------------------------------------------

# Every tap's latest sink is brought up to the latest of all by clock delay cells, in rounds, since
# each cell's delay depends on its load. Taps of port registers are then brought to the mean arrival
# of their clock, from which the port budgets count.
set_propagated_clock [all_clocks]
set delay_steps {
    sky130_fd_sc_hd__clkdlybuf4s50_2 0.97
    sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
    sky130_fd_sc_hd__clkbuf_2        0.21
}
set balance_tolerance 0.06
# A leg that gets delay cells ends in a clkbuf_16 ahead of them. Its 0.85 um2 gate keeps a 1,500 um
# met4 leg under the antenna ratio with the driver's diffusion, where a delay cell's 0.21 um2 gate
# needed up to 52 diodes, or no count at all on a met3 end (run 037).
set receiver_cell sky130_fd_sc_hd__clkbuf_16
set receiver_step 0.18
set receivers 0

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

proc clock_of {tap} {
    return [expr {[string match ring_clk* $tap] ? "ring_clk" : "clk"}]
}

# Latest and mean arrival of each tap's sinks, and the mean of each clock's registers (macros aside,
# as in the port budgets)
proc tap_latencies {} {
    global block clock_means tap_means
    estimate_parasitics -placement
    set latest [dict create]
    set sums [dict create]
    set clock_sums [dict create]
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
            lassign [expr {[dict exists $sums $tap] ? [dict get $sums $tap] : {0.0 0}}] sum count
            dict set sums $tap [list [expr {$sum + $arrival}] [incr count]]
            if {![$master isBlock]} {
                set clock [clock_of $tap]
                lassign [expr {[dict exists $clock_sums $clock] ? [dict get $clock_sums $clock] : {0.0 0}}] sum count
                dict set clock_sums $clock [list [expr {$sum + $arrival}] [incr count]]
            }
        }
    }
    set tap_means [dict map {tap total} $sums {expr {[lindex $total 0] / [lindex $total 1]}}]
    set clock_means [dict map {clock total} $clock_sums {expr {[lindex $total 0] / [lindex $total 1]}}]
    return $latest
}

# Port taps' mean arrival against their clock's mean
proc report_port_taps {} {
    global clock_means tap_means
    dict for {tap mean} $tap_means {
        if {[string match *_port_tap* $tap]} {
            set clock [clock_of $tap]
            puts [format "cts: %-24s %+6.3f ns from the mean of %s" $tap [expr {$mean - [dict get $clock_means $clock]}] $clock]
        }
    }
}

# The delay cells go ahead of the builder's root at the far end of the leg, where one exists, so that
# they spread over the die instead of crowding the taps beside the hub.
proc delay_input {tap} {
    global block
    set inst [$block findInst $tap]
    set loads [sink_pins [[$inst findITerm X] getNet]]
    while {[llength $loads] == 1} {
        set load [lindex $loads 0]
        set name [[$load getInst] getName]
        if {[string match clkbuf_0_* $name]} {
            return $load
        }
        if {![string match clk_delay_* $name]} break
        set loads [sink_pins [[[$load getInst] findITerm X] getNet]]
    }
    return [$inst findITerm A]
}

set delays 0
set port_phase 0

# Each clock gate takes, ahead of its clock pin, the delay that every tap behind it would get anyway,
# which gives its enable that much more of the cycle at no cost in insertion.
set latest [tap_latencies]
set targets [dict create]
dict for {tap arrival} $latest {
    set clock [clock_of $tap]
    if {![dict exists $targets $clock] || $arrival > [dict get $targets $clock]} {
        dict set targets $clock $arrival
    }
}
foreach name $gates {
    set clock_pin [[$block findInst $name] findITerm CLK]
    set branch [[[[$block findInst $name] findITerm GCLK] getNet] getName]
    set slack inf
    dict for {tap arrival} $latest {
        if {[string match ${branch}_* $tap]} {
            set lead [expr {[string match *_enable_tap* $tap] ? $enable_lead : 0.0}]
            set slack [expr {min($slack, [dict get $targets clk] - $lead - $arrival)}]
        }
    }
    set deficit [expr {$slack - $balance_tolerance}]
    set gate_delay 0.0
    lassign [pin_point $clock_pin] x y
    set net [$clock_pin getNet]
    foreach {cell step} $delay_steps {
        while {$deficit >= $step} {
            incr delays
            set net [clock_buffer clk_delay_$delays $cell [list $x $y] $net [list $clock_pin]]
            set deficit [expr {$deficit - $step}]
            set gate_delay [expr {$gate_delay + $step}]
        }
    }
    puts [format "cts: %-24s %.3f ns ahead of the gate, %.3f ns free behind it" $name $gate_delay $slack]
}
detailed_placement

for {set round 1} {$round <= 8} {incr round} {
    set latest [tap_latencies]
    set targets [dict create]
    dict for {tap arrival} $latest {
        set clock [clock_of $tap]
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
        set port [string match *_port_tap* $tap]
        if {$port != $port_phase} continue
        if {$port} {
            set deficit [expr {[dict get $clock_means [clock_of $tap]] - [dict get $tap_means $tap]}]
        } elseif {[string match *_enable_tap* $tap]} {
            set deficit [expr {[dict get $targets [clock_of $tap]] - $enable_lead - $arrival}]
        } else {
            set deficit [expr {[dict get $targets [clock_of $tap]] - $arrival}]
        }
        if {$deficit < $balance_tolerance} continue
        set input [delay_input $tap]
        set net [$input getNet]
        lassign [pin_point $input] x y
        set leg_driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set leg_driver [[$candidate getInst] getName]
            }
        }
        if {![string match clk_delay_* $leg_driver] && $deficit >= $receiver_step + $balance_tolerance / 2.0} {
            incr delays
            set net [clock_buffer clk_delay_$delays $receiver_cell [list $x $y] $net [list $input]]
            set deficit [expr {$deficit - $receiver_step}]
            incr added
            incr receivers
        }
        foreach {cell step} $delay_steps {
            while {$deficit >= $step + $balance_tolerance / 2.0} {
                incr delays
                set net [clock_buffer clk_delay_$delays $cell [list $x $y] $net [list $input]]
                set deficit [expr {$deficit - $step}]
                incr added
            }
        }
    }
    puts [format "cts: balance round %d, targets clk %.3f ring_clk %.3f ns, means %.3f %.3f ns, %d delay cells added" \
        $round [dict get $targets clk] [dict get $targets ring_clk] [dict get $clock_means clk] \
        [dict get $clock_means ring_clk] $added]
    detailed_placement
    if {!$added} {
        if {$port_phase} break
        set port_phase 1
    }
}
foreach inst $clock_trunk {
    $inst setPlacementStatus FIRM
}
set latest [tap_latencies]
foreach clock {clk ring_clk} {
    set values [dict values [dict filter $latest script {tap arrival} {expr {[clock_of $tap] eq $clock}}]]
    puts [format "cts: %s tap latency %.3f to %.3f ns, mean %.3f ns at the slow corner" $clock \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $clock_means $clock]]
}
report_port_taps
puts "cts: $receivers leg receivers"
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
