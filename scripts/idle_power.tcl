# ------------------------------------------------------------------------------
# idle_power.tcl       Standard-cell power of one simulated run
# ------------------------------------------------------------------------------

# Sourced by scripts/idle_power.sh in one OpenROAD session per run, with POWER_DB, POWER_SAIF,
# POWER_RUN and POWER_WORK set, and POWER_SPEF when parasitics are given.

source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count 2

set database $::env(POWER_DB)
set saif     $::env(POWER_SAIF)
set run      $::env(POWER_RUN)
set work     $::env(POWER_WORK)
set spef     [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set corner   tt_025C_1v80

foreach file [list $database $saif {*}$spef] {
    if {![file exists $file]} {
        error "no file $file"
    }
}

read_physical
read_timing [list $corner]
read_db $database

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The first run extracts and writes the SPEF that the second one reads.
set extracted [file join $work $corner.spef]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
} elseif {$routed && [file exists $extracted]} {
    read_spef $extracted
    set parasitics "extracted with rules.openrcx.sky130A.nom.calibre"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.nom.calibre
    write_spef $extracted.partial
    file rename -force $extracted.partial $extracted
    read_spef $extracted
    set parasitics "extracted with rules.openrcx.sky130A.nom.calibre"
} else {
    set_wire_estimates
    estimate_parasitics -placement
    set parasitics "placement estimates, the database is not routed"
}

set ::clock_tree_built 1
read_constraints $func_sdc

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope cdm_power_tb/bench/dut $saif

report_activity_annotation > [file join $work annotation_$run.txt]
set channel [open [file join $work annotation_$run.txt]]
set annotation [read $channel]
close $channel
if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "no annotation counts in report_activity_annotation"
}

# A pin left out of the dump would get an activity propagated from defaults, so the dump must
# reach 95% of the pins, as sign-off's own power check asks.
set annotated_share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$annotated_share < 95.0} {
    error [format "the dump annotates %.1f%% of the pins, below 95%%" $annotated_share]
}

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------

set report [file join $work power_$run.txt]
report_power -corner $corner -digits 6 > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel

set groups [dict create]
foreach line $lines {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
            -> group internal switching leakage total]} {
        dict set groups $group $total
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $groups $group] || ![string is double -strict [dict get $groups $group]]} {
        error "no $group line in $report"
    }
}

set cells_mw [expr {1e3 * ([dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock])}]
set macro_mw [expr {1e3 * [dict get $groups Macro]}]
set total_mw [expr {1e3 * [dict get $groups Total]}]
set check_mw [expr {$total_mw - $macro_mw - 1e3 * [dict get $groups Pad]}]
if {abs($cells_mw - $check_mw) > 1e-3 * max(1.0, $total_mw)} {
    error "the groups of $report do not add up to its total"
}

puts [format "power: %-9s parasitics  %s" $run $parasitics]
puts [format "power: %-9s annotated   %d of %d pins (%.1f%%)" $run $annotated [expr {$annotated + $unannotated}] $annotated_share]
puts [format "power: %-9s groups      sequential %.4f  combinational %.4f  clock %.4f  macro %.4f mW" $run \
    [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
    [expr {1e3 * [dict get $groups Clock]}] $macro_mw]
puts [format "power: %-9s cells_mw    %.4f" $run $cells_mw]
