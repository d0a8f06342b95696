set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# standard-cell area once the flops are scan flops
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# outline
# the height is the band's, less a channel above and below; the width follows from the utilization
set margin [expr {4 * $row_height}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {ceil($cell_area / $utilization / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cell area %.1f um2, core %.2f x %.2f um" $cell_area $core_width $core_height]

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 [expr {$core_ux + $margin}] [expr {$core_uy + $margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins
# a column spreads its ports evenly over the tracks of its layers between two bounds, in port
# order from the first; ports must come in the order of the wires that meet them
proc place_pin_column {ports edge layers first second} {
  set die [$::block getDieArea]
  set low [ord::microns_to_dbu [expr {min($first, $second)}]]
  set high [ord::microns_to_dbu [expr {max($first, $second)}]]
  set slots {}
  foreach name $layers {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $name]]
    set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
    foreach track $tracks {
      if {$track >= $low && $track <= $high} {
        lappend slots [list $track $name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {$first > $second} {
    set slots [lreverse $slots]
  }
  set step [expr {double([llength $slots]) / [llength $ports]}]
  if {$step < 1} {
    error "$edge edge: [llength $ports] pins for [llength $slots] tracks"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int($index * $step + $step / 2)}]] track layer
    incr index
    set along [ord::dbu_to_microns $track]
    switch $edge {
      left {set location [list [ord::dbu_to_microns [$die xMin]] $along]}
      right {set location [list [ord::dbu_to_microns [$die xMax]] $along]}
      bottom {set location [list $along [ord::dbu_to_microns [$die yMin]]]}
      top {set location [list $along [ord::dbu_to_microns [$die yMax]]]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  }
}

proc port_names {args} {
  set names {}
  foreach pattern $args {
    set group [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary -decreasing $group]
  }
  return $names
}

set core_middle [expr {($core_lx + $core_ux) / 2.0}]

# lanes leave east, lane 0 northmost, each credit beside its data
set east {}
foreach lane {0 1 2 3} {
  lappend east {*}[port_names lane${lane}_valid lane${lane}_data* lane${lane}_credit]
}
lappend east {*}[port_names scan_out*]
place_pin_column $east right $::pin_layers_horizontal $core_uy $core_ly

# engines 0 and 2 arrive along the band from the west, with the clock, reset and scan between them;
# the top's clock reaches the west edge through the band, where the south edge faces a channel too
# narrow for its buffers
set west [port_names eng0_rep_valid* eng0_rep_data0* eng0_rep_data1* eng0_rep_credit*]
lappend west {*}[port_names rst_n scan_en] clk {*}[port_names scan_in*]
lappend west {*}[port_names eng2_rep_valid* eng2_rep_data0* eng2_rep_data1* eng2_rep_credit*]
place_pin_column $west left $::pin_layers_horizontal $core_uy $core_ly

# engines 1 and 3 face the arbiter from above and below, their replica ports at their east ends
set north [port_names eng1_rep_valid* eng1_rep_data0* eng1_rep_data1* eng1_rep_credit*]
place_pin_column $north top $::pin_layers_vertical $core_ux $core_middle
set south [port_names eng3_rep_valid* eng3_rep_data0* eng3_rep_data1* eng3_rep_credit*]
place_pin_column $south bottom $::pin_layers_vertical $core_ux $core_middle

