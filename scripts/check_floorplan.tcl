# level expectations
# pins: first matching pattern gives the die edge; order: groups from north to south on their edge;
# middle: ports within 5% of the die's width of their edge's middle; orientations: allowed for macros
set expected {
  fwd_engine {
    pins {* bottom}
    order {}
    middle {clk}
    orientations {R0 MY}
  }
  replica_arbiter {
    pins {eng0_* left eng2_* left rst_n left scan_en left scan_in* left eng1_* top eng3_* bottom clk bottom
          lane* right scan_out* right}
    order {lane0_* lane1_* lane2_* lane3_*}
    middle {clk}
    orientations {}
  }
  bier_replicator {
    pins {hdr_* left rst_n left scan_en left scan_in* left rep* right scan_out* right clk bottom}
    order {rep0_* rep1_* rep2_* rep3_*}
    middle {clk}
    orientations {R0 MX}
  }
}

# placement grows the cell area by repair buffers and the scan output buffers, never shrinks it
set utilization_below 1.0
set utilization_above 5.0

set scan_data_pin SI
set failures 0

proc report {item passed text} {
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  format %.2f [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is not a metal layer"
  }
  return $number
}

proc pin_box {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc pin_edge {box die} {
  lassign $box x0 y0 x1 y1
  if {$x0 == [$die xMin]} {
    return left
  }
  if {$x1 == [$die xMax]} {
    return right
  }
  if {$y0 == [$die yMin]} {
    return bottom
  }
  if {$y1 == [$die yMax]} {
    return top
  }
  return inside
}

# one cell that passes a chain on unchanged or inverted: a buffer or an inverter
proc pass_through {master} {
  if {[$master isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# chain steps reached from a net through buffers and inverters: scan inputs of flops and of
# partitions, and scan outputs
proc chain_steps {net} {
  set steps {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend steps [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
          lappend steps [list block $inst $bit]
        }
      } elseif {$pin eq $::scan_data_pin} {
        lappend steps [list flop $inst]
      } elseif {[pass_through $master]} {
        lappend pending [[output_iterm $inst] getNet]
      }
    }
  }
  return $steps
}

proc trace_chain {bit} {
  set block [ord::get_db_block]
  set flops {}
  set partitions {}
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while {1} {
    set steps [chain_steps $net]
    if {[llength $steps] != 1} {
      return [list error "scan_in\[$bit\] reaches [llength $steps] scan inputs or outputs after [llength $flops] flops"]
    }
    lassign [lindex $steps 0] kind object detail
    switch $kind {
      port {
        if {$object ne "scan_out\[$bit\]"} {
          return [list error "scan_in\[$bit\] ends at $object"]
        }
        return [list ok $flops $partitions]
      }
      flop {
        if {[dict exists $::on_chain $object]} {
          return [list error "scan_in\[$bit\] loops back to [$object getName]"]
        }
        dict set ::on_chain $object $bit
        lappend flops $object
        set net [[output_iterm $object] getNet]
      }
      block {
        lappend partitions "[$object getName]/$detail"
        set net [[$object findITerm "scan_out\[$detail\]"] getNet]
      }
    }
  }
}

proc run_checks {} {
  set level $::env(LEVEL)
  if {![dict exists $::expected $level]} {
    error "no expectations for level $level"
  }
  set table [dict get $::expected $level]
  set level_dir [expr {[info exists ::env(LEVEL_DIR)] ? $::env(LEVEL_DIR) : "flow/$level"}]
  set design $::env(DESIGN)
  foreach file [list $design $level_dir/setup.tcl signoff/$level.limits.toml] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }

  # design
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    read_lef $::env(TECH_LEF)
    foreach file [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
      read_lef $file
    }
    read_def $design
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || ![llength [$block getRows]] || ![llength [$block getBTerms]] || ![llength [$block getInsts]]} {
    error "$design has no rows, ports or instances"
  }
  set die [$block getDieArea]

  # flow settings
  # the cell list is the flow's business here, so set_dont_use is passed over
  rename ::set_dont_use ::flow_set_dont_use
  proc ::set_dont_use {args} {}
  set status [catch {uplevel #0 [list source $level_dir/setup.tcl]} message]
  rename ::set_dont_use {}
  rename ::flow_set_dont_use ::set_dont_use
  if {$status} {
    error "$level_dir/setup.tcl: $message"
  }
  foreach name {utilization macro_halo scan_chains scan_exclude signal_layers clock_layers} {
    if {![info exists ::$name]} {
      error "$level_dir/setup.tcl sets no $name"
    }
  }
  set limits [read [open signoff/$level.limits.toml]]
  if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer]
      || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    error "signoff/$level.limits.toml has no routing layers"
  }

  # utilization
  # cell area over the rows, which are already cut around the macros and their halos
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set percent [expr {100.0 * $cell_area / $row_area}]
  set target [expr {100.0 * $::utilization}]
  set low [expr {$target - $::utilization_below}]
  set high [expr {$target + $::utilization_above}]
  report utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of the rows (target %.0f%%, allowed %.0f to %.0f)" $percent $target $low $high]

  # macros
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  set halo [ord::microns_to_dbu $::macro_halo]
  set intruders {}
  set turned {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[[$inst getMaster] isCore] && [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        lappend intruders "[$inst getName] in [$macro getName]"
      }
    }
    if {[$macro getOrient] ni [dict get $table orientations]} {
      lappend turned "[$macro getName] [$macro getOrient]"
    }
  }
  report keep-outs [expr {![llength $intruders]}] \
    "[llength $macros] macros, halo $::macro_halo um, [llength $intruders] cells inside [lrange $intruders 0 4]"
  report orientation [expr {![llength $turned]}] \
    "[llength $macros] macros in [dict get $table orientations], [llength $turned] otherwise [lrange $turned 0 4]"

  # pin sides
  set misplaced {}
  set ports 0
  set boxes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [$bterm getName]
    set box [pin_box $bterm]
    dict set boxes $name $box
    set side unplaced
    if {[llength $box]} {
      set side [pin_edge $box $die]
    }
    set wanted unlisted
    foreach {pattern edge} [dict get $table pins] {
      if {[string match $pattern $name]} {
        set wanted $edge
        break
      }
    }
    if {$side ne $wanted} {
      lappend misplaced "$name $side, not $wanted"
    }
  }
  report "pin sides" [expr {![llength $misplaced]}] "$ports ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

  set previous {}
  set crossed {}
  foreach group [dict get $table order] {
    set heights [lmap {name box} $boxes {expr {[string match $group $name] ? [lindex $box 1] : [continue]}}]
    if {![llength $heights]} {
      lappend crossed "$group has no pins"
      continue
    }
    if {[llength $previous] && [tcl::mathfunc::max {*}$heights] >= [tcl::mathfunc::min {*}$previous]} {
      lappend crossed "$group reaches above the group before it"
    }
    set previous $heights
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  foreach name [dict get $table middle] {
    set box [dict get $boxes $name]
    if {abs(([lindex $box 0] + [lindex $box 2]) / 2.0 - $middle_x) > 0.05 * [$die dx]} {
      lappend crossed "$name is off the middle of its edge"
    }
  }
  report "pin order" [expr {![llength $crossed]}] \
    "groups [dict get $table order] north to south, [dict get $table middle] in the middle [join $crossed {, }]"

  # scan chains
  # every chain runs from scan_in[k] to scan_out[k]; those of the level's own flops must be as many
  # as the setup says and differ by one flop at most, those through partitions pass one block each
  set ::on_chain {}
  set broken {}
  set lengths {}
  set passing 0
  set bits [lmap bterm [$block getBTerms] {expr {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] ? $bit : [continue]}}]
  foreach bit [lsort -integer $bits] {
    set result [trace_chain $bit]
    if {[lindex $result 0] eq "error"} {
      lappend broken [lindex $result 1]
    } elseif {[llength [lindex $result 2]]} {
      incr passing
      if {[llength [lindex $result 1]] || [llength [lindex $result 2]] != 1} {
        lappend broken "scan_in\[$bit\] passes [lindex $result 2] and [llength [lindex $result 1]] flops"
      }
    } else {
      lappend lengths [llength [lindex $result 1]]
    }
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm $::scan_data_pin] ne "NULL" && ![dict exists $::on_chain $inst]
        && [lsearch -glob $::scan_exclude [$inst getName]] < 0} {
      incr missing
    }
  }
  set own [llength $lengths]
  set spread [expr {$own ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
  report "scan chains" [expr {![llength $broken] && $own == $::scan_chains && $spread <= 1 && !$missing}] \
    "$own chains of $lengths flops (setup $::scan_chains), $passing through partitions, $missing scan flops off the chains [lrange $broken 0 2]"

  # routing layers
  lassign [split $::signal_layers -] bottom_layer signal_top
  lassign [split $::clock_layers -] clock_bottom clock_top
  set high_pins {}
  set supply_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          dict set supply_layers [[$box getTechLayer] getName] 1
        }
      }
    } elseif {[llength [dict get $boxes [$bterm getName]]]
        && [layer_number [lindex [dict get $boxes [$bterm getName]] 4]] > [layer_number $top_layer]} {
      lappend high_pins [$bterm getName]
    }
  }
  set supply_layers [dict keys $supply_layers]
  report "routing layers" [expr {$bottom_layer eq "M2" && [layer_number $signal_top] <= [layer_number $top_layer]
      && [layer_number $clock_top] <= [layer_number $top_layer] && ![llength $high_pins] && $supply_layers eq $top_supply_layer}] \
    "signal $::signal_layers, clock $::clock_layers, top $top_layer, supply pins on $supply_layers (limit $top_supply_layer), [llength $high_pins] signal pins above [lrange $high_pins 0 4]"
}

if {[catch run_checks message]} {
  puts "FAIL check_floorplan cannot run: $message"
  exit 2
}
exit [expr {$failures ? 1 : 0}]
