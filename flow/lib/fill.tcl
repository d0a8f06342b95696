source [file dirname [info script]]/flow.tcl
open_stage 5_2_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

save_stage 5_3_fill
