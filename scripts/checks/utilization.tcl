proc cannot_run {message} {
  puts "FAIL utilization cannot run: $message"
  exit 2
}

# starting utilization, in percent
set targets {fwd_engine 53 replica_arbiter 52}
set tolerance 1.0

foreach name {CHECK_LEVEL CHECK_DB CHECK_SETUP} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {![dict exists $targets $level]} {
  cannot_run "no starting utilization for $level"
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SETUP)] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "cannot read $file"
  }
}
if {![regexp -line {^set macro_halo\s+([0-9.]+)\s*$} [read [open $::env(CHECK_SETUP)]] -> halo]} {
  cannot_run "$::env(CHECK_SETUP) sets no macro_halo"
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
  cannot_run $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  cannot_run "$::env(CHECK_DB) holds no design"
}
set micron [$block getDbUnitsPerMicron]

# standard-cell area
# taps, fill and decap are the floorplan's, not the netlist's, so they are left out
set cell_area 0.0
set cells 0
set scan_flops 0
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set margin [expr {round($halo * $micron)}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    continue
  }
  if {![$master isCore]} {
    cannot_run "[$inst getName] is a $name of class [$master getType], neither a macro nor a standard cell"
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  incr scan_flops [string match SDF* $name]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
if {!$cells} {
  cannot_run "$::env(CHECK_DB) holds no standard cells"
}

# core less macros and halos
# the halos of facing macros overlap, so the blocked area is the union of the grown boxes
set core [$block getCoreArea]
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
set clipped {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x0 < $x1 && $y0 < $y1} {
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs $i+1]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys $j+1]
    foreach box $clipped {
      lassign $box x0 y0 x1 y1
      if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
        set blocked [expr {$blocked + double($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set blocked [expr {$blocked / $micron / $micron}]
set free [expr {$core_area - $blocked}]

set target [dict get $targets $level]
set percent [expr {100.0 * $cell_area / $free}]
set passed [expr {abs($percent - $target) <= $tolerance}]
puts "data: [file tail $::env(CHECK_DB)], $cells cells ($scan_flops scan flops), [llength $boxes] macros with a $halo um halo"
puts [format "%s %-16s %.2f%% = %.1f um2 of cells over %.1f um2 (core %.1f less %.1f blocked), target %d%% +-%.1f" \
  [expr {$passed ? "PASS" : "FAIL"}] $level $percent $cell_area $free $core_area $blocked $target $tolerance]
exit [expr {$passed ? 0 : 1}]
