set design $::env(DESIGN)
set results $::env(RESULTS)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# standard cells first, since the first file sets the time unit
foreach file [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $file
}

# DFFHQx4 has no scan twin, and the layout swaps every register for its scan flop
set_dont_use [concat $::env(DONT_USE_CELLS) $::env(SYNTH_DONT_USE_CELLS)]

# register rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $design {*}$blackboxes {*}$::env(SOURCES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth.stages
write_netlist -flat $results/1_synth.v

# reports
report_results
report_cell_usage
report_design_area
report_checks -path_count 5
