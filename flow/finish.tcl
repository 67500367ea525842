# ------------------------------------------------------------------------------
# finish.tcl           Fill, final database and hand-off views
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads

read_physical
read_timing $flow_corners
read_db $build/5_route.odb

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
connect_supplies
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
