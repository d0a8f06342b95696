source [file dirname [info script]]/flow.tcl

# the constraints as sign-off reads them, with scan_en held by its mode
unset -nocomplain ::env(SCAN_EN_FREE)
set ::env(SDC_FILE) $::env(CHECK_SDC_FILE)
open_stage $::env(CHECK_STAGE)
set block [ord::get_db_block]
set failures {}

# constraints
# the modes hold scan_en constant, and the constant reaches the partitions' pins, where the timer
# warns that it can't follow it into their timing views. A view pin from which no arc leaves holds
# only its setup and hold checks, which the constant switches off as it does in the flat netlist.
# A warning that names nothing but such pins passes; every other line of the report fails.
set report $build/reports/check_setup_[file rootname [file tail $::env(CHECK_SDC_FILE)]].txt
check_setup -verbose > $report
set held_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1} && ![llength [get_timing_edges -from $pin]]} {
      lappend held_pins [get_full_name $pin]
    }
  }
}
set channel [open $report]
set lines [split [string trim [read $channel]] \n]
close $channel
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  set names {}
  if {[regexp {: ([^:]+)\.$} $line -> list]} {
    set names [lmap name [split $list ,] {string trim $name}]
  }
  set others [lmap name $names {expr {$name in $held_pins ? [continue] : $name}}]
  if {[llength $names] && ![llength $others]} {
    puts "check_setup: constants on partition pins with checks only: [join $names {, }]"
  } else {
    lappend failures "check_setup: $line"
  }
}

# placement
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# macros
# a level names the orientations of each macro master in macro_orientations; one that names none
# keeps the rule of the SRAMs, upright or mirrored about y and never rotated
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
  set master [[$inst getMaster] getName]
  if {![info exists ::macro_orientations]} {
    set allowed {R0 MY}
  } elseif {[dict exists $::macro_orientations $master]} {
    set allowed [dict get $::macro_orientations $master]
  } else {
    set allowed {}
  }
  if {[$inst getOrient] ni $allowed} {
    lappend failures "macro $name ($master) is turned to [$inst getOrient], allowed: $allowed"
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
