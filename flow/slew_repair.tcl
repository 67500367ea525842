# ------------------------------------------------------------------------------
# slew_repair.tcl      Buffers for the loads that break the slew limit on extracted wires
# ------------------------------------------------------------------------------
#
# Sourced by the post-route stage. The resizer's repair_design times each net that it repairs from its
# Steiner tree, not from the routed wire, so a net whose route runs far longer than its tree is seen as
# met and left alone: after run 036's post-route repair 118 pins still broke the 1.5 ns limit on the
# stage's own extraction, among them u_corr.g_lane[2].u_lane.tree_q[5] (a scan flop's output, 2.46 ns at
# ss), the scan enables of lane 2's registers (1.73 ns) and 16 SRAM address and data pins (up to
# 1.67 ns). These procedures read the violators from the extracted parasitics at the slow corner, under
# a limit with a margin, and give the violating loads of each net one buffer, placed halfway between the
# driver and the loads' centre, so that each half of the wire carries half its length.

# Load pins over the max transition less margin (a fraction) at the loaded corners, as a dict: odb net
# name -> list of {timer pin, odb pin} pairs. The limit is lowered for the report only and then set back; the count of
# violators at the full limit must be the same before and after.
proc slew_violators {limit margin} {
    set count_before [sta::max_slew_violation_count]
    set_max_transition [expr {$limit * (1.0 - $margin)}] [current_design]
    set report [file join $::reports slew_violators.txt]
    report_check_types -max_slew -violators > $report
    set_max_transition $limit [current_design]
    if {[sta::max_slew_violation_count] != $count_before} {
        error "slew_repair: the violator count changed from $count_before to [sta::max_slew_violation_count] after the limit was set back"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    set block [ord::get_db_block]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
        if {$section ne "slew"} continue
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            error "slew_repair: pin $pin_name of the report is not in the design"
        }
        if {[get_property $pin direction] ne "input"} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        dict lappend nets [$net getName] [list $pin $iterm]
    }
    return $nets
}

# One buffer for the violating loads of each net, halfway between the driver and their centre. Nets on
# the clock, nets held dont_touch and nets driven by a port are left alone, and at most max_nets nets get
# a buffer. insert_buffer appends a number to the names that it is given. Returns the number of buffers
# inserted.
proc buffer_slew_violators {nets buffer_cell prefix max_nets} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set inserted 0
    set skipped 0
    set index 0
    dict for {net_name pairs} $nets {
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
            incr skipped
            continue
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            incr skipped
            continue
        }
        if {$inserted >= $max_nets} {
            incr skipped
            continue
        }
        lassign [$driver getAvgXY] found dx dy
        if {!$found} {
            set box [[$driver getInst] getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set sx 0.0
        set sy 0.0
        set load_pins {}
        foreach pair $pairs {
            lassign $pair pin iterm
            lappend load_pins $pin
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $pairs]
        set bx [expr {($dx + $sx / $n) / 2.0 / $dbu}]
        set by [expr {($dy + $sy / $n) / 2.0 / $dbu}]
        set length [expr {(abs($dx - $sx / $n) + abs($dy - $sy / $n)) / double($dbu)}]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
            -location [list $bx $by] -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
        puts [format "slew_repair: %s, %d loads, driver to their centre %.0f um, buffer at (%.1f, %.1f)" \
            $net_name $n $length $bx $by]
        incr inserted
        incr index
    }
    puts "slew_repair: $inserted buffers on [dict size $nets] nets with violating loads, $skipped nets left"
    return $inserted
}

# ------------------------------------------------------------------------------
# Buffers beside macro inputs over the antenna rule
# ------------------------------------------------------------------------------

# The SRAMs' run-time LEFs give each input a gate area of 0.06 um2, so a long wire into one breaks the
# rule by up to 30 times, which no count of diodes mends (run 031): nine SRAM inputs stayed over it
# after run 036's three rounds, with partial ratios of 13,543 to 32,471. A buffer beside the pin leaves
# the macro a short wire, and the long wire ends on the buffer's 0.74 um2 gate, where the diode rounds
# can serve. Reads a check_antennas report with antenna.tcl's reader; returns the number of buffers.
proc buffer_macro_antenna_pins {report buffer_cell} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set inserted 0
    dict for {pin_name entry} [antenna_report_pins $report] {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "slew_repair: pin $pin_name of the antenna report is not in the design"
        }
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set pin [get_pins -quiet [string map {\\ {}} $pin_name]]
        if {$pin eq ""} {
            error "slew_repair: the timer has no pin $pin_name"
        }
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name macrobuf -net_name macrobuf_net
        puts [format "slew_repair: buffer beside %s (net %s) at (%.1f, %.1f)" $pin_name [$net getName] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr inserted
    }
    puts "slew_repair: $inserted buffers beside macro inputs over the antenna rule"
    return $inserted
}
