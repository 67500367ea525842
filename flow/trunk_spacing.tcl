# ------------------------------------------------------------------------------
# trunk_spacing.tcl    Spacing to the clock legs for a router in a later session
# ------------------------------------------------------------------------------

# Sourced after read_db by every stage that runs the detailed router on an already routed database:
# the post-route repair, its clean-up, and the flight ECO's route and clean-up.
#
# The clock legs carry the clock_trunk rule, 0.6 um on met4 against the layer's 0.3 um, and their wires
# are stored with that rule. In run 038 the post-route stage's router, in a session of its own, drew
# net2733 on met4 at x = 920.69 um beside the leg clk_intake_tap36_r0_net at x = 921.38 um: the edges
# stood 0.24 um apart against the 0.3 um of m4.2. That is legal only for a leg of the default 0.3 um
# width, and the clean-up stage's router did not mark it either, so a router that reads a routed
# database measures the legs' existing wires at the default width. The rule's met4 spacing is
# therefore raised to 0.45 um, the 0.3 um of the layer and the 0.15 um by which each edge of the wide
# wire lies beyond the default one. A wire on the next track, 0.92 um from the leg's centre, still
# keeps 0.47 um from the leg's real edge, so the legs take no more tracks than before. The route stage
# draws the legs itself and keeps its rule's spacing unchanged.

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
