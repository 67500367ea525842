# ------------------------------------------------------------------------------
# pdn.tcl              Power grid on met1 rails, met4 and met5 straps
# ------------------------------------------------------------------------------

# Sourced by floorplan.tcl after the macros and taps are placed.

connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# The met5 straps are the block's supply pins and also cross every SRAM, which blocks met1 to met4.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# Each SRAM's vccd1 and vssd1 ring is on met4 at its edges, joined to the met5 straps above it.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $srams \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen
