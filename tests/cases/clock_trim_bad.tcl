# ------------------------------------------------------------------------------
# clock_trim_bad.tcl   A trim buffer on one leaf clock net
# ------------------------------------------------------------------------------

# The first flip-flop on a clock net takes a clkbuf_4 ahead of its clock pin, as the skew trim did.
set damaged NULL
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    [$iterm getNet] setDoNotTouch 0
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name clk_trim -net_name clk_trim_net
    set damaged [$inst getName]
    break
}
if {$damaged eq "NULL"} {
    error "clock_trim_bad: no flip-flop on a clock net"
}
puts "clock_trim_bad: clkbuf_4 ahead of $damaged/CLK"
