# ------------------------------------------------------------------------------
# post_verify.tcl      The clean-up stage's database checked again in a session of its own
# ------------------------------------------------------------------------------

# A detailed route in a session that already routed can leave its database different from what it
# reports. In run 037 the clean-up stage's antenna round ended with no violation in its own report,
# but the database it wrote had lost the 543 um met4 leg of the clock net clk_intake_tap44_net: one
# met4 minimum-area marker at the leg's end, and the net open, both found only at sign-off. This
# session reads the written database, runs the router's checker, and takes the wires off every net
# with a marker above li1 (the li1 markers lie inside cells and stand on the route stage's database
# too) and routes them again. The recipe runs it twice at most; a pass that finds no marker changes
# nothing. It writes its figures into the clean-up stage's summary, which the final stage reads.

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

set pass [expr {[info exists ::env(VERIFY_PASS)] ? $::env(VERIFY_PASS) : 1}]
set stage_start [clock seconds]

read_physical
read_db $build/5_4_clean.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_cell_padding
file mkdir $reports

set block [ord::get_db_block]
drt::check_drc -output_file $reports/post_verify_check_$pass.rpt
set channel [open $reports/post_verify_check_$pass.rpt]
set markers [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} [read $channel]]
close $channel
set marked [dict create]
set above 0
foreach {match sources layer} $markers {
    if {$layer eq "li1"} continue
    incr above
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source all name]} {
            dict set marked $name 1
        }
    }
}
set unwired 0
foreach name [dict keys $marked] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
        puts "post_verify: pass $pass, wire of $name taken off"
    }
}
puts "post_verify: pass $pass, [expr {[llength $markers] / 3}] checker markers, $above above li1, $unwired nets unwired"

set summary $reports/post_clean_summary.txt
set channel [open $summary]
set text [read $channel]
close $channel
if {$above == 0} {
    set line [format "%-28s %14s" "verify pass $pass" "no marker"]
} else {
    set route_iters [expr {[info exists ::env(FLOW_DROUTE_ITERS)] ? $::env(FLOW_DROUTE_ITERS) : 40}]
    tee -file $reports/post_verify_droute_$pass.log [list detailed_route -droute_end_iter $route_iters \
        -output_drc $reports/post_verify_drc_$pass.rpt -verbose 1]
    set channel [open $reports/post_verify_drc_$pass.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    connect_supplies
    write_db $build/5_4_clean.odb
    # The final stage takes the database only when the last route left no violation.
    regsub -line {^router violations\s+\d+$} $text [format "%-28s %14d" "router violations" $violations] text
    set line [format "%-28s %14s" "verify pass $pass" "$unwired nets, $violations left"]
}
set channel [open $summary w]
puts -nonewline $channel $text
puts $channel $line
close $channel
puts "post_verify: $line ([format %.1f [expr {([clock seconds] - $stage_start) / 60.0}]] min)"
