set check flat_timing
set inputs CHECK_MODE
source [file dirname [info script]]/flat_design.tcl

set mode $::env(CHECK_MODE)
set failures 0
foreach {item side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e9} {
    cannot_run "no $item paths were timed"
  }
  set passed [expr {$worst >= 0}]
  puts [format "%s %-5s %s %s  WNS %.1f ps  TNS %.1f ps  %d failing endpoints%s" \
    [expr {$passed ? "PASS" : "FAIL"}] $item $mode $::env(CHECK_CORNER) $worst $total $failing $label]
  if {!$passed} {
    incr failures
  }
}

# endpoints by class of path, as the ECO rounds give them
source [file dirname [info script]]/../../eco/path_classes.tcl
foreach side {max min} {
  report_path_classes "data: $mode $::env(CHECK_CORNER)" flat "" $side
}

if {[info exists ::env(CHECK_REPORT)]} {
  file mkdir [file dirname $::env(CHECK_REPORT)]
  report_checks -path_delay max -group_path_count 20 -format end > $::env(CHECK_REPORT)
  report_checks -path_delay min -group_path_count 20 -format end >> $::env(CHECK_REPORT)
  report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $::env(CHECK_REPORT)
  report_checks -path_delay min -digits 1 >> $::env(CHECK_REPORT)
}
exit [expr {$failures ? 1 : 0}]
