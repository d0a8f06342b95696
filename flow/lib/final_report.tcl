source [file dirname [info script]]/flow.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# one mode and corner a session, with the constraints as sign-off reads them
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_libraries
read_db $build/6_final.odb
read_spef $build/6_final_$corner.spef
read_constraints constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc $build/6_final_$mode.sdc
}

set file $build/reports/6_final_${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_clock_skew >> $file
report_design_area >> $file
puts "6_final $mode $corner: worst setup slack [format %.1f [worst_slack -max]] ps,\
  tns [format %.1f [total_negative_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps,\
  hold tns [format %.1f [total_negative_slack -min]] ps"
