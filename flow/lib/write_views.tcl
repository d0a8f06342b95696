source [file dirname [info script]]/flow.tcl
open_stage 3_3_place

write_def $build/3_3_place.def
write_verilog -remove_cells {TAPCELL*} $build/3_3_place.v

# the equivalence netlist leaves out the scan outputs, which the RTL ties low
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
write_verilog -remove_cells {TAPCELL*} $build/3_3_place_equiv.v
