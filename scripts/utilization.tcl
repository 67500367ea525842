# ------------------------------------------------------------------------------
# utilization.tcl      Starting and final utilization of the core
# ------------------------------------------------------------------------------

# Usage: openroad -exit scripts/utilization.tcl, from the repository root. UTIL_SYNTH, UTIL_FLOORPLAN_DB
# and UTIL_FINAL_DB name other inputs, and UTIL_TARGET another target, to show that the check fails.

source [file join [file dirname [info script]] .. flow setup.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set synth_netlist [setting UTIL_SYNTH $build/1_synth.v]
set floorplan_db  [setting UTIL_FLOORPLAN_DB $build/2_floorplan.odb]
set final_db      [setting UTIL_FINAL_DB $build/6_final.odb]
set target        [setting UTIL_TARGET 45.0]
set margin        $utilization_margin

foreach file [list $synth_netlist $floorplan_db $final_db] {
    if {![file exists $file]} {
        puts "utilization: no file $file"
        puts "utilization: FAIL"
        exit 1
    }
}

read_physical
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::units / $::units}]
}

proc core_area {block} {
    set core [$block getCoreArea]
    return [expr {double([$core dx]) * [$core dy] / $::units / $::units}]
}

# ------------------------------------------------------------------------------
# Start: synthesized cells and macros over the floorplan's core
# ------------------------------------------------------------------------------

suppress_message ORD 2011
read_verilog $synth_netlist
link_design $design
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
    } else {
        set cell_area [expr {$cell_area + [master_area $master]}]
        incr cells
    }
}

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set start_core [core_area [[$floorplan getChip] getBlock]]
set start [expr {100.0 * ($cell_area + $macro_area) / $start_core}]
set passed [expr {$cell_area > 0 && $macro_area > 0 && abs($start - $target) <= $margin}]

puts [format "utilization: %-22s %12.1f um2 (%d cells)" "synthesized cells" $cell_area $cells]
puts [format "utilization: %-22s %12.1f um2" "macros" $macro_area]
puts [format "utilization: %-22s %12.1f um2" "core at the floorplan" $start_core]
puts [format "utilization: %-22s %12.1f %%    target %.1f %% within %.1f points  %s" \
    "start" $start $target $margin [expr {$passed ? "PASS" : "FAIL"}]]

# ------------------------------------------------------------------------------
# Final database, for information
# ------------------------------------------------------------------------------

# Fill and decap cells are left out; taps, the tree, repair buffers and macros count.
set final [odb::dbDatabase_create]
odb::read_db $final $final_db
set final_block [[$final getChip] getBlock]
set final_cells 0.0
set final_macros 0.0
set taps 0.0
foreach inst [$final_block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type eq "CORE_SPACER" || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} {
        continue
    }
    if {[$master isBlock]} {
        set final_macros [expr {$final_macros + [master_area $master]}]
    } elseif {$type eq "CORE_WELLTAP"} {
        set taps [expr {$taps + [master_area $master]}]
    } else {
        set final_cells [expr {$final_cells + [master_area $master]}]
    }
}
set final_core [core_area $final_block]
puts [format "utilization: %-22s %12.1f um2 cells, %.1f um2 taps, %.1f um2 macros" \
    "final ([file tail $final_db])" $final_cells $taps $final_macros]
puts [format "utilization: %-22s %12.1f %%    cells, taps and macros over the core, for information" \
    "final" [expr {100.0 * ($final_cells + $taps + $final_macros) / $final_core}]]

if {!$passed} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"
