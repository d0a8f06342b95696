set build $::env(BUILD)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set started [clock seconds]

# the top also reads the partitions' abstracts
# a script that sets corners before opening a stage times and repairs the fast corner too
proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach file [concat $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $file
  }
  if {![info exists ::corners]} {
    foreach file [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) $::env(BLOCK_LIB_FILES)] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    set cells [expr {$corner eq "fast" ? "FAST_LIB_FILES" : "LIB_FILES"}]
    set blocks [expr {$corner eq "fast" ? "BLOCK_FAST_LIB_FILES" : "BLOCK_LIB_FILES"}]
    foreach file [concat $::env($cells) $::env(MACRO_LIB_FILES) $::env($blocks)] {
      read_liberty -corner $corner $file
    }
  }
}

# a constraint query that matches nothing stops the run, where the timer would only warn
proc read_constraints {file} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list @ $command % $file] {
      if {"-of_objects" ni $args && "-quiet" ni $args} {
        set options [lsearch -all -inline -regexp $args {^-}]
        foreach word [lsearch -all -inline -regexp -not $args {^-}] {
          foreach pattern $word {
            if {![llength [::loose_@ -quiet {*}$options $pattern]]} {
              error "%: @ $pattern matches nothing"
            }
          }
        }
      }
      return [::loose_@ {*}$args]
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$status} {
    error $message
  }
}

proc open_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  uplevel #0 source $::level_dir/setup.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {name} {
  write_db $::build/$name.odb
  puts "$name: saved after [expr {[clock seconds] - $::started}] s"
}

# wire extraction
# the technology LEF gives the cut layers no resistance, and the extraction then drops a via that
# lands on a cell pin, which leaves that load unjoined to its net in the SPEF. The cuts get the
# platform's via resistances (kilohms in its RC settings) before each extraction.
proc extract_wires {} {
  set tech [ord::get_db_tech]
  set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
  set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $settings]]
  close $settings
  if {![llength $vias]} {
    error "the platform's RC settings give no via resistance"
  }
  foreach {line via kilohms} $vias {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# hold cells
# the platform's bar on every *xp* cell also bars the library's hold delay cells, so hold repair
# lifts it for them alone and sets it again for the steps after
proc allow_hold_cells {} {
  unset_dont_use $::hold_cells
}

proc bar_hold_cells {} {
  set_dont_use $::hold_cells
}

# tool hooks, named by the make include
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    source $::env($name)
  }
}

proc report_stage {name} {
  set file $::build/reports/$name.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -group_path_count 2 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_design_area >> $file
  puts "$name: worst setup slack [format %.1f [worst_slack -max]] ps, tns [format %.1f [total_negative_slack -max]] ps,\
    worst hold slack [format %.1f [worst_slack -min]] ps"
  report_design_area
}

# the scan outputs, which the RTL ties low, and the buffers that drive only them leave the netlist
# for the equivalence check
proc remove_scan_outputs {} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    odb::dbBTerm_destroy $bterm
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        break
      }
      set input NULL
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      $inst setDoNotTouch false
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $input
    }
  }
}

# instances kept out of the scan chains, such as the reset synchronizer
proc scan_excluded {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the scan flop of the same drive and threshold voltage, or nothing
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}
