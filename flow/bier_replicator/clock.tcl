set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# tree wires
set_wire_rc -clock -layer M5

# partitions off the tree
# the tree builder balances the top flops against the partitions' clock paths as it reads them in
# their views, and left two engine pins 150 ps after the other partitions. The partition pins get a
# branch of their own instead, and the top flops are delayed at their root to match the partitions.
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    lappend partition_pins $iterm
  }
}

# a net never takes its driver's name, since a netlist reader cannot tell the two apart
proc add_buffer {master name x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int($x * $::micron)}] [expr {int($y * $::micron)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

# flop tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -max_skew 20
set flop_root [lindex [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0]

# the clock port drives two buffers beside it, one for each tree, so that neither tree's wire
# loads the other's start
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $micron}]
set core_low [expr {[[$block getCoreArea] yMin] / double($micron)}]
set flop_feed [add_buffer BUFx8_ASAP7_75t_L flop_clock_feed $trunk_x [expr {$core_low + 1.0}] $clock_net]
set root_input [$flop_root findITerm A]
$root_input disconnect
$root_input connect [output_net $flop_feed]

# partition branch
# a trunk up the channel to a hub in the band, then a buffer for each pair of engines that face
# each other across the band, level with their pins, and one just west of the arbiter. The hub
# stands half way between the outermost branches, so that these come out even.

# the western edge of a partition that a point lies in or beside, short of its halo, else nothing
proc blocking_partition {x y} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x * $::micron > [$box xMin] - 4 * $::micron && $x * $::micron < [$box xMax] + 4 * $::micron &&
          $y * $::micron > [$box yMin] && $y * $::micron < [$box yMax]} {
        return [expr {[$box xMin] / double($::micron)}]
      }
    }
  }
  return ""
}

set band_low 0.0
set band_high 1e9
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  if {[string match u_engine* [$inst getName]]} {
    if {[$inst getOrient] eq "MX"} {
      set band_low [expr {max($band_low, [[$inst getBBox] yMax] / double($micron))}]
    } else {
      set band_high [expr {min($band_high, [[$inst getBBox] yMin] / double($micron))}]
    }
  }
}
set band_middle [expr {($band_low + $band_high) / 2.0}]

# a branch buffer level with its pin, or west of a partition in the way
set branch_places {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found pin_x
  set branch_x [expr {$pin_x / double($micron)}]
  set west_edge [blocking_partition $branch_x $band_middle]
  if {$west_edge ne ""} {
    set branch_x [expr {$west_edge - 4.0}]
  }
  lappend branch_places $branch_x
}
set hub_x [expr {([tcl::mathfunc::min {*}$branch_places] + [tcl::mathfunc::max {*}$branch_places]) / 2.0}]

set trunk [add_buffer BUFx16f_ASAP7_75t_L partition_clock_trunk $trunk_x [expr {$core_low + 1.0}] $clock_net]
set hub [add_buffer BUFx16f_ASAP7_75t_L partition_clock_hub $hub_x $band_middle [output_net $trunk]]

set branches {}
set shared {}
foreach iterm $partition_pins branch_x $branch_places {
  set inst [$iterm getInst]
  set key [format %.0f $branch_x]
  if {[string match u_engine* [$inst getName]] && [dict exists $shared $key]} {
    set branch [dict get $shared $key]
  } else {
    set branch [add_buffer BUFx12f_ASAP7_75t_L [$inst getName]_clock $branch_x $band_middle [output_net $hub]]
    lappend branches $branch
    if {[string match u_engine* [$inst getName]]} {
      dict set shared $key $branch
    }
  }
  $iterm connect [output_net $branch]
}
global_connect

# arrivals
set_propagated_clock [all_clocks]

proc mean_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc branch_arrival {branch} {
  set times {}
  foreach iterm [[output_net $branch] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend times [mean_arrival [iterm_pin $iterm]]
    }
  }
  mean $times
}

proc branch_arrivals {branch} {
  estimate_parasitics -placement
  list [branch_arrival $branch]
}

proc partition_arrivals {} {
  estimate_parasitics -placement
  lmap iterm $::partition_pins {mean_arrival [iterm_pin $iterm]}
}

proc flop_arrivals {} {
  estimate_parasitics -placement
  lmap pin [get_pins -of_objects [get_cells -filter "is_sequential == 1"] -filter "is_clock == 1"] {
    mean_arrival $pin
  }
}

# a delay cell ahead of a root, of the size that brings the mean arrival at its sinks closest to
# the target, or none where the root comes closer without one
set delay_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set delay_index 0
proc add_delay {root target arrivals_script} {
  set before [mean [uplevel #0 $arrivals_script]]
  lassign [$root getLocation] x y
  set delay [insert_buffer -load_pins [list "[$root getName]/A"] -buffer_cell [lindex $::delay_sizes 0] \
    -location [list [expr {$x / double($::micron)}] [expr {$y / double($::micron)}]] \
    -buffer_name clock_delay_$::delay_index -net_name clock_delay_$::delay_index]
  incr ::delay_index
  set arrival [size_to $delay $::delay_sizes $target $arrivals_script]
  if {abs($arrival - $target) >= abs($before - $target)} {
    remove_buffers [get_cells [$delay getName]]
    return [list $root $before]
  }
  return [list $delay $arrival]
}

# the size of a buffer that brings the mean arrival at its sinks closest to the target
proc size_to {inst masters target arrivals_script} {
  set best ""
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set arrival [mean [uplevel #0 $arrivals_script]]
    if {$best eq "" || abs($arrival - $target) < abs($best_arrival - $target)} {
      set best $master
      set best_arrival $arrival
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  return $best_arrival
}

# delay cells ahead of a root while each brings the mean arrival at its sinks closer to the target
proc delay_to {root target arrivals_script} {
  set arrival [mean [uplevel #0 $arrivals_script]]
  for {set count 0} {$target - $arrival > 2.0 && $count < 12} {incr count} {
    lassign [add_delay $root $target $arrivals_script] next arrival
    if {$next eq $root} {
      break
    }
    set root $next
  }
  return $arrival
}

# partition pins
# the window is 180 to 195 ps. The branches are evened out to the latest of them, with delay cells
# ahead of the others and then the size of each branch buffer. All of them are then brought to the
# middle of the window with delay cells at the hub, while each comes closer, and the sizes of the
# trunk and the hub, which move them in steps of a few ps.
# Routed and extracted, the branches came out earlier than these estimates on the M5 wire values,
# the engines' by 33 ps and the arbiter's by 24 ps, so the arbiter's branch is aimed 9 ps ahead of
# the engines'. With that aim the routed pins came out 9.7 ps apart and their mean 25.5 ps under
# the estimate, so the mean of the pins is aimed at 211 ps, for a routed 185.5 ps.
set partition_target 211.0
set routed_offsets {u_arbiter 9.0}
set buffer_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc branch_offset {branch} {
  set offset 0.0
  foreach iterm [[output_net $branch] getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && [dict exists $::routed_offsets $name]} {
      set offset [expr {max($offset, [dict get $::routed_offsets $name])}]
    }
  }
  return $offset
}

estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap branch $branches {expr {[branch_arrival $branch] + [branch_offset $branch]}}]]
foreach branch $branches {
  set target [expr {$latest - [branch_offset $branch]}]
  delay_to $branch $target [list branch_arrivals $branch]
  size_to $branch $buffer_sizes $target [list branch_arrivals $branch]
}
delay_to $hub $partition_target partition_arrivals
set best ""
foreach trunk_master $buffer_sizes {
  $trunk swapMaster [[ord::get_db] findMaster $trunk_master]
  set arrival [size_to $hub $buffer_sizes $partition_target partition_arrivals]
  if {$best eq "" || abs($arrival - $partition_target) < abs($best_arrival - $partition_target)} {
    set best [list $trunk_master [[$hub getMaster] getName]]
    set best_arrival $arrival
  }
}
lassign $best trunk_master hub_master
$trunk swapMaster [[ord::get_db] findMaster $trunk_master]
$hub swapMaster [[ord::get_db] findMaster $hub_master]

# insertion inside the partitions
# the mean of the shortest and longest clock path in each partition's view, at the slew its pin sees
proc view_insertion {cell slew} {
  foreach file $::env(BLOCK_LIB_FILES) {
    if {[file rootname [file tail $file]] ne "${cell}_slow"} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set times {}
    foreach kind {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
      if {![regexp $pattern $text -> template values]} {
        error "no ${kind}_clock_tree_path in $file"
      }
      set pattern [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template]
      if {![regexp $pattern $text -> index]} {
        error "no template $template in $file"
      }
      set index [split $index ,]
      set values [split $values ,]
      set time [lindex $values end]
      for {set i 1} {$i < [llength $index]} {incr i} {
        if {$slew <= [lindex $index $i]} {
          set low [lindex $index [expr {$i - 1}]]
          set share [expr {($slew - $low) / ([lindex $index $i] - $low)}]
          set time [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
          break
        }
      }
      lappend times $time
    }
    return [mean $times]
  }
  error "no slow view of $cell"
}

# top flops
# balanced to the mean arrival of the partitions' sinks, pin and insertion together
set flat {}
foreach iterm $partition_pins time [partition_arrivals] {
  set pin [iterm_pin $iterm]
  set slew [get_property $pin slew_max_rise]
  lappend flat [expr {$time + [view_insertion [[[$iterm getInst] getMaster] getName] $slew]}]
}
set flop_target [mean $flat]
set flop_arrival [delay_to $flop_root $flop_target flop_arrivals]
puts [format "clock: partition pins %s ps, their sinks about %.1f ps, top flops %.1f ps on average" \
  [lmap time [partition_arrivals] {format %.1f $time}] $flop_target $flop_arrival]

# the branch and the delay cells are kept as built
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match partition_clock_* $name] || [string match *_clock $name] || $name eq "flop_clock_feed" ||
      [string match clock_delay_* $name]} {
    set_dont_touch [get_cells $name]
  }
}
