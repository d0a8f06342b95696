source [file dirname [info script]]/flow.tcl
open_stage 3_2_scan_stitch

# the chains and the scan output buffers are new since the first placement
global_placement -incremental -timing_driven -routability_driven -density $place_density

# electrical repair and legal rows
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement
global_connect

run_hook POST_PLACE_TCL
estimate_parasitics -placement
report_stage 3_3_place
save_stage 3_3_place
