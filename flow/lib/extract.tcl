source [file dirname [info script]]/flow.tcl

# parasitics of the final layout
# the router's patches stay in the database apart from its wires, and the extraction leaves them
# out, so a load reached only through a patch came out unjoined. The layout is read back from its
# DEF, where the patches are plain wire.
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $file
}
read_def $build/6_final.def

# the platform's rules hold one model, so every corner gets the same extraction
extract_wires
foreach corner $::env(CORNERS) {
  write_spef $build/6_final_$corner.spef
}
