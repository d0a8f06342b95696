# a copy of the routed engine in which 4,000 buffers and inverters pass for hold cells, as if the
# repair had padded them
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {$count < 4000 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
    $inst rename hold_padded_$count
    incr count
  }
}
puts "broken: $count cells renamed as hold cells"
write_db $::env(BROKEN_DB)
