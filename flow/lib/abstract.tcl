source [file dirname [info script]]/flow.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(VIEW)

if {$view eq "lef"} {
  read_libraries
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
} else {
  # timing view of one corner
  # each corner is written in a session of its own: with several loaded, a fast view took the slow
  # corner's clock-to-output. The constraints leave out the port drivers for this view.
  open_stage $stage
  if {[regexp {^[4-6]_} $stage]} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view $build/abstract/${level}_$view.lib
}
