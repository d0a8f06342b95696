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
# two engines, the channel between them and the port strip wide, two engine rows and the band high,
# in whole sites and rows; the band is the arbiter and a channel above and below it
set site_width 0.054
set row_height 0.27
set core_width [expr {floor((2 * $engine_width + $engine_channel + $port_strip) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $engine_height + $arbiter_height + 2 * $arbiter_channel) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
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
# two rows with their pins on the band; the southern row is mirrored about x to face it. The eastern
# ones leave the port strip free. A partition is moved onto the tracks when placed, by up to the
# 0.576 um that all their pitches share, so the eastern ones start that much further west.
set track_step 0.576
foreach inst $engines {
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {$index % 2 == 0 ? $core_lx : $core_ux - $port_strip - $engine_width - $track_step}]
  if {$index < 2} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $engine_height}]] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $core_ly] -orientation MX
  }
}

# arbiter
# east end of the band, centred between the engine rows, and shifted so that its north and south
# pins stand straight across from the replica pins of u_engine1 and u_engine3
set engine_pin [[[[lindex $engines 1] getMaster] findMTerm {rep_valid[0]}] getBBox]
set arbiter_pin [[[$arbiter getMaster] findMTerm {eng1_rep_valid[0]}] getBBox]
set offset [expr {[$engine_pin xMin] - [$arbiter_pin xMin]}]
set x [ord::dbu_to_microns [expr {[lindex [[lindex $engines 1] getLocation] 0] + $offset}]]
set y [expr {($core_ly + $core_uy - $arbiter_height) / 2.0}]
place_macro -macro_name [$arbiter getName] -location [list $x $y] -orientation R0

# facing pins
foreach {engine prefix} [list [lindex $engines 1] eng1 [lindex $engines 3] eng3] {
  set misaligned 0
  foreach iterm [$engine getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match rep_* $name]} {
      continue
    }
    set facing [$arbiter findITerm ${prefix}_$name]
    if {[[$iterm getBBox] xMin] != [[$facing getBBox] xMin]} {
      incr misaligned
    }
  }
  if {$misaligned} {
    error "$misaligned replica pins of [$engine getName] miss the arbiter pins across from them"
  }
}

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

# scan outputs of the partitions
# each leaves through a buffer of the top beside its port, in the port strip. The port then has a
# cell of the top as its driver, which the port buffering takes as it stands, and which the
# equivalence netlist drops together with the port; a port buffer would be kept from the repairs
# and could not be dropped.
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}]
  if {![llength $drivers]} {
    continue
  }
  set inst [odb::dbInst_create $block $buffer_master partition_scan_out_buffer_$index]
  set inner [odb::dbNet_create $block partition_scan_out_$index]
  set driver [lindex $drivers 0]
  $driver disconnect
  $driver connect $inner
  [$inst findITerm A] connect $inner
  [$inst findITerm Y] connect $net
  set pin [$bterm getBBox]
  $inst setLocation [ord::microns_to_dbu [expr {$core_ux - 2.0}]] [$pin yMin]
  $inst setPlacementStatus PLACED
}

# scan enable to the partitions
# the wire from the west pin to the eastern partitions is some 450 um long, and the repairs buffered
# it anywhere from 30 to 225 ps short of its budget. The partitions' scan_en pins hang on a chain of
# their own along the middle of the band instead, which the repairs keep as built. It stops a little
# west of each partition pin, and at most 80 um apart on the way.
set band_middle [expr {($band_low + $band_high) / 2.0}]
set targets {}
foreach inst [concat $engines [list $arbiter]] {
  lassign [[$inst findITerm scan_en] getAvgXY] found pin_x pin_y
  lappend targets [expr {round([ord::dbu_to_microns $pin_x]) - 3.0}]
}
set stops {}
set x $core_lx
foreach target [lsort -real -unique $targets] {
  set count [expr {int(ceil(($target - $x) / 80.0))}]
  for {set k 1} {$k <= $count} {incr k} {
    lappend stops [expr {$x + ($target - $x) * $k / $count}]
  }
  set x $target
}
set chain_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set input [$block findNet scan_en]
set chain {}
foreach x $stops {
  set name scan_en_chain_[llength $chain]
  set buffer [odb::dbInst_create $block $chain_master $name]
  set net [odb::dbNet_create $block ${name}_net]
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
