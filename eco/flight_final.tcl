# ------------------------------------------------------------------------------
# flight_final.tcl     Filler, the flight database and its timing after the ECO
# ------------------------------------------------------------------------------

# Reads the database of the transition rounds (eco/flight_transition.tcl, run by eco/flight.mk after
# the clean-up session), adds filler and writes the flight database, DEF and netlist, then extracts the
# three corners and writes the figures after the ECO.

source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads

proc log_time {step} {
    set now [clock seconds]
    puts [format "time %-12s %6.1f min" $step [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}
set stage_start [clock seconds]
set step_start  $stage_start

set flight_sdc [file join $root constraints cdm_flight_func.sdc]

read_physical
read_timing $corners
read_db $build/5_flight_transition.odb
set_wire_estimates
set ::clock_tree_built 1
read_constraints $flight_sdc
apply_dont_use
report_check_types -max_fanout -violators > /dev/null
file mkdir $reports
log_time read

# ------------------------------------------------------------------------------
# Flight database
# ------------------------------------------------------------------------------

# Nets that share a name with a cell are renamed (flow/net_names.tcl).
source [file join [file dirname [info script]] .. flow net_names.tcl]
puts "eco: [rename_clashing_nets] nets renamed where a cell has the same name"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose
log_stage flight

write_db  $build/6_flight.odb
write_def $build/6_flight.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/6_flight.v
log_time write

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

proc report_figures {label} {
    global corners
    set lines {}
    foreach corner $corners {
        set setup    [expr {[sta::worst_slack_scene $corner max] * 1e9}]
        set hold     [expr {[sta::worst_slack_scene $corner min] * 1e9}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]
        lappend lines [format "eco: %-6s %-13s setup %8.3f ns  hold %8.3f ns  hold tns %9.3f ns" \
            $label $corner $setup $hold $hold_tns]
    }
    lappend lines [format "eco: %-6s hold endpoints below zero %d" $label [sta::endpoint_violation_count min]]
    set limit [sta::max_slew_check_limit]
    set slack [sta::max_slew_check_slack]
    lappend lines [format "eco: %-6s transition worst %.3f ns (limit %.3f ns), %d pins over" \
        $label [expr {$limit - $slack}] $limit [sta::max_slew_violation_count]]
    foreach line $lines {
        puts $line
    }
    return $lines
}

set rc_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
define_process_corner -ext_model_index 0 X
dict for {corner rules} $rc_rules {
    extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build/flight_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build/flight_$corner.spef
}
log_time extract

set figures [report_figures after]
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance} > $reports/flight_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance} > $reports/flight_setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/flight_drv.txt

# The ECO's figures, the clean-up stage's, the transition rounds', then these.
set lines {}
foreach file {flight_eco_figures.txt flight_clean_figures.txt flight_transition_figures.txt} {
    set channel [open $reports/$file]
    lappend lines {*}[split [string trimright [read $channel]] \n]
    close $channel
}
lappend lines {*}$figures
set channel [open $reports/flight_figures.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
