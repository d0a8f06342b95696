set check clock_insertion
source [file dirname [info script]]/flat_design.tcl

set insertion_limit 600
set skew_limit 100
set failures 0

proc report {item passed text} {
  puts [format "%s %-10s %s%s" [expr {$passed ? "PASS" : "FAIL"}] $item $text $::label]
  if {!$passed} {
    incr ::failures
  }
}

# latency at a pin
# the mean of the early and late rising arrival, which takes the 5% derate back out
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if {![string is double -strict $time] || abs($time) > 1e6} {
      cannot_run "no rising clock arrival at [get_full_name $pin]"
    }
  }
  expr {($early + $late) / 2.0}
}

proc span {values} {
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc window {item values low high} {
  lassign [span $values] first last
  set outside [llength [lmap value $values {expr {$value < $low || $value > $high ? $value : [continue]}}]]
  puts [format "data: %-24s %6.1f to %6.1f ps, spread %5.1f, %d of %d outside %d to %d%s" \
    $item $first $last [expr {$last - $first}] $outside [llength $values] $low $high $::label]
}

# sinks
# every flop and sram clock pin; clock gates pass the clock on and are no sinks
set latencies {}
set all {}
set flops 0
set srams 0
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} {
    continue
  }
  set name [get_full_name $pin]
  set head [lindex [split $name /] 0]
  set level [expr {$head in $partitions ? $head : "top"}]
  set time [latency $pin]
  dict lappend latencies $level $time
  lappend all [list $time $name]
  if {[string match fakeram* $cell]} {
    incr srams
  } else {
    incr flops
  }
}
if {![llength $all]} {
  cannot_run "the design has no clock sinks"
}
puts "data: [llength $all] sinks ($flops flops, $srams srams) from the clk pin at $::env(CHECK_CORNER)"

# mean arrival, which the neighbors' trees are balanced to
set total 0.0
foreach entry $all {
  set total [expr {$total + [lindex $entry 0]}]
}
puts [format "data: mean sink arrival %.1f ps%s" [expr {$total / [llength $all]}] $::label]

# insertion and skew
set all [lsort -real -index 0 $all]
lassign [lindex $all 0] earliest earliest_pin
lassign [lindex $all end] latest latest_pin
report insertion [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s (limit %d)" $latest $latest_pin $insertion_limit]
report skew [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps, from %.1f at %s (limit %d)" [expr {$latest - $earliest}] $earliest $earliest_pin $skew_limit]

# segment windows
window "all sinks" [lmap entry $all {lindex $entry 0}] 430 485
if {[dict exists $latencies top]} {
  window "top sinks" [dict get $latencies top] 430 485
}

# a hierarchical pin has no arrival of its own, so the partition pin is timed at the first
# cell input behind it
set pins {}
foreach partition $partitions {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend loads [latency $pin]
    }
  }
  if {![llength $loads] || ![dict exists $latencies $partition]} {
    cannot_run "$partition/clk reaches no cell or no sink"
  }
  set pin_time [tcl::mathfunc::min {*}$loads]
  lappend pins $pin_time
  window "$partition sinks from pin" [lmap time [dict get $latencies $partition] {expr {$time - $pin_time}}] 250 290
}
if {[llength $pins]} {
  window "top pin to partition pins" $pins 180 195
}

exit [expr {$failures ? 1 : 0}]
