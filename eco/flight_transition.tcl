# ------------------------------------------------------------------------------
# flight_transition.tcl One transition round on the flight database's last routing
# ------------------------------------------------------------------------------

# The post-route stage's repair and the clean-up session are followed by routes and antenna steps
# (flow/post_route.tcl, eco/flight_clean.tcl), which change the wires and loads of the nets that the
# repair timed. A transition round reads the last routing and its own extraction (POST_START,
# POST_SPEF) and runs the post-route stage on them under the flight constraints without repair_design:
# every pin over POST_SLEW_GUARD of the 1.0 ns limit at any corner has its net repaired, setup and hold
# are repaired within their margins, the changed nets are routed again with the nets that the router's
# checker marks, the antenna steps follow, and the round writes its database and extraction. A round
# that finds nothing to repair writes nothing, and one whose route or antenna steps do not end clean
# fails (POST_ROUND=1). eco/flight.mk runs rounds until the extraction of the last one has no pin over
# the guard, or FLIGHT_ROUNDS have run.
#
# A net over the limit whose farthest load lies more than split_length from its driver is split before
# any driver is sized: a buf_16 halfway from the driver to the centre of the loads beyond half that
# distance takes those loads. On such a net the wire's own resistance sets the slew, so a larger driver
# does not help, and a buffer beside the far loads (far_load_buffers in flow/post_route.tcl) leaves the
# whole wire ahead of its own input. Each half then carries about half the wire, and a quarter of its
# delay.

set split_length 600.0
set split_cell   sky130_fd_sc_hd__buf_16

proc ::post_slew_net_hook {pin_name driver_iterm} {
    global split_length split_cell
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        return ""
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        return ""
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$driver_iterm getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set loads {}
    set farthest 0.0
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "input"} continue
        set box [[sta::sta_to_db_pin $load] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        lappend loads [list $load $x $y $distance]
        set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest <= $split_length} {
        return ""
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        lassign $load object x y distance
        if {$distance > $farthest / 2.0} {
            lappend far $object
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
    }
    set count [llength $far]
    set bx [expr {($dx + $sx / $count) / 2.0}]
    set by [expr {($dy + $sy / $count) / 2.0}]
    set buffer [insert_buffer -buffer_cell $split_cell -load_pins $far -location [list $bx $by] \
        -buffer_name slew_split -net_name slew_split]
    return [format "%s at (%.0f, %.0f) takes the %d of %d loads beyond %.0f um (farthest %.0f um)" \
        [get_full_name $buffer] $bx $by $count [llength $loads] [expr {$farthest / 2.0}] $farthest]
}

source [file join [file dirname [info script]] .. flow post_route.tcl]
