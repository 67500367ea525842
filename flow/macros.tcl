# ------------------------------------------------------------------------------
# macros.tcl           Placement of the strip, catalog and window-list SRAMs
# ------------------------------------------------------------------------------

# Sourced by floorplan.tcl once the core exists.

set block  [ord::get_db_block]
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $units}}]
set bands  [floorplan_bands $core_box]

proc macro_instances {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        lappend found $inst
    }
    return $found
}

proc place_one {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "macros: %-36s %-3s %9.3f %9.3f to %9.3f %9.3f" [$inst getName] $orientation \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]]
}

# ------------------------------------------------------------------------------
# Strip rows
# ------------------------------------------------------------------------------

# Banks 0 to 3 form the south row and 4 to 7 the north row, each from west to east. The south row
# is R0 and the north row MX, so both read faces (dout1, clk1, addr1[1:0]) face the central
# channel and both write faces face a write channel.
set strips {}
foreach inst [macro_instances $strip_master $strip_pattern] {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "macros: no bank number in [$inst getName]"
    }
    lappend strips [list $bank $inst]
}
if {[llength $strips] == 0} {
    puts "macros: no strip macro in the netlist"
}
foreach entry [lsort -integer -index 0 $strips] {
    lassign $entry bank inst
    set column [expr {$bank % $strip_per_row}]
    set x [lindex [dict get $bands strip_x] $column]
    if {$bank < $strip_per_row} {
        place_one $inst $x [lindex [dict get $bands south_row] 0] R0
    } else {
        place_one $inst $x [lindex [dict get $bands north_row] 0] MX
    }
}

# ------------------------------------------------------------------------------
# Catalog and window list
# ------------------------------------------------------------------------------

# Both are R0 in the row above the logic band. Their port 0 faces (south and west) face the logic
# band, and the read face of the window list faces the channel along the north edge.
foreach {master_name name key} [list $catalog_master $catalog_name catalog $windows_master $windows_name windows] {
    set found [macro_instances $master_name $name]
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $name ($master_name)"
    }
    place_one [lindex $found 0] {*}[dict get $bands $key] R0
}

# ------------------------------------------------------------------------------
# Soft blockages
# ------------------------------------------------------------------------------

# The placer would fill the write channels, the north channel and the gaps between the strip macros,
# which global routing then overflows. Soft blockages keep logic out and still admit repair buffers.
# The gaps carry the read addresses, the clock trunks and every net between the central channel and
# the logic band.
set row_x0 [lindex [dict get $bands strip_x] 0]
set row_x1 [expr {[lindex [dict get $bands strip_x] end] + [lindex [dict get $bands strip_size] 0]}]
set channels [list \
    [list $row_x0 [lindex $core_box 1] $row_x1 [lindex [dict get $bands south_row] 0]] \
    [list $row_x0 [lindex [dict get $bands north_row] 1] $row_x1 [lindex [dict get $bands logic_band] 0]] \
    [list [lindex $core_box 0] [lindex [dict get $bands top_row] 1] [lindex $core_box 2] [lindex $core_box 3]]]
set strip_width [lindex [dict get $bands strip_size] 0]
foreach left [lrange [dict get $bands strip_x] 0 end-1] right [lrange [dict get $bands strip_x] 1 end] {
    foreach row {south_row north_row} {
        lappend channels [list [expr {$left + $strip_width}] [lindex [dict get $bands $row] 0] $right \
                               [lindex [dict get $bands $row] 1]]
    }
}
foreach channel $channels {
    lassign [lmap value $channel {expr {round($value * $units)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
}
