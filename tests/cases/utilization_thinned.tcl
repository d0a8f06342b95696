read_db $::env(CHECK_DB)

# every tenth standard cell goes, taps and macros stay
set count 0
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {[incr count] % 10 == 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "broken: $removed of $count cells removed"
write_db $::env(BROKEN_DB)
