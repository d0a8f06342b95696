source [file dirname [info script]]/flow.tcl
open_stage 2_2_scan_swap

run_hook PRE_GLOBAL_PLACE_TCL
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 3_1_global_place
save_stage 3_1_global_place
