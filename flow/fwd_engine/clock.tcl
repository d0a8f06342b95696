set block [ord::get_db_block]

# clock wires
# the platform prices clock wires at 51 ohm/um; the trunks run on M5 and M6 at about 19
set_wire_rc -clock -layer M5

# srams off the tree
# the tree builder gives the srams a tree of their own, which reaches them after the flops. Each is
# hung on the register tree afterwards by a buffer of its own, fed from above the nearest leaf
# buffer, so that its 25 fF clock pin slows no flop and it is clocked a little ahead of the flops,
# which also eases its 50 ps input hold
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams $pin
    $pin disconnect
  }
}

# tree
# the budget is 250 to 290 ps from the block's clock pin to every flop and sram, 40 ps apart;
# LVT buffers keep the insertion inside it, where RVT ones landed about 60 ps later. The timer reads
# some 10 ps more spread than the tree builder does, so the builder is held to 20 ps
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -max_skew 20

# leaf buffers of the ungated tree, those that drive flops, and the buffer above each buffer
set leaves {}
set above {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend next [[$inst findITerm Y] getNet]
        if {$driver ne "NULL"} {
          dict set above $inst [$driver getInst]
        }
      } elseif {[string match ICG* $master]} {
        # a gated branch runs only while its enable is on, so no sram may be fed from it
        continue
      } elseif {[string match SDFH* $master] && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
  }
  set nets $next
}
set leaves [lsort -unique $leaves]

# flops' window
set_propagated_clock [all_clocks]
set flop_clock_pins [get_pins -of_objects [concat [get_cells -quiet -filter "ref_name =~ SDFH*"] \
  [get_cells -quiet -filter "ref_name =~ DFF*"]] -filter "is_clock == 1"]

proc window_middle {pins} {
  estimate_parasitics -placement
  set arrivals [lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
  }]
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# srams back on the tree
# each sram gets a buffer of its own, fed from the tree two levels above the nearest leaf buffer so
# that its 25 fF pin slows no flop; the buffer is then sized, or fed a level higher or lower, until
# the sram is clocked 6 ps before the middle of the flops' window, among the earliest flops, which
# eases its 50 ps input hold. The buffer stands beside that leaf, so that the wire to the sram
# loads the buffer and not the tree, which had put 16 ps more spread on the flops
set sram_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_lead 6.0
set sram_tolerance 5.0

proc feed_net {leaf levels} {
  set feed $leaf
  for {set level 1} {$level < $levels && [dict exists $::above $feed]} {incr level} {
    set feed [dict get $::above $feed]
  }
  return [[$feed findITerm A] getNet]
}

set sram_buffers {}
set index 0
foreach pin $srams {
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $sram_sizes 2]] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [feed_net $best 2]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$best getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $pin $buffer $best 2 2]
  incr index
}
global_connect

# sram timing
# the steps can swing an sram between two settings, so each keeps the one that came closest
proc feed_sram {buffer leaf levels size} {
  $buffer swapMaster [[ord::get_db] findMaster [lindex $::sram_sizes $size]]
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [feed_net $leaf $levels]
}

set closest {}
for {set round 0} {$round < 6} {incr round} {
  set sram_target [expr {[window_middle $flop_clock_pins] - $sram_lead}]
  set changed 0
  set entries {}
  foreach entry $sram_buffers {
    lassign $entry pin buffer leaf levels size
    set sram_pin [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
    set arrival [expr {([get_property $sram_pin arrival_min_rise] + [get_property $sram_pin arrival_max_rise]) / 2.0}]
    set error [expr {abs($arrival - $sram_target)}]
    if {![dict exists $closest $buffer] || $error < [lindex [dict get $closest $buffer] 0]} {
      dict set closest $buffer [list $error $levels $size]
    }
    set step [expr {$arrival > $sram_target + $sram_tolerance ? 1 : ($arrival < $sram_target - $sram_tolerance ? -1 : 0)}]
    if {$step != 0} {
      incr changed
      incr size $step
      if {$size >= [llength $sram_sizes]} {
        set size 2
        incr levels
      } elseif {$size < 0} {
        set size 2
        set levels [expr {max(1, $levels - 1)}]
      }
      feed_sram $buffer $leaf $levels $size
    }
    lappend entries [list $pin $buffer $leaf $levels $size]
  }
  set sram_buffers $entries
  if {!$changed} {
    break
  }
}
foreach entry $sram_buffers {
  lassign $entry pin buffer leaf levels size
  lassign [dict get $closest $buffer] error best_levels best_size
  if {$best_levels != $levels || $best_size != $size} {
    feed_sram $buffer $leaf $best_levels $best_size
  }
}

# insertion
# the tree builder takes no target, and its depth follows the placement: one level fewer put the
# flops 24 ps under the budget. A buffer ahead of the tree, sized to come closest, centres the
# window of every flop and sram on about 288 ps, because the routed tree, timed flat from the top
# pin with the slew that the top's branch gives, came out 18 ps under the estimate (260 ps in the
# middle for a 278 ps aim). A second buffer is kept only if it brings the window closer. Both
# threshold voltages give finer steps
set insertion_target 288.0
set delay_sizes {}
foreach vt {L R} {
  foreach drive {2 3 4 4f 5 6f 8 10 12 12f} {
    lappend delay_sizes BUFx${drive}_ASAP7_75t_$vt
  }
}
set sink_pins [concat $flop_clock_pins [lmap pin $srams {
  get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
}]]
set loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
set micron [$block getDbUnitsPerMicron]
set arrival [window_middle $sink_pins]
set delay_cells {}
while {$arrival < $insertion_target && [llength $delay_cells] < 4} {
  lassign [[lindex $loads 0] getAvgXY] found x y
  set name clock_delay_[llength $delay_cells]
  set cell [insert_buffer -buffer_cell [lindex $delay_sizes 0] -buffer_name $name -net_name $name \
    -load_pins [lmap iterm $loads {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]]
  set cell [$block findInst [$cell getName]]
  set best ""
  foreach master $delay_sizes {
    $cell swapMaster [[ord::get_db] findMaster $master]
    set trial [window_middle $sink_pins]
    if {$best eq "" || abs($trial - $insertion_target) < abs($best_arrival - $insertion_target)} {
      set best $master
      set best_arrival $trial
    }
  }
  if {abs($best_arrival - $insertion_target) >= abs($arrival - $insertion_target)} {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    break
  }
  $cell swapMaster [[ord::get_db] findMaster $best]
  lappend delay_cells $cell
  set loads [list [$cell findITerm A]]
  set arrival $best_arrival
}
foreach cell $delay_cells {
  set_dont_touch [get_cells [$cell getName]]
}
puts [format "clock: flops and srams clocked around %.1f ps after %d delay cells" $arrival [llength $delay_cells]]
