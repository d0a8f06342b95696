source [file dirname [info script]]/flow.tcl
open_stage 3_3_place

run_hook PRE_CTS_TCL
source $level_dir/clock.tcl

# port budgets count from the mean clock arrival once the tree stands, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
source [file dirname [info script]]/scan_order.tcl
reorder_scan_chains
estimate_parasitics -placement

allow_hold_cells
repair_timing -setup -hold -hold_margin $hold_margin
bar_hold_cells
detailed_placement
check_placement
global_connect

run_hook POST_CTS_TCL
estimate_parasitics -placement
report_clock_skew > $build/reports/4_cts_skew.rpt
report_stage 4_cts
save_stage 4_cts
