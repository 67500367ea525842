# ------------------------------------------------------------------------------
# floorplan_bad.tcl    Damaged floorplan that check_floorplan must reject
# ------------------------------------------------------------------------------

# Sourced by scripts/check_floorplan.tcl through CHECK_DAMAGE, in memory only.

set damaged_block [ord::get_db_block]
set damaged_units [[ord::get_db_tech] getDbUnitsPerMicron]

# A north-row strip macro turned to R0
foreach inst [$damaged_block getInsts] {
    if {[string match $strip_pattern [string map {\\ {}} [$inst getName]]] && [$inst getOrient] eq "MX"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# A pixel pin moved to the east edge
set pin [lindex [[$damaged_block findBTerm {pix_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$damaged_block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 1000}] [expr {[$die yMax] / 2}] [$die xMax] [expr {[$die yMax] / 2 + 300}]

# A cell pushed against the catalog macro
set macro_box [[$damaged_block findInst $catalog_name] getBBox]
foreach inst [$damaged_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setLocation [expr {[$macro_box xMin] + 2000}] [expr {[$macro_box yMin] - 2720}]
        break
    }
}

# Signals allowed onto met5, and a target utilization off the specification
set signal_layers {met1 met5}
set target_utilization 60.0

# One scan input opened
foreach inst [$damaged_block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}
