if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  foreach file $::env(CHECK_LEFS) {
    read_lef $file
  }
  read_def $::env(CHECK_DEF)
}

# u_engine1 moves 6 um east, away from u_engine0
set inst [[ord::get_db_block] findInst u_engine1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
puts "broken: u_engine1 moved 6 um east"
if {[info exists ::env(BROKEN_DB)]} {
  write_db $::env(BROKEN_DB)
} else {
  write_def $::env(BROKEN_DEF)
}
