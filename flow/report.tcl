# ------------------------------------------------------------------------------
# report.tcl           Timing by unit and the checks that end a stage
# ------------------------------------------------------------------------------

# Sourced by a stage once its database is written: report_stage STAGE, then check_stage.

# Worst path of the paths found, as {slack arrival startpoint endpoint}, in ns
proc worst_path {args} {
    global slow_corner
    set ends [find_timing_paths -path_delay max -scenes $slow_corner -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    return [list [expr {[$end slack] * 1e9}] [expr {[$end data_arrival_time] * 1e9}] \
        [get_full_name $start] [get_full_name [$end pin]] [get_name [$end target_clk]]]
}

proc format_path {label found} {
    global stage_budget
    if {![llength $found]} {
        return [format "%-14s no path" $label]
    }
    lassign $found slack arrival start end clock
    # With ideal clocks the 0.7 ns of skew in the budget is still unspent, so the stage that the
    # slack leaves for logic is the budget less the slack beyond that skew. The budget is clk's.
    if {$clock eq "clk"} {
        set stage [format %8.2f [expr {$stage_budget - ($slack - 0.7) / 1.05}]]
    } else {
        set stage [format %8s $clock]
    }
    return [format "%-14s %8.3f %8.3f %s  %s -> %s" $label $slack $arrival $stage $start $end]
}

proc report_stage {stage} {
    global reports slow_corner fast_corner
    file mkdir $reports
    set summary [open $reports/${stage}_timing.txt w]

    # ------------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------------

    # The fanout count crashes the timer in a session that has run no fanout check.
    report_check_types -max_fanout -violators > /dev/null
    set setup [expr {[sta::worst_slack_scene $slow_corner max] * 1e9}]
    set tns   [expr {[sta::total_negative_slack_scene_cmd $slow_corner max] * 1e9}]
    set hold  [expr {[sta::worst_slack_scene $fast_corner min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $fast_corner min] * 1e9}]
    set lines [list \
        [format "%-28s %10.3f ns" "setup wns $slow_corner" $setup] \
        [format "%-28s %10.3f ns" "setup tns $slow_corner" $tns] \
        [format "%-28s %10.3f ns" "hold wns $fast_corner" $hold] \
        [format "%-28s %10.3f ns" "hold tns $fast_corner" $hold_tns] \
        [format "%-28s %10d" "max slew violations" [sta::max_slew_violation_count]] \
        [format "%-28s %10d" "max cap violations" [sta::max_capacitance_violation_count]] \
        [format "%-28s %10d" "max fanout violations" [sta::max_fanout_violation_count]] \
        [format "%-28s %10d" "cells" [llength [get_cells *]]] \
        [format "%-28s %10.1f um2" "cell area" [expr {[rsz::design_area] * 1e12}]]]

    # ------------------------------------------------------------------------------
    # Register-to-register paths by unit
    # ------------------------------------------------------------------------------

    set units {}
    foreach cell [all_registers -cells] {
        if {[regexp {^(u_[A-Za-z0-9_]+)\.} [get_full_name $cell] -> unit]} {
            lappend units $unit
        }
    }
    lappend lines "" [format "%-14s %8s %8s %8s  %s" unit slack arrival stage "worst path at $slow_corner"]
    foreach unit [lsort -unique $units] {
        set found [worst_path -from [all_registers -clock_pins] -to [get_cells $unit.*]]
        lappend lines [format_path $unit $found]
    }

    # ------------------------------------------------------------------------------
    # Strip reads and the scheduler pick
    # ------------------------------------------------------------------------------

    # Strip read data leaves the macros after the falling edge and has half a period to the capture flops.
    set read_pins {}
    foreach cell [get_cells -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *] {
        if {![string match u_strip.* [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[string match */dout1* [get_full_name $pin]]} {
                lappend read_pins $pin
            }
        }
    }
    lappend lines ""
    if {[llength $read_pins]} {
        lappend lines [format_path "strip read" [worst_path -through $read_pins]]
    } else {
        lappend lines "strip read     no strip macro"
    }
    if {[llength [get_cells -quiet u_sched.*]]} {
        lappend lines [format_path "sched pick" [worst_path -from [all_registers -clock_pins] -to [get_cells u_sched.*]]]
    } else {
        lappend lines "sched pick     no scheduler"
    }

    foreach line $lines {
        puts $summary $line
        puts "report: $line"
    }
    close $summary

    # ------------------------------------------------------------------------------
    # Paths in full
    # ------------------------------------------------------------------------------

    report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -fields {slew capacitance fanout} \
        -format full_clock_expanded > $reports/${stage}_setup.txt
    report_checks -path_delay min -scenes $fast_corner -group_path_count 10 -fields {slew capacitance fanout} \
        -format full_clock_expanded > $reports/${stage}_hold.txt
    if {[llength $read_pins]} {
        report_checks -path_delay max -scenes $slow_corner -through $read_pins -fields {slew capacitance} \
            > $reports/${stage}_strip_read.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.txt
}

# ------------------------------------------------------------------------------
# Stage checks
# ------------------------------------------------------------------------------

# A stage fails on an unconstrained endpoint or other constraint gap, a macro that is not fixed
# inside the core or overlaps another, and a supply pin or net left unconnected.
proc check_stage {} {
    global reports
    set failures {}

    if {![check_setup -verbose]} {
        lappend failures "constraints: check_setup found unconstrained or unclocked objects"
    }

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro: [$inst getName] is [$inst getPlacementStatus]"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro: [$inst getName] is outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            lappend failures "macro: [$inst getName] is off the manufacturing grid"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getId] >= [$second getId]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend failures "macro: [$first getName] overlaps [$second getName]"
            }
        }
    }

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
    foreach net {VPWR VGND} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "supply: $net: $message"
        }
    }

    set channel [open $reports/check_stage.txt w]
    foreach failure $failures {
        puts $channel "FAIL $failure"
        puts "FAIL $failure"
    }
    close $channel
    if {[llength $failures]} {
        error "stage checks: [llength $failures] failures"
    }
    puts "stage checks: clean"
}
