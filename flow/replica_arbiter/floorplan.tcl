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

# replica pins of the engines
# the arbiter meets u_engine1 and u_engine3 across channels of a few um, too narrow for wires to
# turn along them, so its north and south pins take the x of the engine pins they meet, read from
# the engine's abstract. The top places the arbiter to match.
set engine_pins {}
set pin ""
set lef [open $::env(FACING_LEF)]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*SIZE ([0-9.]+) BY} $line -> engine_width]} {
    continue
  }
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin [expr {[string match rep_* $name] ? $name : ""}]
    continue
  }
  if {$pin ne "" && [regexp {^\s*RECT\s+([-0-9.]+)\s+[-0-9.]+\s+([-0-9.]+)} $line -> x0 x1]} {
    dict set engine_pins $pin [expr {($x0 + $x1) / 2.0}]
    set pin ""
  }
}
close $lef
if {![info exists engine_width]} {
  error "no size in $::env(FACING_LEF)"
}
if {[dict size $engine_pins] != 584} {
  error "[dict size $engine_pins] replica pins in $::env(FACING_LEF), expected 584"
}
set engine_west [tcl::mathfunc::min {*}[dict values $engine_pins]]

# outline
# the width reaches from just west of the engine's replica pins to its east edge. The height was
# sized at the starting utilization by the first synthesis and is frozen since RTL freeze at
# 366 rows of core (100.98 um of die), so the utilization now follows from the cell area. The
# arbiter's origin lies a whole number of 0.576 um steps east
# of the engine's, the step that the pitches of all layers share, so the facing pins stay on the
# same tracks.
set margin [expr {4 * $row_height}]
set track_step 0.576
set offset [expr {floor(($engine_west - 1.0) / $track_step) * $track_step}]
set core_width [expr {floor(($engine_width - $offset - 2 * $margin) / $site_width) * $site_width}]
set core_rows_frozen 366
set core_height [expr {$core_rows_frozen * $row_height}]
puts [format "floorplan: cell area %.1f um2, core %.2f x %.2f um, utilization %.2f%% (sized at %.0f%%), %.3f um east of the engine's origin" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
  [expr {100.0 * $utilization}] $offset]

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

# lanes leave east, lane 0 northmost, each credit beside its data
set east {}
foreach lane {0 1 2 3} {
  lappend east {*}[port_names lane${lane}_valid lane${lane}_data* lane${lane}_credit]
}
lappend east {*}[port_names scan_out*]
place_pin_column $east right $::pin_layers_horizontal $core_uy $core_ly

# engines 0 and 2 arrive along the band from the west, with the clock, reset and scan between them;
# the top's clock reaches the west edge through the band, where the south edge faces a channel too
# narrow for its buffers. The wires from the engine above turn east the higher the further east
# their engine pin lies, and those from the engine below the lower, so that they need not cross.
proc by_engine_x {engine order} {
  set pairs [lmap {name x} $::engine_pins {list ${engine}_$name $x}]
  lmap pair [lsort -real -index 1 $order $pairs] {lindex $pair 0}
}
set west [by_engine_x eng0 -decreasing]
lappend west {*}[port_names rst_n scan_en] clk {*}[port_names scan_in*]
lappend west {*}[by_engine_x eng2 -increasing]
place_pin_column $west left $::pin_layers_horizontal $core_uy $core_ly

# engines 1 and 3 face the arbiter from above and below, each pin straight across from its engine pin
set die [$block getDieArea]
foreach {engine y} [list eng1 [ord::dbu_to_microns [$die yMax]] eng3 [ord::dbu_to_microns [$die yMin]]] {
  dict for {name x} $engine_pins {
    place_pin -pin_name ${engine}_$name -layer [lindex $::pin_layers_vertical 0] \
      -location [list [expr {$x - $offset}] $y] -pin_size {0.024 0.084} -force_to_die_boundary
  }
}
