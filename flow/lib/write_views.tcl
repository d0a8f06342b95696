source [file dirname [info script]]/flow.tcl
open_stage 3_3_place

write_def $build/3_3_place.def
write_verilog -remove_cells {TAPCELL*} $build/3_3_place.v

remove_scan_outputs
write_verilog -remove_cells {TAPCELL*} $build/3_3_place_equiv.v
