# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------

# Usage: openroad -exit scripts/check_floorplan.tcl, from the repository root. CHECK_DAMAGE may name
# a Tcl file that is sourced after the databases are read, to show that the check fails.

source [file join [file dirname [info script]] .. flow setup.tcl]

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------

set spec_utilization 45.0
set spec_aspect      1.5
set spec_sides {
    pix_*      west
    cmd_*      north
    match_*    east
    ring_*     south
    scan_*     south
    clk        south
    rst_n      south
    test_mode  south
}
set spec_strip_rows  {south R0 north MX}
set spec_chains      {0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 ring_clk}
set spec_channels    [dict create write 80.0 central 300.0 north 80.0 gap 60.0]

# Routing layers of the locked limits
set limit_layers [dict create]
set section ""
set channel [open $limits_toml]
foreach line [split [read $channel] \n] {
    regexp {^\s*\[(\S+)\]} $line -> section
    if {$section eq "routing" && [regexp {^\s*(top_layer|top_supply_layer)\s*=\s*"(\w+)"} $line -> key value]} {
        dict set limit_layers $key $value
    }
}
close $channel

# ------------------------------------------------------------------------------
# Databases
# ------------------------------------------------------------------------------

read_db $build/3_place.odb
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_floorplan.odb

if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
    puts "check: damaging the design with $::env(CHECK_DAMAGE)"
    source $::env(CHECK_DAMAGE)
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::units}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc result {item passed detail} {
    if {$passed} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr ::failures
    }
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set die  [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# ------------------------------------------------------------------------------
# Utilization at the floorplan and outline
# ------------------------------------------------------------------------------

set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set floorplan_core [box_um [$floorplan_block getCoreArea]]
lassign $floorplan_core x0 y0 x1 y1
set utilization [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
result utilization [expr {abs($utilization - $spec_utilization) <= $utilization_margin \
    && $target_utilization == $spec_utilization}] \
    [format "%.1f%% at the floorplan, flow target %.1f%%, specification %.1f%% within %.1f points" \
        $utilization $target_utilization $spec_utilization $utilization_margin]
result outline [expr {$floorplan_core eq $core && abs(($die_x1 - $die_x0) / ($die_y1 - $die_y0) - $spec_aspect) < 0.01 * $spec_aspect}] \
    [format "die %.2f x %.2f um, ratio %.4f, core unchanged since the floorplan: %s" \
        [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}] \
        [expr {$floorplan_core eq $core ? "yes" : "no"}]]

# ------------------------------------------------------------------------------
# Macros: rows, orientation, grid and channels
# ------------------------------------------------------------------------------

set macros  {}
set strips  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[string match $strip_pattern [plain [$inst getName]]]} {
        lappend strips $inst
    }
}

# Strip rows: south of the strips' mean height is the south row
set rows [dict create south {} north {}]
set orientation_errors {}
if {[llength $strips]} {
    set middle 0.0
    foreach inst $strips {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set middle [expr {$middle + ($y0 + $y1) / 2.0 / [llength $strips]}]
    }
    foreach inst $strips {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        dict lappend rows [expr {($y0 + $y1) / 2.0 < $middle ? "south" : "north"}] $inst
    }
}
dict for {side expected} $spec_strip_rows {
    if {[llength [dict get $rows $side]] != $strip_per_row} {
        lappend orientation_errors "[llength [dict get $rows $side]] strip macros in the $side row, not $strip_per_row"
    }
    set heights [lsort -unique [lmap inst [dict get $rows $side] {[$inst getBBox] yMin}]]
    if {[llength $heights] > 1} {
        lappend orientation_errors "the $side row is not level"
    }
    foreach inst [dict get $rows $side] {
        if {[$inst getOrient] ne $expected} {
            lappend orientation_errors "[plain [$inst getName]] in the $side row is [$inst getOrient], not $expected"
        }
    }
}
foreach name [list $catalog_name $windows_name] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend orientation_errors "$name is missing"
    } elseif {[$inst getOrient] ne "R0"} {
        lappend orientation_errors "$name is [$inst getOrient], not R0"
    }
}
result orientation [expr {![llength $orientation_errors]}] \
    [expr {[llength $orientation_errors] ? [join $orientation_errors {; }] : "south strip row R0, north row MX, catalog and window list R0"}]

# Top edges on the routing grid, none flush with the core
set grid_errors {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    # An R0 strip macro has its read face on top: its own offset (setup.tcl).
    set want $macro_grid_offset
    if {[[$inst getMaster] getName] eq $strip_master && [$inst getOrient] eq "R0" \
            && [string match *g_bank* [$inst getName]]} {
        set want $read_face_offset
    }
    set offset [expr {fmod($y1 - $want + 1e-6, $macro_grid_pitch)}]
    if {$offset > 0.01 && $offset < $macro_grid_pitch - 0.01} {
        lappend grid_errors [format "%s top edge %.3f um is %.3f um off the grid (%.1f um above a line)" [plain [$inst getName]] $y1 $offset $want]
    }
    if {$x0 - $core_x0 < 1.0 || $core_x1 - $x1 < 1.0 || $y0 - $core_y0 < 1.0 || $core_y1 - $y1 < 1.0} {
        lappend grid_errors "[plain [$inst getName]] is flush with the core edge"
    }
}
result macro_grid [expr {![llength $grid_errors]}] \
    [expr {[llength $grid_errors] ? [join $grid_errors {; }] : [format "%d macros, top edges at %.1f um (south strip row %.1f um) plus a multiple of %.1f um" [llength $macros] $macro_grid_offset $read_face_offset $macro_grid_pitch]}]

# Channels of the plan between the rows
set channel_errors {}
if {[llength [dict get $rows south]] && [llength [dict get $rows north]]} {
    set south [dict get $rows south]
    set north [dict get $rows north]
    set south_box [box_um [[lindex $south 0] getBBox]]
    set north_box [box_um [[lindex $north 0] getBBox]]
    set measured [dict create \
        write   [expr {[lindex $south_box 1] - $core_y0}] \
        central [expr {[lindex $north_box 1] - [lindex $south_box 3]}]]
    set top [$block findInst $catalog_name]
    if {$top ne "NULL"} {
        dict set measured north [expr {$core_y1 - [lindex [box_um [$top getBBox]] 3]}]
    }
    foreach row [list $south $north] {
        set boxes [lsort -real -index 0 [lmap inst $row {box_um [$inst getBBox]}]]
        for {set i 1} {$i < [llength $boxes]} {incr i} {
            set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2]}]
            if {![dict exists $measured gap] || $gap < [dict get $measured gap]} {
                dict set measured gap $gap
            }
        }
    }
    dict for {name width} $spec_channels {
        if {![dict exists $measured $name]} {
            lappend channel_errors "no $name channel"
        } elseif {[dict get $measured $name] < $width - 0.01} {
            lappend channel_errors [format "%s channel %.2f um, under %.1f um" $name [dict get $measured $name] $width]
        }
    }
} else {
    lappend channel_errors "no strip rows to measure"
}
result channels [expr {![llength $channel_errors]}] \
    [expr {[llength $channel_errors] ? [join $channel_errors {; }] : "write, central, north channels and row gaps at least [dict values $spec_channels] um"}]

# ------------------------------------------------------------------------------
# Halos and the channel in front of each pin face in use
# ------------------------------------------------------------------------------

set halo_errors {}
set macro_boxes [lmap inst $macros {box_um [$inst getBBox]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach macro $macros box $macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x0 < $mx1 + $macro_halo - 0.01 && $x1 > $mx0 - $macro_halo + 0.01 \
            && $y0 < $my1 + $macro_halo - 0.01 && $y1 > $my0 - $macro_halo + 0.01} {
            lappend halo_errors "[plain [$inst getName]] within $macro_halo um of [plain [$macro getName]]"
        }
    }
}
result halo [expr {![llength $halo_errors]}] \
    [expr {[llength $halo_errors] ? "[llength $halo_errors] cells, first [lrange $halo_errors 0 2]" : "no cell within $macro_halo um of a macro"}]

# A face is in use when a pin on it has a net. The free distance in front of it runs to the nearest
# macro that overlaps the face's span, or to the core edge.
set face_errors {}
set faces_in_use 0
foreach inst $macros box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set used [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
        if {$py1 >= $my1 - 1.0} { dict set used north 1 }
        if {$py0 <= $my0 + 1.0} { dict set used south 1 }
        if {$px1 >= $mx1 - 1.0} { dict set used east 1 }
        if {$px0 <= $mx0 + 1.0} { dict set used west 1 }
    }
    foreach face [dict keys $used] {
        incr faces_in_use
        switch $face {
            north { set free [expr {$core_y1 - $my1}] }
            south { set free [expr {$my0 - $core_y0}] }
            east  { set free [expr {$core_x1 - $mx1}] }
            west  { set free [expr {$mx0 - $core_x0}] }
        }
        foreach other $macro_boxes {
            lassign $other ox0 oy0 ox1 oy1
            if {$other eq $box} continue
            set beside_x [expr {$ox0 < $mx1 && $ox1 > $mx0}]
            set beside_y [expr {$oy0 < $my1 && $oy1 > $my0}]
            switch $face {
                north { if {$beside_x && $oy0 >= $my1} { set free [expr {min($free, $oy0 - $my1)}] } }
                south { if {$beside_x && $oy1 <= $my0} { set free [expr {min($free, $my0 - $oy1)}] } }
                east  { if {$beside_y && $ox0 >= $mx1} { set free [expr {min($free, $ox0 - $mx1)}] } }
                west  { if {$beside_y && $ox1 <= $mx0} { set free [expr {min($free, $mx0 - $ox1)}] } }
            }
        }
        if {$free < $min_pin_channel - 0.01} {
            lappend face_errors [format "%s %s face has %.2f um" [plain [$inst getName]] $face $free]
        }
    }
}
result pin_channel [expr {![llength $face_errors] && $faces_in_use > 0}] \
    [expr {[llength $face_errors] ? [join $face_errors {; }] : "$faces_in_use faces in use, each with at least $min_pin_channel um in front"}]

# ------------------------------------------------------------------------------
# Placement blockages
# ------------------------------------------------------------------------------

# Soft blockages keep logic out of the channels' mouths and the gaps between strip macros, which carry
# routes only. A hard blockage there would also keep out the repair buffers.
set blockage_errors {}
set soft 0
set covered {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    foreach inst $strips {
        lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
        if {$bx0 < $mx1 + $strip_gap && $bx1 > $mx1 && $by0 < $my1 && $by1 > $my0} {
            if {![$blockage isSoft]} {
                lappend blockage_errors "hard blockage in the gap east of [plain [$inst getName]]"
            } elseif {$bx0 <= $mx1 + 1.0 && $by0 <= $my0 + 1.0 && $by1 >= $my1 - 1.0} {
                lappend covered [$inst getName]
            }
        }
    }
}
foreach inst $strips {
    lassign [box_um [$inst getBBox]] mx0 my0 mx1 my1
    set east_neighbour 0
    foreach other $strips {
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        if {$ox0 > $mx1 && $ox0 < $mx1 + 2 * $strip_gap && $oy0 < $my1 && $oy1 > $my0} {
            set east_neighbour 1
        }
    }
    if {$east_neighbour && [$inst getName] ni $covered} {
        lappend blockage_errors "no soft blockage over the gap east of [plain [$inst getName]]"
    }
}
if {$soft == 0} {
    lappend blockage_errors "no soft blockage over the channels"
}
result blockages [expr {![llength $blockage_errors]}] \
    [expr {[llength $blockage_errors] ? [join $blockage_errors {; }] : "$soft soft blockages, every gap between strip macros covered"}]

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set side_errors {}
set settings_sides [dict create]
dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
        dict set settings_sides $pattern $side
    }
}
dict for {pattern side} $spec_sides {
    if {![dict exists $settings_sides $pattern] || [dict get $settings_sides $pattern] ne $side} {
        lappend side_errors "flow setting puts $pattern not on the $side edge"
    }
}

# Bands from the macros as placed
set central {}
set logic {}
set clock_gap {}
if {[llength [dict get $rows south]] && [llength [dict get $rows north]]} {
    set south_boxes [lsort -real -index 0 [lmap inst [dict get $rows south] {box_um [$inst getBBox]}]]
    set north_boxes [lmap inst [dict get $rows north] {box_um [$inst getBBox]}]
    set central [list [lindex $south_boxes 0 3] [lindex $north_boxes 0 1]]
    set top [$block findInst $catalog_name]
    if {$top ne "NULL"} {
        set logic [list [lindex $north_boxes 0 3] [lindex [box_um [$top getBBox]] 1]]
    }
    set middle [expr {[llength $south_boxes] / 2}]
    set clock_gap [list [lindex $south_boxes [expr {$middle - 1}] 2] [lindex $south_boxes $middle 0]]
}

set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern side} $spec_sides {
        if {[string match $pattern $name]} {
            set expected $side
            break
        }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend side_errors "$name has no pin"
        continue
    }
    lassign [box_um [[lindex $pins 0] getBBox]] px0 py0 px1 py1
    set side [expr {$px0 <= $die_x0 + 0.01 ? "west" : $px1 >= $die_x1 - 0.01 ? "east" : \
        $py0 <= $die_y0 + 0.01 ? "south" : $py1 >= $die_y1 - 0.01 ? "north" : "inside"}]
    incr checked
    if {$side ne $expected} {
        lappend side_errors "$name on the $side edge, not $expected"
        continue
    }
    set y [expr {($py0 + $py1) / 2.0}]
    set x [expr {($px0 + $px1) / 2.0}]
    if {[string match pix_* $name] && [llength $central] && ($y < [lindex $central 0] || $y > [lindex $central 1])} {
        lappend side_errors [format "%s at y %.1f, outside the central channel" $name $y]
    }
    if {[string match match_* $name] && [llength $logic] && ($y < [lindex $logic 0] || $y > [lindex $logic 1])} {
        lappend side_errors [format "%s at y %.1f, outside the logic band" $name $y]
    }
    if {$name eq "clk" && [llength $clock_gap] && ($x < [lindex $clock_gap 0] || $x > [lindex $clock_gap 1])} {
        lappend side_errors [format "clk at x %.1f, not below the middle gap of the south row" $x]
    }
}
result pin_side [expr {![llength $side_errors] && $checked > 0}] \
    [expr {[llength $side_errors] ? "[llength $side_errors] errors, first [lrange $side_errors 0 3]" : "$checked ports on their edges and bands"}]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set layer_errors {}
if {[lindex $signal_layers end] ne [dict get $limit_layers top_layer]} {
    lappend layer_errors "signals routed to [lindex $signal_layers end], limit [dict get $limit_layers top_layer]"
}
if {[lindex $grid_layers end] ne [dict get $limit_layers top_supply_layer] || $grid_layers ne {met4 met5}} {
    lappend layer_errors "grid straps on $grid_layers, limit met4 and [dict get $limit_layers top_supply_layer]"
}
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [dict get $limit_layers top_layer]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
                lappend layer_errors "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
# Rails and straps are the supply shapes longer than 10 um; via stacks leave short pads between.
set strap_layers {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && max([$box getDX], [$box getDY]) > 10 * $units} {
                    lappend strap_layers [[$box getTechLayer] getName]
                }
            }
        }
    } else {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                    lappend layer_errors "net [$net getName] on [[$shape getTechLayer] getName]"
                    break
                }
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
if {$strap_layers ne [lsort [list $rail_layer {*}$grid_layers]]} {
    lappend layer_errors "supply wires on $strap_layers"
}
result routing_layers [expr {![llength $layer_errors]}] \
    [expr {[llength $layer_errors] ? [join [lrange $layer_errors 0 4] {; }] : "signals on met1 to [dict get $limit_layers top_layer], supply on $strap_layers"}]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set iterm [$source findITerm CLK]
        } elseif {[regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate)} $master]} {
            set iterm [$source findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and the scan output reached from a net, through buffers and delay cells
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$} $master]} {
                set output [$inst findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

set scan_errors {}
set flops [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(s?e?df\w+)_\d+$} $master -> kind]} {
        dict set flops [$inst getId] $inst
        if {![string match s* $kind]} {
            lappend scan_errors "[plain [$inst getName]] is not a scan flop"
        }
    }
}
set chained [dict create]
set lengths {}
foreach {chain clock} $spec_chains {
    if {[dict get $scan_chains $chain] ne $clock} {
        lappend scan_errors "flow setting puts chain $chain on [dict get $scan_chains $chain], not $clock"
    }
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        lappend scan_errors "scan_in\[$chain\] is missing or open"
        continue
    }
    set net [$input getNet]
    set length 0
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend scan_errors "chain $chain: [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                lappend scan_errors "chain $chain ends on $object"
            }
            break
        }
        set name [plain [$object getName]]
        if {[dict exists $chained [$object getId]]} {
            lappend scan_errors "chain $chain: $name is in a chain twice"
            break
        }
        dict set chained [$object getId] $chain
        incr length
        if {[clock_port $object] ne $clock} {
            lappend scan_errors "chain $chain: $name is on '[clock_port $object]', not $clock"
        }
        set output [$object findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            lappend scan_errors "chain $chain: $name has no output net"
            break
        }

        # A synchronizer's first stage feeds its second stage and nothing else.
        if {[string match $sync_first $name]} {
            set partner [string map {stage_q[0] stage_q[1]} $name]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [plain [[$iterm getInst] getName]] ne $partner} {
                    lappend scan_errors "chain $chain: $name feeds [plain [[$iterm getInst] getName]]"
                }
            }
            if {[llength [$net getBTerms]]} {
                lappend scan_errors "chain $chain ends on the first stage $name"
            }
        }
    }
    lappend lengths $length
}
set unchained [expr {[dict size $flops] - [dict size $chained]}]
if {$unchained} {
    lappend scan_errors "$unchained flops in no chain"
}
result scan_chains [expr {![llength $scan_errors]}] \
    [expr {[llength $scan_errors] ? "[llength $scan_errors] errors, first [join [lrange $scan_errors 0 3] {; }]" : "[llength $lengths] chains of $lengths flops, [dict size $flops] flops in all"}]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures items failed"
    exit 1
}
puts "check_floorplan: all items passed"
