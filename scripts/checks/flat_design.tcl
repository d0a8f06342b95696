proc cannot_run {message} {
  puts "FAIL $::check cannot run: $message"
  exit 2
}

# inputs
if {![info exists inputs]} {
  set inputs {}
}
foreach name [concat {CHECK_TOP CHECK_NETLISTS CHECK_LIBS CHECK_SDC CHECK_CORNER CHECK_SPEFS} $inputs] {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
}
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE)}]
set label [expr {$estimate ? " (estimate)" : ""}]
set spefs {}
foreach entry $::env(CHECK_SPEFS) {
  if {![regexp {^(?:([^=]+)=)?(.+)$} $entry -> instance file]} {
    cannot_run "CHECK_SPEFS entry $entry is neither FILE nor INSTANCE=FILE"
  }
  dict set spefs $instance $file
}
foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_NETLISTS) $::env(CHECK_SDC) [dict values $spefs]] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "cannot read $file"
  }
}

# messages
# a warning while the netlists or parasitics are read means that part of the design went
# unread or unannotated, so it stops the check
proc quietly {script} {
  set ::quiet_script $script
  set ::quiet_status 0
  with_output_to_variable text {
    set ::quiet_status [catch {uplevel #0 $::quiet_script} ::quiet_message]
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $text]
  # a netlist is timed from Liberty alone, and nets without parasitics are judged below
  set warnings [lsearch -all -inline -not -regexp $warnings {LPN-0068|STA-3366}]
  if {$::quiet_status} {
    cannot_run $::quiet_message
  }
  if {[llength $warnings]} {
    cannot_run "[llength $warnings] warnings, first: [join [lrange $warnings 0 2] { | }]"
  }
}

# design
# the kit's libraries warn on load, so only their errors count
if {[catch {
  foreach file $::env(CHECK_LIBS) {
    read_liberty $file
  }
} message]} {
  cannot_run $message
}
quietly {
  foreach file $::env(CHECK_NETLISTS) {
    read_verilog $file
  }
  link_design $::env(CHECK_TOP)
}
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
  }
}
foreach instance [dict keys $spefs] {
  if {$instance ne "" && $instance ni $partitions} {
    cannot_run "parasitics given for $instance, which is no partition of $::env(CHECK_TOP)"
  }
}
foreach instance [concat [list ""] $partitions] {
  if {![dict exists $spefs $instance]} {
    cannot_run "no parasitics for [expr {$instance eq "" ? $::env(CHECK_TOP) : $instance}]"
  }
}

# parasitics
# read before the constraints, so that the mean clock arrival that they compute sees the wires
quietly {
  dict for {instance file} $::spefs {
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
  }
}

# every net that drives a load has parasitics; tie cells and open macro outputs have none to give
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach {line name} [regexp -all -inline -line {^\s+(\S+)\s*$} $text] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  cannot_run "[llength $missing] driven nets whose parasitics are missing or miss a pin, drivers [lrange $missing 0 3]"
}

# constraints
# the tree is built, so port budgets count from the mean clock arrival
set ::clock_tree_built 1
quietly {
  read_sdc $::env(CHECK_SDC)
}
set_propagated_clock [all_clocks]

puts "data: $::env(CHECK_TOP) flat from [llength $::env(CHECK_NETLISTS)] netlists, partitions [expr {[llength $partitions] ? $partitions : "none"}]"
puts "data: corner $::env(CHECK_CORNER), [file tail $::env(CHECK_SDC)], parasitics[expr {$estimate ? " ESTIMATED from placement" : ""}]: [join [lmap {instance file} $spefs {expr {"[expr {$instance eq "" ? "top" : $instance}] [file tail $file]"}}] {, }]"
