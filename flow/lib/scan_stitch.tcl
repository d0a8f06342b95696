source [file dirname [info script]]/flow.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_excluded [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
}
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# chains by location
# each chain takes a vertical strip of the core with an equal share of the flops, and runs through
# it in bands, alternating west-east and east-west, from the south edge upwards
set band_height [expr {5.4 * [$block getDbUnitsPerMicron]}]
set by_x [lsort -integer -index 0 $flops]
set buffer_master [[ord::get_db] findMaster $scan_buffer]
set report [open $build/reports/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set first [expr {$k * $count / $scan_chains}]
  set last [expr {($k + 1) * $count / $scan_chains - 1}]
  set ordered {}
  foreach flop [lrange $by_x $first $last] {
    lassign $flop x0 y0 x1 y1 inst
    set band [expr {($y0 + $y1) / 2 / int($band_height)}]
    set key [expr {$band % 2 ? -($x0 + $x1) : ($x0 + $x1)}]
    lappend ordered [list $band $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $ordered]]

  # scan_in[k] -> SI ... QN -> SI ... QN -> buffer -> scan_out[k]
  # SDFH has only the inverted output, so every stage inverts the shifted bit
  set from [[$block findBTerm "scan_in\[$k\]"] getNet]
  puts $report "chain $k length [llength $ordered]"
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $from
    set output [$inst findITerm QN]
    set from [$output getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_chain_${k}_[$inst getName]"]
      $output connect $from
    }
    puts $report "  [$inst getName]"
  }

  # the scan output is tied low in the RTL: its tie cell, and the port buffer behind it, give way to
  # a buffer from the chain's end
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set drivers [$port_net getITerms]
  if {[llength $drivers] != 1 || ![[lindex $drivers 0] isOutputSignal]} {
    error "scan stitch: scan_out\[$k\] is driven by more than one cell or also read"
  }
  set constant [lindex $drivers 0]
  while {$constant ne ""} {
    set inst [$constant getInst]
    set output [$constant getNet]
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
    }]
    odb::dbInst_destroy $inst
    if {$output ne $port_net} {
      odb::dbNet_destroy $output
    }
    set constant ""
    foreach net $inputs {
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set constant [lindex [$net getITerms] 0]
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $port_net
  set pin [$port getBBox]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
}
close $report
global_connect
puts "scan stitch: $count flops in $scan_chains chains"

save_stage 3_2_scan_stitch
