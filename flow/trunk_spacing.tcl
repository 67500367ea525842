# ------------------------------------------------------------------------------
# trunk_spacing.tcl    Clock leg spacing for later routing sessions
# ------------------------------------------------------------------------------

# A router that reads a routed database takes the clock legs' stored met4 segments at the layer's
# 0.3 um width, not the 0.6 um of their rule (net2733, 0.24 um from a leg at run 038b's sign-off).
# The rule's met4 spacing is raised to 0.45 um, which keeps 0.3 um from the real edge and still fits
# a wire on the next track. The route stage draws the legs itself and keeps the original rule; the
# databases written after this call carry the wider spacing (post_verify.tcl reads one).

proc widen_trunk_spacing {} {
    set tech  [ord::get_db_tech]
    set block [ord::get_db_block]
    set rule  [$block findNonDefaultRule clock_trunk]
    if {$rule eq "NULL"} {
        error "widen_trunk_spacing: no clock_trunk rule in the database"
    }
    set layer_rule [$rule getLayerRule [$tech findLayer met4]]
    if {$layer_rule eq "NULL"} {
        error "widen_trunk_spacing: the clock_trunk rule has no met4 entry"
    }
    set units [$tech getDbUnitsPerMicron]
    $layer_rule setSpacing [expr {round(0.45 * $units)}]
    set legs 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] eq "clock_trunk"} {
            incr legs
        }
    }
    puts [format "trunk spacing: clock_trunk met4 width %.2f um, spacing %.2f um, on %d nets" \
        [expr {[$layer_rule getWidth] / double($units)}] [expr {[$layer_rule getSpacing] / double($units)}] $legs]
}
