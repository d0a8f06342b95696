source [file dirname [info script]]/flow.tcl

set stage $::env(ABSTRACT_STAGE)
set view $::env(VIEW)

if {$view eq "lef"} {
  read_libraries
  read_db $build/$stage.odb
  write_abstract_lef -bloat_occupied_layers $build/abstract/$level.lef
  exit
}

# timing view of one corner
# each corner is written in a session of its own: with several loaded, a fast view took the slow
# corner's clock-to-output. A driving cell on the clock port would count into every arc, so the
# view reads a copy of the constraints without set_driving_cell lines.
set constraints $build/abstract/${level}_${view}_view.sdc
set input [open $::env(SDC_FILE)]
set output [open $constraints w]
while {[gets $input line] >= 0} {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $output $line
  }
}
close $input
close $output

if {[regexp {^[4-6]_} $stage]} {
  set ::clock_tree_built 1
}
read_libraries
read_db $build/$stage.odb
# a revision may take the parasitics of the sign-off run that read its layout, so that its views
# time the partition as sign-off does
if {[info exists ::env(ABSTRACT_PARASITICS)] && $::env(ABSTRACT_PARASITICS) ne ""} {
  read_spef $::env(ABSTRACT_PARASITICS)/[dict get {slow SS fast FF typical TT} $view].spef
} elseif {$stage eq "6_final"} {
  read_spef $build/6_final_$view.spef
}
read_constraints $constraints
source $::env(PLATFORM_DIR)/setRC.tcl
uplevel #0 source $level_dir/setup.tcl
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}
if {$stage ne "6_final"} {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view $build/abstract/${level}_$view.lib
