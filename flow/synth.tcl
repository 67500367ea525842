# ------------------------------------------------------------------------------
# synth.tcl            Yosys synthesis of cdm at the slow corner
# ------------------------------------------------------------------------------

# Usage: yosys -c flow/synth.tcl, with RTL_FILES, SYNTH_OUT and, for the count of cells
# by unit, SYNTH_UNITS=1.

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set rtl_files  $::env(RTL_FILES)
set output     $::env(SYNTH_OUT)
set by_unit    [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]
set slow_lib   $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set period_ps  13333

set lib_dont_use {}
foreach pattern $dont_use {
    lappend lib_dont_use -dont_use $pattern
}

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

read_liberty -lib $slow_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

if {$by_unit} {
    read_slang --top $design --ignore-assertions --keep-hierarchy {*}$rtl_files
} else {
    read_slang --top $design --ignore-assertions {*}$rtl_files
}
hierarchy -check -top $design

# The clock gates and SRAMs are instantiated cells and must reach the netlist as written.
setattr -set keep 1 t:sky130_fd_sc_hd__sdlclkp_* t:sky130_sram_*

yosys proc

# Registers copied on purpose to cut a fanout carry the replica attribute. The generic script would
# merge them again, and the memory pass would fold them into read ports, so they are mapped to a
# library flop first (flow/replica_map.v). Any other kind of register under the attribute stops
# synthesis.
select -set replicas w:* a:replica %i %ci1 t:\$*dff* %i
select -assert-min 1 @replicas
techmap -map [file join [file dirname [info script]] replica_map.v] @replicas
select -assert-none w:* a:replica %i %ci1 t:\$*dff* %i

# Register arrays become flops here, word by word. Left to the generic script, adjacent read ports
# merge into wide words and the flops lose the names of the RTL's elements.
memory -nowiden

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# Parallel-prefix carries and Booth multipliers, mapped for delay by ABC below
if {$by_unit} {
    synth -top $design -booth -noabc -extra-map +/choices/kogge-stone.v
} else {
    synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
}

# Flops are named after the register they hold, so equivalence pairs them by name.
splitnets
yosys rename -wire t:*DFF*
yosys rename -wire -suffix {$_DFF_P_} t:sky130_fd_sc_hd__dfxtp_1
opt -purge

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

dfflibmap -liberty $slow_lib {*}$lib_dont_use
opt
setundef -zero

set constraints [file join [file dirname $output] abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell $port_buffer"
puts $channel "set_load 0.010"
close $channel

abc -liberty $slow_lib {*}$lib_dont_use -constr $constraints -D $period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf $port_buffer A X
check -assert -mapped

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

if {$by_unit} {
    tee -o $output stat -liberty $slow_lib
} else {
    tee -o [file rootname $output].stat stat -liberty $slow_lib
    write_verilog -noattr -noexpr -nohex -nodec $output
}
