source [file dirname [info script]]/flow.tcl
set ::clock_tree_built 1
set corners {slow fast}
open_stage 4_cts
set_propagated_clock [all_clocks]

run_hook PRE_GLOBAL_ROUTE_TCL
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# edits on the routes
estimate_parasitics -global_routing
global_route -start_incremental

# port buffers
# sign-off wants a buffer or inverter on each switching port, on every load of an input and as the
# driver of an output; synthesis leaves it out where a port has a single load, and the repairs
# must not take it out again
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ni {INPUT OUTPUT}} {
    continue
  }
  set box [$bterm getBBox]
  set micron [$block getDbUnitsPerMicron]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  set masters {}
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      lappend masters [[[$iterm getInst] getMaster] getName]
      lassign [[$iterm getInst] getLocation] x y
      set reach [expr {max($reach, abs($x / double($micron) - [lindex $location 0]) +
        abs($y / double($micron) - [lindex $location 1]))}]
    }
  }
  # an output's driver must also stand near its pin: a partition's timing view lumps the wire between
  # them into the pin, and at the top an engine output 161 um from its inverter broke the slew limit
  if {(![llength [lsearch -all -inline -regexp -not $masters {^(BUF|INV|HB)}]] &&
       ([$bterm getIoType] eq "INPUT" || $reach <= $port_reach)) ||
      [llength [lsearch -all -inline -glob $masters TIE*]]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location $location \
    -buffer_name port_buffer_$index -net_name port_net_$index]
  set_dont_touch $buffer
  puts "5_1_global_route: [$bterm getName] buffered"
  incr index
}

# timing repair
# both corners are loaded, so hold is padded where the fast corner needs it. The scan chains join
# flops directly, and at the fast corner nearly every scan input takes a hold buffer, more than
# the repair's default share of the cells.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
allow_hold_cells
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -max_buffer_percent 60
bar_hold_cells
detailed_placement
global_route -end_incremental
check_placement
global_connect

# antennas
set antennas [check_antennas -report_file $build/reports/5_1_antennas.rpt]
if {$antennas > 0} {
  repair_antennas
  set antennas [check_antennas -report_file $build/reports/5_1_antennas.rpt]
}
puts "5_1_global_route: $antennas antenna violations"

run_hook POST_GLOBAL_ROUTE_TCL
estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
