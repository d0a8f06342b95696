# outline
initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# engines
# two rows with their pins on the band; the southern row is mirrored about x to face it
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fwd_engine"} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set engine_width [ord::dbu_to_microns [$master getWidth]]
  set engine_height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {$index % 2 == 0 ? $core_lx : $core_ux - $engine_width}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $engine_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX
  }
}

# arbiter
# east end of the band, centred between the engine rows
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "replica_arbiter"} {
    continue
  }
  set arbiter $inst
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y [expr {($core_ly + $core_uy - $height) / 2.0}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_ux - $width}] $y] -orientation R0
}

# partitions stay where the floorplan puts them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# lane pins
# each lane port sits level with the arbiter pin behind it, so the top keeps the arbiter's lane order
set die [$block getDieArea]
set die_ux [ord::dbu_to_microns [$die xMax]]
foreach iterm [$arbiter getITerms] {
  if {![string match lane* [[$iterm getMTerm] getName]]} {
    continue
  }
  set port [lindex [[$iterm getNet] getBTerms] 0]
  lassign [lindex [$iterm getGeometries] 0] layer box
  set y [ord::dbu_to_microns [$box yCenter]]
  place_pin -pin_name [$port getName] -layer [$layer getName] -location [list $die_ux $y] -force_to_die_boundary
}

# clock
set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $die_middle 0] -force_to_die_boundary

# link and scan pins
# the band is the only stretch of the west and east edges that top wiring reaches below the partitions
set band_low [expr {$core_ly + $engine_height}]
set band_high [expr {$core_uy - $engine_height}]
set_io_pin_constraint -pin_names [get_ports {hdr_* rst_n scan_en scan_in*}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports scan_out*] -region right:$band_low-$band_high
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
