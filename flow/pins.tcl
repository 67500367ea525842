# ------------------------------------------------------------------------------
# pins.tcl             Port placement by edge and band
# ------------------------------------------------------------------------------

# Sourced by floorplan.tcl and again by place.tcl, once cells are placed.

set block    [ord::get_db_block]
set units    [[ord::get_db_tech] getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $units}}]
set die_x1   [expr {double([$die xMax]) / $units}]
set bands    [floorplan_bands $core_box]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
    }
    return [lsort -unique $names]
}

proc span {low high} {
    return [format "%.2f-%.2f" $low $high]
}

# ------------------------------------------------------------------------------
# Edges
# ------------------------------------------------------------------------------

# Pixels enter at the height of the central channel, where the intake feeds both write channels.
set_io_pin_constraint -pin_names [port_names {pix_*}] -region left:[span {*}[dict get $bands central]]

# Commands enter between the catalog and the window list, above the command intake.
set_io_pin_constraint -pin_names [port_names {cmd_*}] -region top:[span {*}[dict get $bands command_x]]

# Matches leave at the east end of the logic band, beside the matcher.
set_io_pin_constraint -pin_names [port_names {match_*}] -region right:[span {*}[dict get $bands logic_band]]

# The ring and scan chain 7 are in the south-west, with the ring_clk tree.
set row_x [dict get $bands strip_x]
set south_west [span [lindex $core_box 0] [expr {[lindex $row_x 0] + [lindex [dict get $bands strip_size] 0]}]]
set_io_pin_constraint -pin_names [port_names {ring_* scan_in?7? scan_out?7?}] -region bottom:$south_west

# The clock sits below the middle gap of the south row, on the trunk to the hub, with reset, test
# and the core scan chains on either side.
set clock_x [dict get $bands clock_x]
set_io_pin_constraint -pin_names [port_names {rst_n test_mode scan_en scan_in?[0-6]? scan_out?[0-6]?}] \
    -region bottom:[span [expr {$clock_x - 400.0}] [expr {$clock_x + 400.0}]]
place_pin -pin_name clk -layer $pin_layer_v -location [list $clock_x 0] -pin_size {0.28 2.0} -force_to_die_boundary

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v -min_distance 2 -corner_avoidance 20
