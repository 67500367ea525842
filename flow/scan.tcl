# ------------------------------------------------------------------------------
# scan.tcl             Scan replacement and stitching by location
# ------------------------------------------------------------------------------

# Sourced by place.tcl: scan_replace before global placement, scan_stitch after it.

# ------------------------------------------------------------------------------
# Replacement
# ------------------------------------------------------------------------------

# Each flop becomes its scan twin (dfxtp to sdfxtp, dfrtp to sdfrtp and so on) under the same name
# and nets. The scan input and enable stay open until the chains are stitched, since a net to every
# flop would only slow the timing-driven placer, which buffers it again at each step.
proc scan_replace {} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set count  0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df\w+_\d+)$} $name -> base]} continue
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} {
            error "scan: $name has no scan twin"
        }

        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst

        set replaced [odb::dbInst_create $block $twin $inst_name]
        foreach {pin net} $connections {
            [$replaced findITerm $pin] connect $net
        }
        incr count
    }
    puts "scan: $count flops replaced"
}

# ------------------------------------------------------------------------------
# Clock of a flop
# ------------------------------------------------------------------------------

# The port that clocks an instance pin, through buffers, inverters and clock gates, and whether the
# clock arrives inverted.
proc clock_source {iterm} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list {} $inverted]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list {} $inverted]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(s?dlclkp|clkbuf|buf|dlygate|clkdlybuf)} $master]} {
            set iterm [$inst findITerm [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]]
        } elseif {[regexp {__(clkinv|inv)} $master]} {
            set inverted [expr {!$inverted}]
            set iterm [$inst findITerm A]
        } else {
            return [list {} $inverted]
        }
    }
    return [list {} $inverted]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Flops are ordered along a serpentine through 40 um bands and cut into chains of equal length,
# so each chain stays in one region. Falling-edge flops lead their chain. A synchronizer's first
# stage is always followed by its second, so no chain ends on it and its output feeds only the
# second stage.
proc scan_stitch {} {
    global scan_chains sync_first sync_second scan_enable
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set band  [expr {40 * $units}]
    set ::scan_insts [dict create]
    set enable [[$block findBTerm $scan_enable] getNet]

    # Flops by clock port, each as {falling band position name}, with names as the netlist writes them
    set groups  [dict create]
    set seconds [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]} continue
        lassign [clock_source [$inst findITerm CLK]] clock inverted
        if {$clock eq ""} {
            error "scan: no clock port found for [$inst getName]"
        }
        [$inst findITerm SCE] connect $enable
        set name [string map {\\ {}} [$inst getName]]
        dict set ::scan_insts $name $inst
        if {[string match $sync_second $name]} {
            dict set seconds $name $inst
            continue
        }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set position [expr {$row % 2 ? -$x : $x}]
        dict lappend groups $clock [list $inverted $row $position $name]
    }

    # Chains of each clock
    set chain_clocks [dict create]
    foreach {chain clock} $scan_chains {
        dict lappend chain_clocks $clock $chain
    }
    foreach clock [dict keys $groups] {
        if {![dict exists $chain_clocks $clock]} {
            error "scan: flops on $clock, which has no chain"
        }
    }

    dict for {clock chains} $chain_clocks {
        if {![dict exists $groups $clock]} {
            error "scan: no flop on $clock for chains $chains"
        }
        set ordered {}
        set flops [dict get $groups $clock]
        foreach entry [lsort -integer -decreasing -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]] {
            set name [lindex $entry 3]
            lappend ordered $name
            if {[string match $sync_first $name]} {
                set partner [string map {stage_q[0] stage_q[1]} $name]
                if {![dict exists $seconds $partner]} {
                    error "scan: no second stage $partner for $name"
                }
                lappend ordered $partner
                dict unset seconds $partner
            }
        }

        # Equal lengths, never cutting between the stages of a synchronizer
        set total [llength $ordered]
        set count [llength $chains]
        set start 0
        foreach chain $chains {
            set index [lsearch $chains $chain]
            set end [expr {round(double($total) * ($index + 1) / $count)}]
            if {$end < $total && [string match $sync_first [lindex $ordered [expr {$end - 1}]]]} {
                incr end
            }
            stitch_chain $chain [lrange $ordered $start [expr {$end - 1}]]
            set start $end
        }
    }
    if {[dict size $seconds]} {
        error "scan: second stages without a first: [dict keys $seconds]"
    }
}

proc stitch_chain {chain names} {
    set block [ord::get_db_block]
    if {[llength $names] == 0} {
        error "scan: chain $chain is empty"
    }

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_net_$chain"]
        $input connect $previous
    }

    foreach name $names {
        set inst [dict get $::scan_insts $name]
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
        }
        set previous [$output getNet]
    }

    # The scan output was tied low in the RTL; its tie buffer goes with the old net.
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $output connect $previous
    puts [format "scan: chain %d, %5d flops, %s to %s" $chain [llength $names] [lindex $names 0] [lindex $names end]]
}
