# ------------------------------------------------------------------------------
# net_names.tcl        Nets renamed where they share a name with a cell
# ------------------------------------------------------------------------------
#
# Sourced by the final stages of the base flow (flow/finish.tcl) and of the flight ECO
# (eco/flight_final.tcl). A Verilog netlist cannot give a cell and a net one name, and insert_buffer
# gives both the number that it appends to -buffer_name and -net_name: run 042's final netlist declared
# the wire sram_in78 beside the buf_2 sram_in78, and sign-off's reading of it stopped ("Failed to detect
# width for identifier"). Each such net takes the suffix _net (and a number where that is taken too).
# Returns the number of nets renamed.
proc rename_clashing_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new_name ${name}_net
        set index 0
        while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
            incr index
            set new_name ${name}_net$index
        }
        if {![$net rename $new_name]} {
            error "net_names: net $name could not be renamed to $new_name"
        }
        incr renamed
    }
    return $renamed
}
