set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# standard-cell area once the flops are scan flops
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# macro columns, west to east
# facing pairs: the FN column has its pins on its east edge and the N column on its west edge,
# with a logic stripe between them; the neighbor-word macros stand two to a column
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 4} {
    error "expected four $master macros named $pattern, found [llength $found]"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set low [find_macros fakeram_256x128 u_bank*.u_mask_lo.u_macro]
set high [find_macros fakeram_256x128 u_bank*.u_mask_hi.u_macro]
set word [find_macros fakeram7_256x32 u_bank*.u_word.u_macro]

set columns [list \
  MY [lrange $low 0 0] R0 [lrange $low 1 1] \
  MY [lrange $low 2 2] R0 [lrange $low 3 3] \
  MY [lrange $word 0 1] R0 [lrange $word 2 3] \
  MY [lrange $high 0 0] R0 [lrange $high 1 1] \
  MY [lrange $high 2 2] R0 [lrange $high 3 3]]

# the control stripe between the word columns takes the issue, pick, grant and compare logic
set stripe_weights {1.0 1.0 1.6 1.0 1.0}

# macro spacing
# the router wants the M4 spacing to wide metal between a macro's obstruction and the pins of the
# next. Macros that stand back to back keep it in whole sites, because their supply pins run to
# 48 nm from the back edge. The upper word macro has a signal pin 48 nm above its lower edge, so
# the stacked word macros stand apart by one M4 track at that spacing from each
set m4 [[ord::get_db_tech] findLayer M4]
set word_master [[lindex $word 0] getMaster]
set wide_spacing [$m4 getSpacing [$word_master getWidth] [$word_master getWidth]]
set stack_tracks [expr {int(ceil(double(2 * $wide_spacing + [$m4 getWidth]) / [$m4 getPitch]))}]
set stack_gap [expr {double($stack_tracks * [$m4 getPitch]) / $micron}]
set back_gap [expr {double($wide_spacing) / $micron}]

# column widths in whole sites, and the area that the macros and their halos take
# each column has one halo, on its pin edge, facing a stripe; an R0 column stands back to back
# with the MY column east of it
set halo_sites [expr {int(ceil($macro_halo / $site_width - 1e-6))}]
set column_sites {}
set macro_height 0.0
set blocked 0.0
foreach {orientation insts} $columns {
  set column_height 0.0
  foreach inst $insts {
    set column_height [expr {$column_height + double([[$inst getMaster] getHeight]) / $micron}]
  }
  set macro_height [expr {max($macro_height, $column_height)}]
  set column_height [expr {$column_height + ([llength $insts] - 1) * $stack_gap}]
  set width [expr {double([[[lindex $insts 0] getMaster] getWidth]) / $micron}]
  if {$orientation eq "R0" && [llength $column_sites] < [llength $columns] / 2 - 1} {
    set width [expr {$width + $back_gap}]
  }
  set sites [expr {int(ceil($width / $site_width - 1e-6))}]
  lappend column_sites $sites
  set blocked [expr {$blocked + ($sites + $halo_sites) * $site_width * ($column_height + $macro_halo)}]
}
set macro_sites [tcl::mathop::+ {*}$column_sites]
set stripe_count [llength $stripe_weights]

# core height
# macro pins lie on the 48 nm M4 track grid, so the macro row's lower edge must too; counted
# from the die origin in 270 nm rows, that holds at every eighth row. The gap in the word
# columns comes out of the port rows below them, so it does not raise the core
set margin_rows 4
set margin [expr {$margin_rows * $row_height}]
set core_rows [expr {int(ceil(($macro_height + $macro_halo + $port_rows_height) / $row_height))}]
while {($core_rows + $margin_rows) % 8} {
  incr core_rows
}
set core_height [expr {$core_rows * $row_height}]

# core width
# the outline was sized at the starting utilization by the first synthesis and is frozen since RTL
# freeze at 280.80 um, so the utilization over the rows left beside and below the macros now
# follows from the cell area
set core_sites_frozen 5160
set core_width [expr {$core_sites_frozen * $site_width}]
puts [format "floorplan: cell area %.1f um2, core %.2f x %.2f um, utilization %.2f%% (sized at %.0f%%)" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height - $blocked)}] \
  [expr {100.0 * $utilization}]]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
set core_sites [expr {int(round($core_width / $site_width))}]
set stripe_sites [expr {$core_sites - $macro_sites - 2 * $stripe_count * $halo_sites}]
set weight_total [tcl::mathop::+ {*}$stripe_weights]
set core_top [expr {$margin + $core_height}]
set site 0
set column 0
set stripe 0
foreach {orientation insts} $columns {
  set y $core_top
  foreach inst $insts {
    set master [$inst getMaster]
    set y [expr {$y - double([$master getHeight]) / $micron}]
    place_macro -macro_name [$inst getName] -location [list [expr {$margin + $site * $site_width}] $y] \
      -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y - $stack_gap}]
  }
  incr site [lindex $column_sites $column]
  incr column
  if {$orientation eq "MY"} {
    set share [expr {[lindex $stripe_weights $stripe] / $weight_total}]
    incr site [expr {2 * $halo_sites + int(floor($share * $stripe_sites))}]
    incr stripe
  }
}

# pins
# every signal pin is on the south edge, which faces the top's middle band (the southern copies are
# mirrored about x): header ports at the west end (the west 40% of the edge), replica ports at the
# east end (from 56%), clock in the middle. They were placed by region at RTL freeze and stand
# since then where the signed-off base put them, so the arbiter's facing pins and the top's wiring
# keep their places when the engine's logic changes
set pin_file [open $level_dir/frozen_pins.txt]
set placed_pins 0
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    error "frozen pin $name is no port of $level"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed_pins
}
close $pin_file
set signal_ports [llength [lsearch -all -not -inline -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed_pins != $signal_ports} {
  error "$placed_pins frozen pins for $signal_ports signal ports"
}
