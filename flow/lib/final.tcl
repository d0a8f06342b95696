source [file dirname [info script]]/flow.tcl
set ::clock_tree_built 1
open_stage 5_3_fill
set_propagated_clock [all_clocks]

# layout and netlists
# sign-off reads the DEF; the full netlist keeps taps and fillers, the equivalence netlist has neither
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v
remove_scan_outputs
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build/6_final_equiv.v
