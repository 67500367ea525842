# ------------------------------------------------------------------------------
# antenna.tcl          Antenna diodes at the pins that check_antennas reports
# ------------------------------------------------------------------------------
#
# Sourced by the global-route and route stages. The resizer's repair_antennas put 10,841 diodes on
# 1,358 nets at global route (run 020) and 11,065 on 1,139 nets after the detailed route (run 022):
# three to ten diodes a pin, legalized by moving their neighbours, so that the route after it started
# again from 106,779 violations. Most pins over the rule are met1 to met4 side area, with a partial
# ratio of 1.07 to 3.93 times the limit for nine pins in ten (run 022), where one diode raises the
# limit from 400 to 2,765. These procedures put the number of diodes that the rule asks for beside
# each reported pin, and legalize only the diodes, with every other cell locked.

# Diffusion area of one sky130_fd_sc_hd__diode_2 (its LEF's ANTENNADIFFAREA).
set antenna_diode_master sky130_fd_sc_hd__diode_2
set antenna_diode_area   0.4347

# Allowed ratio for a diffusion area, from the technology LEF's piecewise-linear tables: metal side
# area (met1 to met5), and the cut layers' area.
proc antenna_limit {kind diff} {
    if {$kind eq "side"} {
        set table {{0 400} {0.0125 400} {0.0225 2609} {22.5 11600}}
    } else {
        set table {{0 6} {0.0125 6} {0.0225 6.81} {22.5 816}}
    }
    set previous [lindex $table 0]
    foreach point [lrange $table 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$diff <= $x1} {
            return [expr {$y0 + ($diff - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
        }
        set previous $point
    }
    return [lindex $table end 1]
}

# Diffusion area that a pin already has on its net at the layer, from the limit that check_antennas
# gives it (the inverse of antenna_limit on the rising part of the table). A limit on the table's flat
# start reads as no diffusion. Run 036's second and third rounds counted the diodes that a pin needed
# from no diffusion, so that a clock leg that the first round had given 16 diodes got 16 more in each
# later round (48 on clk_sched_tap6, where the rule asked for 43 in all), and the driver's own
# diffusion, which a met4 leg reaches, was left out of the count.
proc antenna_diffusion {kind required} {
    if {$kind eq "side"} {
        set table {{0 400} {0.0125 400} {0.0225 2609} {22.5 11600}}
    } else {
        set table {{0 6} {0.0125 6} {0.0225 6.81} {22.5 816}}
    }
    set previous [lindex $table 0]
    foreach point [lrange $table 1 end] {
        lassign $previous x0 y0
        lassign $point x1 y1
        if {$required <= $y1 && $y1 > $y0} {
            return [expr {max(0.0, $x0 + ($required - $y0) * ($x1 - $x0) / ($y1 - $y0))}]
        }
        set previous $point
    }
    return [lindex $table end 0]
}

# Diodes for one pin: the fewest that, added to the diffusion that the pin has (diff, um2), bring the
# partial ratio under the limit less the margin (a fraction), at most max_count.
proc antenna_diode_count {kind ratio margin max_count {diff 0.0}} {
    for {set count 1} {$count < $max_count} {incr count} {
        set limit [antenna_limit $kind [expr {$diff + $count * $::antenna_diode_area}]]
        if {$ratio <= $limit * (1.0 - $margin)} {
            return $count
        }
    }
    return $max_count
}

# Pins over the rule in a check_antennas report, as a dict: pin name -> {net kind ratio required},
# where kind is side or area, ratio the worst partial ratio that breaks a limit and required that
# limit. A report line that none of the
# patterns reads stops the procedure, so that an unread report is never taken for a clean one.
proc antenna_report_pins {report} {
    set pins [dict create]
    set channel [open $report]
    set net ""
    set pin ""
    set par 0.0
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[regexp {^\s*$} $line]} continue
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} continue
        if {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^\s+(Partial|Cumulative) area ratio:\s+([0-9.eE+-]+)} $line -> which value]} {
            if {$which eq "Partial"} {
                set par $value
            }
            continue
        }
        if {[regexp {^\s+Required ratio:\s+([0-9.eE+-]+)\s+\(([^)]*)\)(\s+\(VIOLATED\))?} $line -> required what violated]} {
            if {$violated ne "" && ![string match Cumulative* $what]} {
                set kind [expr {[string match "*Side*" $what] ? "side" : "area"}]
                if {![dict exists $pins $pin] || [lindex [dict get $pins $pin] 2] < $par} {
                    dict set pins $pin [list $net $kind $par $required]
                }
            } elseif {$violated ne ""} {
                close $channel
                error "antenna: cumulative rule broken at $report:$line_number, which these diodes do not model"
            }
            continue
        }
        if {[regexp {^\s*(Found|Number of|\[)} $line]} continue
        close $channel
        error "antenna: line $line_number of $report not read: $line"
    }
    close $channel
    return $pins
}

# Put the diodes beside each pin of the report, connect them, and legalize them alone. Returns the
# dict of nets that got diodes (net name -> diode count). max_count bounds the diodes of one pin.
#
# A clock net gets diodes only where at most antenna_clock_diodes of them meet the rule. In run 036 the
# three rounds put 3,002 diodes on 127 clock nets, up to 48 on a long trunk leg into a delay cell's
# 0.213 um2 gate (met4 side ratio 11,543 against 3,872), legalized over up to 40 um: clk_sched_tap6
# carried 50 pins, its slew reached 2.6 ns at ss, and the port registers' arrival went over its limit.
# Without them (run 037) the leg's wire delay at ss fell from 1.21 to 1.06 ns and the port registers'
# arrival from 0.556 to 0.505 ns from the mean. A leg that needs more diodes than that is left over the
# rule and listed; its fix is in the tree (a larger gate at the leg's end).
set antenna_clock_diodes 2
proc insert_antenna_diodes {report prefix margin max_count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode_master]
    if {$master eq "NULL"} {
        error "antenna: no master $::antenna_diode_master"
    }
    set pins [antenna_report_pins $report]
    set nets [dict create]
    set new_insts {}
    set capped 0
    set index 0
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
    }
    set clock_left {}
    set clock_pins 0
    dict for {pin_name entry} $pins {
        lassign $entry net_name kind par required
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "antenna: pin $pin_name of the report is not in the design"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            error "antenna: pin $pin_name is not on net $net_name"
        }
        set diff [antenna_diffusion $kind $required]
        set count [antenna_diode_count $kind $par $margin $max_count $diff]
        set needed [antenna_diode_count $kind $par $margin 1000 $diff]
        if {[$net getSigType] eq "CLOCK"} {
            incr clock_pins
            if {$needed > $::antenna_clock_diodes} {
                lappend clock_left [format "%s %s %.0f/%.0f %d" $net_name $pin_name $par $required $needed]
                continue
            }
        }
        if {$needed > $count} {
            incr capped
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        for {set n 0} {$n < $count} {incr n} {
            set name ${prefix}_$index
            incr index
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm DIODE] connect $net
            lappend new_insts $inst
        }
        dict incr nets $net_name $count
    }

    # Legalize the diodes alone: every other placed cell is locked for the call and placed again after.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set worst 0.0
    set total 0.0
    set dbu [[$block getTech] getDbUnitsPerMicron]
    foreach inst $new_insts {
        set pin [[$inst findITerm DIODE] getNet]
        lassign [[$inst findITerm DIODE] getAvgXY] found dx dy
        # Distance to the nearest sink pin of its net that is not a diode.
        set best 1e12
        foreach other [$pin getITerms] {
            if {[string match ${prefix}_* [[$other getInst] getName]]} continue
            lassign [$other getAvgXY] ok ox oy
            if {!$ok} continue
            set distance [expr {(abs($ox - $dx) + abs($oy - $dy)) / double($dbu)}]
            set best [expr {min($best, $distance)}]
        }
        set worst [expr {max($worst, $best)}]
        set total [expr {$total + $best}]
    }
    set diode_count [llength $new_insts]
    set mean [expr {$diode_count ? $total / $diode_count : 0.0}]
    puts [format "antenna: %d pins on %d nets, %d diodes (%d pins capped at %d), nearest pin %.1f um mean, %.1f um worst" \
        [dict size $pins] [dict size $nets] $diode_count $capped $max_count $mean $worst]
    puts [format "antenna: %d clock pins, %d left without diodes (more than %d needed)" \
        $clock_pins [llength $clock_left] $::antenna_clock_diodes]
    foreach line $clock_left {
        puts "antenna: clock pin left (net pin ratio/limit diodes): $line"
    }
    return $nets
}
