# ------------------------------------------------------------------------------
# antenna_count.tcl    Diodes that flow/antenna.tcl gives the pins of a check_antennas report
# ------------------------------------------------------------------------------
#
# Reads the report named by ANTENNA_REPORT with the flow's own parser and prints, for each pin over
# the rule, its net, the worst partial ratio, the ratio to the limit and the diodes that the route
# stage would place (margin 0.1, at most 16, counted from the diffusion that the limit shows). A line
# that the parser does not read stops it.

source [file join [file dirname [info script]] .. flow antenna.tcl]
if {![info exists ::env(ANTENNA_REPORT)]} {
    error "antenna_count: ANTENNA_REPORT is not set"
}
set pins [antenna_report_pins $::env(ANTENNA_REPORT)]
set total 0
dict for {pin entry} $pins {
    lassign $entry net kind par required
    set count [antenna_diode_count $kind $par 0.1 16 [antenna_diffusion $kind $required]]
    incr total $count
    set base [antenna_limit $kind 0.0]
    puts [format "%-48s %-12s %-5s %9.2f %6.2f %3d" $pin $net $kind $par [expr {$par / $base}] $count]
}
puts "antenna-count: [dict size $pins] pins, $total diodes"
