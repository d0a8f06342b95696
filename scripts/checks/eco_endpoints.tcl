set check eco_endpoints

# budget of the ECO rounds
set period 1250
set share 0.04
set rounds 2
set least_gain 7.0
set most_gain 18.0
set slack_lost 48.5

# constraints at the ECO period
# the partition's own constraints are copied with the period changed, so that every port budget
# keeps its share of the period
foreach name {CHECK_SDC CHECK_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL $check cannot run: $name is not set"
    exit 2
  }
}
if {![file readable $::env(CHECK_SDC)]} {
  puts "FAIL $check cannot run: cannot read $::env(CHECK_SDC)"
  exit 2
}
set channel [open $::env(CHECK_SDC)]
set text [read $channel]
close $channel
if {[regsub -all -line {^set period 1300$} $text "set period $period" text] != 1} {
  puts "FAIL $check cannot run: $::env(CHECK_SDC) does not set the period once as 'set period 1300'"
  exit 2
}
file mkdir $::env(CHECK_WORK)
set sdc [file join $::env(CHECK_WORK) [file rootname [file tail $::env(CHECK_SDC)]]_$period.sdc]
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
set ::env(CHECK_SDC) $sdc

source [file dirname [info script]]/flat_design.tcl
set uncertainty [expr {0.03 * $period}]
set_clock_uncertainty -setup $uncertainty [get_clocks core_clk]

# bound
# an endpoint that met 1.30 ns loses 48.5 ps at 1.25 ns and needs up to ceil(48.5 / 7) swaps at
# the least gain; with no swap shared between endpoints, a round of 4% of the instances mends
# that many fewer endpoints
set instances [llength [get_cells *]]
set per_round [expr {int($share * $instances)}]
set swaps [expr {int(ceil($slack_lost / $least_gain))}]
set bound [expr {$rounds * ($per_round / $swaps)}]

set count [sta::endpoint_violation_count max]
set worst [worst_slack -max]
set total [total_negative_slack -max]
if {![string is double -strict $worst] || abs($worst) > 1e9} {
  cannot_run "no setup paths were timed"
}
puts [format "data: %d instances, %d changes a round (%.0f%%), %d swaps an endpoint (%.1f ps at %.0f ps a swap), %d rounds, bound %d endpoints" \
  $instances $per_round [expr {100 * $share}] $swaps $slack_lost $least_gain $rounds $bound]
puts [format "data: TNS %.1f ps takes %d to %d swaps at %.0f to %.0f ps a swap, against %d changes in %d rounds" \
  $total [expr {int(ceil(-$total / $most_gain))}] [expr {int(ceil(-$total / $least_gain))}] \
  $most_gain $least_gain [expr {$rounds * $per_round}] $rounds]
set passed [expr {$count <= $bound}]
puts [format "%s %-16s %d endpoints fail setup at %d ps with %.1f ps uncertainty, WNS %.1f ps (bound %d)%s" \
  [expr {$passed ? "PASS" : "FAIL"}] $::env(CHECK_TOP) $count $period $uncertainty $worst $bound $label]
exit [expr {$passed ? 0 : 1}]
