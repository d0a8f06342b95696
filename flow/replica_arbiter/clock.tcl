set block [ord::get_db_block]

# tree wires
# the budget was set with the tree on M5 and M6 and large buffers, so it is estimated there
set_wire_rc -clock -layer M5

# tree
# the clock pin is at the middle of the west edge, so the tree spreads from there over the whole
# block. The timer reads some 10 ps more spread than the tree builder does, so the builder is held
# to 20 ps.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30 -max_skew 20

# insertion
# the budget is 250 to 290 ps from the clock pin to every flop, 40 ps apart. The tree builder takes
# no target, and its LVT tree landed between 245 and 270 ps as the netlist changed (RVT: 320), so
# buffers ahead of the root, each sized to come closest, bring the mean arrival at the flops to
# about 288 ps. The routed tree, timed flat from the top pin, came out 18 ps under that estimate
# (250 ps for a 268 ps aim), which puts the flops near the middle of the window.
set insertion_target 288.0
set delay_sizes {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_propagated_clock [all_clocks]
set clock_pins [get_pins -of_objects [get_cells -filter "is_sequential == 1"] -filter "is_clock == 1"]

proc mean_arrival {} {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $::clock_pins {
    set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  expr {$total / [llength $::clock_pins]}
}

set root [lindex [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}] 0]
set micron [$block getDbUnitsPerMicron]
set arrival [mean_arrival]
set index 0
set delay_cells {}
while {$insertion_target - $arrival > 5.0 && $index < 10} {
  lassign [$root getLocation] x y
  set root [insert_buffer -load_pins [list "[$root getName]/A"] -buffer_cell [lindex $delay_sizes 0] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name clock_delay_$index -net_name clock_delay_$index]
  set best ""
  foreach master $delay_sizes {
    $root swapMaster [[ord::get_db] findMaster $master]
    set trial [mean_arrival]
    if {$best eq "" || abs($trial - $insertion_target) < abs($best_arrival - $insertion_target)} {
      set best $master
      set best_arrival $trial
    }
  }
  $root swapMaster [[ord::get_db] findMaster $best]
  lappend delay_cells $root
  set arrival $best_arrival
  incr index
}

# a delay cell under dont_touch takes no other ahead of it, so all are held once the chain stands
foreach cell $delay_cells {
  set_dont_touch $cell
}
puts [format "clock: mean arrival at the flops %.1f ps after %d delay cells" $arrival $index]
