set check hold_cells

# hold-repair cells of a routed level by what the repaired connection joins, against the limit on
# their share of the level's placed cells (taps and fillers aside)
foreach name {CHECK_DB CHECK_LEVEL CHECK_LIMIT_PCT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $check cannot run: $name is not set"
    exit 2
  }
}
if {![file readable $::env(CHECK_DB)]} {
  puts "FAIL $check cannot run: cannot read $::env(CHECK_DB)"
  exit 2
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# repair names its cells hold*, and only hold repair may use the delay cells
proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# what drives a string of hold cells: a port (directly or through its port buffer), a flip-flop
# or other logic
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] ? "port" : "none"}]
    }
    set inst [$driver getInst]
    if {[is_hold $inst]} {
      set net [input_net $inst]
      continue
    }
    if {[string match port_buffer* [$inst getName]]} {
      set input [input_net $inst]
      if {$input ne "NULL" && [llength [$input getBTerms]]} {
        return port
      }
    }
    if {[[$inst getMaster] isSequential]} {
      return flop
    }
    return logic
  }
  return none
}

# where a string of hold cells ends: a flip-flop pin, a macro, a port or other logic
proc sinks_of {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
          lappend next [output_net $load]
        } elseif {[[$load getMaster] isBlock]} {
          lappend sinks macro
        } elseif {[[$load getMaster] isSequential]} {
          lappend sinks [[$iterm getMTerm] getName]
        } else {
          lappend sinks logic
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend sinks port
      }
    }
    set nets $next
  }
  lsort -unique $sinks
}

# classes
# scan link: a flop's QN to the next flop's SI; partition input: from a port; register to
# register: everything else, by the pin it ends on. Scan links are timed in shift mode, the rest
# in functional mode.
set placed 0
set hold 0
set classes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr placed
  if {![is_hold $inst]} {
    continue
  }
  incr hold
  set source [source_of [input_net $inst]]
  set sinks [sinks_of $inst]
  if {$sinks eq "SI" && $source eq "flop"} {
    set class "scan link (shift)"
  } elseif {$source eq "port"} {
    set class "partition input to [join $sinks {, }] (func)"
  } else {
    set class "register to register, $source to [join $sinks {, }] (func)"
  }
  dict incr classes $class
}

set share [expr {100.0 * $hold / $placed}]
foreach class [lsort [dict keys $classes]] {
  puts [format "data: %-12s %6d  %s" $::env(CHECK_LEVEL) [dict get $classes $class] $class]
}
set passed [expr {$share <= $::env(CHECK_LIMIT_PCT)}]
puts [format "%s %s %d hold cells of %d placed cells, %.1f%% (limit %s%%)" [expr {$passed ? "PASS" : "FAIL"}] \
  $::env(CHECK_LEVEL) $hold $placed $share $::env(CHECK_LIMIT_PCT)]
exit [expr {$passed ? 0 : 1}]
