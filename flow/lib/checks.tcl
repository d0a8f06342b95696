source [file dirname [info script]]/flow.tcl

# the constraints as sign-off reads them, with scan_en held by its mode
unset -nocomplain ::env(SCAN_EN_FREE)
set ::env(SDC_FILE) $::env(CHECK_SDC_FILE)
open_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# constraints
set report $build/reports/check_setup_[file rootname [file tail $::env(CHECK_SDC_FILE)]].txt
check_setup -verbose > $report
if {[file size $report] > 0} {
  lappend failures "check_setup: [string trim [read [open $report]]]"
}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

# supply
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAILED $failure"
  }
  error "[llength $failures] flow checks failed"
}
puts "flow checks passed: $::env(CHECK_STAGE) with [file tail $::env(CHECK_SDC_FILE)]"
