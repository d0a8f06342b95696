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
# LVT buffers keep the insertion inside it, where RVT ones landed about 60 ps later
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_size 30 -sink_clustering_max_diameter 60 -max_skew 30

# leaf buffers, those of the tree that drive flops, and the buffer above each buffer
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
        lappend next [[$inst findITerm GCLK] getNet]
      } elseif {[string match SDFH* $master] && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    }
  }
  set nets $next
}
set leaves [lsort -unique $leaves]

# srams back on the tree
# fed two levels above the leaves through a BUFx3, an sram is clocked up to 25 ps before the flops
set sram_levels_up 2
set buffer_master [[ord::get_db] findMaster BUFx3_ASAP7_75t_L]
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
  set feed $best
  for {set level 1} {$level < $sram_levels_up && [dict exists $above $feed]} {incr level} {
    set feed [dict get $above $feed]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$feed findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
