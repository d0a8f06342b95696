source [file dirname [info script]]/flow.tcl
open_stage 2_1_floorplan

# every flop but the synchronizer's becomes the scan flop of the same drive and threshold voltage;
# SI stays open until the chains are stitched by location after the first placement
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    puts "scan swap: $name stays out of the chains"
    continue
  }

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}.plain
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan swap: $swapped flops"
global_connect

run_hook POST_SCAN_SWAP_TCL
save_stage 2_2_scan_swap
