# ------------------------------------------------------------------------------
# views.tcl            Run-time copies of the SRAM views
# ------------------------------------------------------------------------------

# Usage: tclsh flow/views.tcl OUTPUT_DIR

set output [lindex $argv 0]
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set kit    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

foreach macro $macros {

    # ------------------------------------------------------------------------------
    # LEF
    # ------------------------------------------------------------------------------

    # The kit's LEF states no gate area, so the antenna checker would pass every net into the
    # macro. Give each input pin the area of a small gate so that those nets are repaired too.
    set added 0
    set lines {}
    foreach line [split [read_text $kit/lef/$macro.lef] \n] {
        lappend lines $line
        if {[regexp {^(\s*)DIRECTION INPUT ;} $line -> indent]} {
            lappend lines "${indent}ANTENNAGATEAREA 0.06 ;"
            incr added
        }
    }
    if {$added == 0} {
        error "views: no input pin found in $macro.lef"
    }
    write_text $output/$macro.lef [join $lines \n]
    puts "views: $macro.lef, $added input pins given a gate area"

    # ------------------------------------------------------------------------------
    # Liberty
    # ------------------------------------------------------------------------------

    # The address and mask buses carry a 0.04 ns transition limit that no cell of the kit meets, and
    # that stops repair_design at the slow corner. Drop it, so that the SDC's own limit applies.
    set removed 0
    set bus ""
    set lines {}
    set lib_name ${macro}_TT_1p8V_25C.lib
    foreach line [split [read_text $kit/lib/$lib_name] \n] {
        regexp {^\s*bus\((\w+)\)} $line -> bus
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            if {![regexp {^(addr\d|wmask\d)$} $bus]} {
                error "views: 0.04 ns limit on bus '$bus' of $lib_name"
            }
            incr removed
            continue
        }
        lappend lines $line
    }
    if {$removed == 0} {
        error "views: no 0.04 ns limit found in $lib_name"
    }
    write_text $output/$lib_name [join $lines \n]
    puts "views: $lib_name, limit removed from $removed buses"
}
