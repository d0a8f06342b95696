set block [ord::get_db_block]

proc partitions {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set engines [partitions fwd_engine]
set arbiter [lindex [partitions replica_arbiter] 0]
if {[llength $engines] != 4 || $arbiter eq ""} {
  error "expected four engines and an arbiter, found [llength $engines] engines"
}
set engine_width [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [ord::dbu_to_microns [[[lindex $engines 0] getMaster] getHeight]]
set arbiter_width [ord::dbu_to_microns [[$arbiter getMaster] getWidth]]
set arbiter_height [ord::dbu_to_microns [[$arbiter getMaster] getHeight]]

# outline
# two engines and the channel wide in whole sites; two engine rows and the band high
set site_width 0.054
set row_height 0.27
set core_width [expr {floor((2 * $engine_width + $engine_channel) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
if {2 * $engine_height + $arbiter_height > $core_height} {
  error [format "engine rows and arbiter take %.2f um of a %.2f um core" \
    [expr {2 * $engine_height + $arbiter_height}] $core_height]
}
set die_width [expr {$core_width + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, engines %.2f x %.2f um, arbiter %.2f x %.2f um" \
  $die_width $die_height $engine_width $engine_height $arbiter_width $arbiter_height]

set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# engines
# two rows with their pins on the band; the southern row is mirrored about x to face it. A
# partition is moved onto the tracks when placed, by up to the 0.576 um that all their pitches
# share, so the eastern ones start that much further west to stay inside the core
set track_step 0.576
foreach inst $engines {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$index % 2 == 0 ? $core_lx : $core_ux - $engine_width - $track_step}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $engine_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX
  }
}

# arbiter
# east end of the band, centred between the engine rows
set y [expr {($core_ly + $core_uy - $arbiter_height) / 2.0}]
place_macro -macro_name [$arbiter getName] -location [list [expr {$core_ux - $arbiter_width - $track_step}] $y] -orientation R0

# partitions stay where the floorplan puts them
foreach inst [concat $engines [list $arbiter]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
}

# channels
# the band between the engine rows holds the top logic and is no channel
proc outline {inst} {
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}
lassign $engines engine0 engine1 engine2 engine3
foreach {west east} [list $engine0 $engine1 $engine2 $engine3] {
  set gap [expr {[lindex [outline $east] 0] - [lindex [outline $west] 2]}]
  puts [format "floorplan: channel %s to %s %.3f um" [$west getName] [$east getName] $gap]
  if {$gap < 0 || $gap > 12.0} {
    error "channel between [$west getName] and [$east getName] is $gap um"
  }
}
foreach {upper lower} [list $engine1 $arbiter $arbiter $engine3] {
  set gap [expr {[lindex [outline $upper] 1] - [lindex [outline $lower] 3]}]
  puts [format "floorplan: channel %s to %s %.3f um" [$upper getName] [$lower getName] $gap]
  if {$gap < 0 || $gap > 12.0} {
    error "channel between [$upper getName] and [$lower getName] is $gap um"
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
# middle of the south edge, in the channel between u_engine2 and u_engine3
set die_middle [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
place_pin -pin_name clk -layer [lindex $pin_layers_vertical 0] -location [list $die_middle 0] -force_to_die_boundary

# link and scan pins
# the band is the only stretch of the west and east edges that top wiring reaches below the partitions
set band_low [expr {$core_ly + $engine_height}]
set band_high [expr {$core_uy - $engine_height}]
set_io_pin_constraint -pin_names [get_ports {hdr_* rst_n scan_en scan_in*}] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports scan_out*] -region right:$band_low-$band_high
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# scan enable to the partitions
# the wire from the west pin to the eastern partitions is some 470 um long, and the repairs buffered
# it anywhere from 30 to 225 ps short of its budget. The partitions' scan_en pins hang on a chain of
# their own along the middle of the band instead, which the repairs keep as built.
set band_middle [expr {($band_low + $band_high) / 2.0}]
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set input [$block findNet scan_en]
set chain {}
foreach x {70.0 140.0 220.0 300.0 372.0} {
  set name scan_en_chain_[llength $chain]
  set buffer [odb::dbInst_create $block $chain_master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $band_middle]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend chain [list $x $net]
  set input $net
}
foreach inst [concat $engines [list $arbiter]] {
  set iterm [$inst findITerm scan_en]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [ord::dbu_to_microns $pin_x]
  set nearest ""
  foreach entry $chain {
    lassign $entry x net
    if {$nearest eq "" || abs($x - $pin_x) < $distance} {
      set nearest $net
      set distance [expr {abs($x - $pin_x)}]
    }
  }
  $iterm disconnect
  $iterm connect $nearest
}
