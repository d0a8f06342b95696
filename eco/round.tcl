source [file dirname [info script]]/../flow/lib/flow.tcl
set round $::env(ECO_ROUND)
set start $::env(ECO_START)

# libraries, layout and sign-off's parasitics
# every mode is timed at both corners in one session, as sign-off times it; the flow's free scan
# enable is for buffering only
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_lef $::env(TECH_LEF)
foreach file [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $file
}
set libraries [dict create \
  slow [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] \
  fast [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_FAST_LIB_FILES)]]
foreach file [lsort -unique [concat {*}[dict values $libraries]]] {
  read_liberty $file
}
read_db $start

# sign-off's parasitics, which must come from its run on the start's DEF
set run $::env(ECO_SIGNOFF_RUN)
set channel [open $run/report.json]
set report [read $channel]
close $channel
set hash [lindex [exec sha256sum $::env(ECO_START_DEF)] 0]
if {[string first "\"$hash\"" $report] < 0} {
  error "the sign-off run in $run did not read $::env(ECO_START_DEF)"
}
set parasitics $run/parasitics
read_spef -name slow $parasitics/SS.spef
read_spef -name fast $parasitics/FF.spef

set modes {func shift}
foreach mode $modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner] -spef $corner
  }
  read_constraints constraints/${level}_$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
source $::env(PLATFORM_DIR)/setRC.tcl
source $level_dir/setup.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

proc report_scenes {label} {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach mode $::modes {
    foreach corner {slow fast} {
      set setup [worst_slack -max -scene ${mode}_$corner]
      set hold [worst_slack -min -scene ${mode}_$corner]
      puts [format "round %d %s, %s %s: worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" \
        $::round $label $mode $corner $setup [total_negative_slack -max -scene ${mode}_$corner] $hold]
      set worst_setup [expr {min($worst_setup, $setup)}]
      set worst_hold [expr {min($worst_hold, $hold)}]
    }
  }
  return [list $worst_setup $worst_hold]
}

# timing at the start
puts "round $round: core_clk at $::env(CORE_PERIOD) ps, parasitics from $parasitics"
lassign [report_scenes start] worst_setup worst_hold
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes func_fast -group_path_count 5 -format end -digits 1
file mkdir $build/reports
report_checks -path_delay max -scenes func_slow -fields {slew cap fanout} -digits 1 > $build/reports/round_start.rpt

# endpoints by class of path
source [file dirname [info script]]/path_classes.tcl
set path_block [ord::get_db_block]
proc report_classes {label} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      foreach side {max min} {
        report_path_classes "round $::round $label," $::level ${mode}_$corner $side
      }
    }
  }
}
report_classes start
if {$worst_setup >= 0 && $worst_hold >= 0} {
  puts "round $round: every mode meets the func period of $::env(CORE_PERIOD) ps at both corners, so the layout is left as it is"
  set result [open $build/unchanged w]
  puts $result $start
  close $result
  exit
}

# the start as it stands
set block [ord::get_db_block]
set cells {}
set statuses {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {![$master isBlock] && ![string match FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    incr logic_cells
  }
}

# the clock tree is frozen
# its nets and every cell on them, sinks and clock gates too, are kept out of the repairs
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    dict set held $net 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      dict set held $inst 1
    }
  }
}
puts "round $round: [dict size $held] nets and cells of the clock tree held"

# edits
# the round keeps margins of its own: the level's setup.tcl asks 15 ps of hold, which the base's
# 13 ps at FF does not have, and padding every such end would spend the round on hold buffers
set round_setup_margin 10
set round_hold_margin 10
remove_fillers
global_route -start_incremental

# port buffers are held where the flow placed them, beside their pins, but may be resized or swapped;
# a block output whose partition drives it late has nothing else at the top to take up the time
set port_buffers [lmap inst [$block getInsts] {
  expr {[string match port_buffer_* [$inst getName]] && [$inst isDoNotTouch] ? $inst : [continue]}
}]
foreach inst $port_buffers {
  $inst setDoNotTouch 0
}

# SLVT only where LVT is not enough
set slvt_cells [get_lib_cells -quiet *_ASAP7_75t_SL]
if {[llength $slvt_cells]} {
  set_dont_use $slvt_cells
}
repair_timing -setup -setup_margin $round_setup_margin -sequence size,vt_swap,buffer -skip_last_gasp
lassign [report_scenes "repaired without SLVT"] worst_setup worst_hold
if {$worst_setup < 0 && [llength $slvt_cells]} {
  unset_dont_use $slvt_cells
  repair_timing -setup -setup_margin $round_setup_margin -sequence size,vt_swap,buffer -skip_last_gasp
  lassign [report_scenes "repaired with SLVT"] worst_setup worst_hold
}
if {$worst_hold < $round_hold_margin} {
  repair_timing -hold -hold_margin $round_hold_margin
  lassign [report_scenes "hold repaired"] worst_setup worst_hold
}
report_classes repaired

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
foreach object [dict keys $held] {
  $object setDoNotTouch 0
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}

# changes by kind
set added {}
set resized {}
set moved {}
set current {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set current $name 1
  if {![dict exists $cells $name]} {
    lappend added $inst
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend moved $inst
  }
}
set removed 0
dict for {name entry} $cells {
  if {![dict exists $current $name] && ![string match FILLER* [lindex $entry 0]]} {
    incr removed
  }
}

# a round touches at most 4% of the cells
set share_limit 4.0
set changes [expr {[llength $added] + $removed + [llength $resized] + [llength $moved]}]
set share [expr {100.0 * $changes / $logic_cells}]
puts [format "round %d: %d cells added, %d removed, %d resized, %d moved, %d changes in %d cells (%.2f%%, limit %.0f%%)" \
  $round [llength $added] $removed [llength $resized] [llength $moved] $changes $logic_cells $share $share_limit]
set kinds {}
foreach inst $resized {
  lassign [dict get $cells [$inst getName]] master
  set new [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(\w+)$} $master -> old_size old_vt
  regexp {^(.*)_ASAP7_75t_(\w+)$} $new -> new_size new_vt
  set kind [expr {$old_size eq $new_size ? "Vt $old_vt to $new_vt" : ($old_vt eq $new_vt ? "size" : "size and Vt $old_vt to $new_vt")}]
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts "round $round: $count resized ($kind)"
}
set masters {}
foreach inst $added {
  dict incr masters [[$inst getMaster] getName]
}
if {[dict size $masters]} {
  puts "round $round: added [join [lmap {master count} $masters {expr {"$count $master"}}] {, }]"
}
if {$share > $share_limit} {
  error "round $round changes $changes cells, over $share_limit% of $logic_cells"
}

# threshold voltages
set slvt_limit 35.0
set slvt 0
set standard 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || [[$inst getMaster] isBlock]} {
    continue
  }
  incr standard
  incr slvt [string match *_ASAP7_75t_SL $master]
}
set slvt_share [expr {100.0 * $slvt / $standard}]
puts [format "round %d: %d of %d cells SLVT, %.1f%% (limit %.0f%%)" $round $slvt $standard $slvt_share $slvt_limit]
if {$slvt_share > $slvt_limit} {
  error "round $round takes the SLVT share over $slvt_limit%"
}

# nets whose pins changed or moved are routed again
set rerouted {}
foreach inst [lsort -unique [concat $added $resized $moved]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted $net]} {
      continue
    }
    dict set rerouted $net 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "round $round: [dict size $rerouted] nets routed again"
global_route -end_incremental

# detailed route
# DRT-1231 (a pin without access) can name nets that nothing touched; their wires go too, and the
# route runs again
lassign [split $signal_layers -] bottom_layer top_layer
set violations_file $build/reports/round_drc.rpt
set options [list -output_drc $violations_file -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
if {[catch {detailed_route {*}$options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set file [open $::env(ECO_LOG)]
  set text [read $file]
  close $file
  set nets {}
  foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$text\n$message"] {
    foreach word [regexp -all -inline {[^\s'"(),;]+} $line] {
      set net [$block findNet [string trimright $word .:]]
      if {$net eq "NULL"} {
        set iterm [$block findITerm [string trimright $word .:]]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    error "DRT-1231 names no net or pin of the design: $message"
  }
  foreach net $nets {
    puts "round $round: wires of [$net getName] removed after DRT-1231"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route {*}$options
}

# checks of the new wiring
drt::check_drc -output_file $violations_file -fixed_pairs off -fixed_pairs_spacing off
set file [open $violations_file]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $build/reports/round_antennas.rpt]
puts "round $round: $violations routing violations, $antennas antenna violations"
if {$violations || $antennas} {
  error "round $round leaves $violations routing and $antennas antenna violations"
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
save_stage 5_3_fill
