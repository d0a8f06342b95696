source [file dirname [info script]]/flow.tcl
set ::clock_tree_built 1
set corners {slow fast}
open_stage 5_1_global_route
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set violations_file $build/reports/5_2_route_drc.rpt
lassign [split $signal_layers -] bottom_layer top_layer
set options [list -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# pins without access
# the router can stop with DRT-1231 on a pin that it can't reach past the wires already laid, also on
# nets that nothing touched; the wires of the nets named in the log go, and the route runs again
if {[catch {detailed_route {*}$options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set file [open $build/logs/5_2_route.log]
  foreach line [split [read $file] \n] {
    if {[string match *DRT-1231* $line]} {
      append message " " $line
    }
  }
  close $file
  set nets {}
  foreach word [regexp -all -inline {[^\s'"(),;]+} $message] {
    set word [string trimright $word .:]
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && $net ni $nets} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "DRT-1231 names no net or pin of the design: $message"
  }
  foreach net $nets {
    puts "5_2_route: wires of [$net getName] removed after DRT-1231"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$options
}

run_hook POST_DETAIL_ROUTE_TCL

# violations as the router counts them
drt::check_drc -output_file $violations_file -fixed_pairs off -fixed_pairs_spacing off
set violations 0
set file [open $violations_file]
while {[gets $file line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
puts "5_2_route: $violations routing violations"
set antennas [check_antennas -report_file $build/reports/5_2_route_antennas.rpt]
puts "5_2_route: $antennas antenna violations"
save_stage 5_2_route

# timing on extracted wires
# the extraction drops the router's patches, so it comes after the database is written, and the
# timer sees its result only through the SPEF
extract_wires
write_spef $build/5_2_route.spef
read_spef $build/5_2_route.spef
report_stage 5_2_route
