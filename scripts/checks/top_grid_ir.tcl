proc cannot_run {message} {
  puts "FAIL top_grid_ir cannot run: $message"
  exit 2
}

foreach name {CHECK_LEFS CHECK_PARTITION_LEFS CHECK_DEF CHECK_NET CHECK_VOLTS CHECK_SOURCES CHECK_POWER \
  CHECK_PARTITION_MW CHECK_SHARE CHECK_WORK} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    cannot_run "$name is not set"
  }
}
set net_name $::env(CHECK_NET)
set volts $::env(CHECK_VOLTS)
set work $::env(CHECK_WORK)
file mkdir $work
foreach file [concat $::env(CHECK_LEFS) $::env(CHECK_PARTITION_LEFS) $::env(CHECK_DEF) $::env(CHECK_SOURCES) \
  $::env(CHECK_POWER) $::env(PLATFORM_DIR)/setRC.tcl] {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "cannot read $file"
  }
}

# partition supply pins cut into pieces
# the analysis draws an instance's current at the middle of each of its supply-pin shapes, and a
# partition's M6 straps run its whole width, so each strap is cut into pieces of one M6 pitch. The
# partition's current then leaves its straps evenly over its area, as its own grid spreads it.
set piece 5.4
set partition_lefs {}
foreach file $::env(CHECK_PARTITION_LEFS) {
  set input [open $file]
  set lines [split [read $input] "\n"]
  close $input
  set pieces 0
  set supply ""
  set output_lines {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS} ? $pin : ""}]
    }
    if {$supply ne "" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
      set start [expr {$horizontal ? $x1 : $y1}]
      set end [expr {$horizontal ? $x2 : $y2}]
      while {$start < $end - 1e-6} {
        set stop [expr {min($start + $piece, $end)}]
        if {$horizontal} {
          lappend output_lines [format "%sRECT %.4f %s %.4f %s ;" $indent $start $y1 $stop $y2]
        } else {
          lappend output_lines [format "%sRECT %s %.4f %s %.4f ;" $indent $x1 $start $x2 $stop]
        }
        set start $stop
        incr pieces
      }
      continue
    }
    lappend output_lines $line
  }
  if {!$pieces} {
    cannot_run "$file has no supply-pin shape"
  }
  set copy $work/[file tail $file]
  set output [open $copy w]
  puts $output [join $output_lines "\n"]
  close $output
  lappend partition_lefs $copy
}

# design
foreach file [concat $::env(CHECK_LEFS) $partition_lefs] {
  read_lef $file
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block findNet $net_name] eq ""} {
  cannot_run "the design has no net $net_name"
}

# resistances
# the platform's RC settings give ohms per micron at each layer's own width, and ohms per cut
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $settings]
close $settings
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set tech_layer [$tech findLayer $layer]
  set sheet [expr {$kilohms * 1000.0 * [$tech_layer getWidth] / [$tech getDbUnitsPerMicron]}]
  $tech_layer setResistance $sheet
  set sheets($layer) $sheet
}
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
if {![info exists sheets(M7)]} {
  cannot_run "the platform's RC settings give no M7 resistance"
}
# the settings stop at M7; the mesh layers take M7's sheet resistance
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $sheets(M7)
}

# powers
# top cells from the sign-off power report, each partition at its own sign-off run's figure
set report [open $::env(CHECK_POWER)]
gets $report header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  cannot_run "$::env(CHECK_POWER) is no power report: $header"
}
# the report gives names as the timer prints them, without the database's escapes
foreach instance [$block getInsts] {
  set instances([string map {\\ {}} [$instance getName]]) $instance
}
set top_watts 0.0
set powered 0
while {[gets $report line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 0]
  set watts [lindex $fields 5]
  if {![info exists instances($name)] || ![string is double -strict $watts]} {
    cannot_run "unparsed power line: $line"
  }
  if {$watts > 0} {
    set_pdnsim_inst_power -inst [$instances($name) getName] -power $watts
    set top_watts [expr {$top_watts + $watts}]
    incr powered
  }
}
close $report
set partition_watts 0.0
foreach entry $::env(CHECK_PARTITION_MW) {
  if {![regexp {^([^=]+)=([0-9.eE+-]+)$} $entry -> master milliwatts]} {
    cannot_run "CHECK_PARTITION_MW entry $entry is not MASTER=MILLIWATTS"
  }
  set copies 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$instance getName] -power [expr {$milliwatts / 1000.0}]
      set partition_watts [expr {$partition_watts + $milliwatts / 1000.0}]
      incr copies
    }
  }
  if {!$copies} {
    cannot_run "the design has no instance of $master"
  }
}

# feed points
# the crossings of the rail's M9 and M8 straps under its bumps, as sign-off takes them
set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
set level [expr {$ground ? 0.0 : $volts}]
set input [open $::env(CHECK_SOURCES)]
set text [read $input]
close $input
set start [string first "sources.$net_name = \[" $text]
set stop [string first "\n\]" $text $start]
if {$start < 0 || $stop < 0} {
  cannot_run "$::env(CHECK_SOURCES) gives no sources of $net_name"
}
set sources $work/$net_name.sources
set output [open $sources w]
set points 0
foreach {point x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $start $stop]] {
  puts $output "$x,$y,1.6,$level"
  incr points
}
close $output
if {!$points} {
  cannot_run "$::env(CHECK_SOURCES) gives no M9 point of $net_name"
}

# analysis
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
set voltages $work/$net_name.voltage.csv
analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages

set input [open $voltages]
gets $input header
set worst 0.0
set place ""
set pins 0
while {[gets $input line] >= 0} {
  set fields [split $line ,]
  set voltage [lindex $fields end]
  if {![string is double -strict $voltage]} {
    cannot_run "unparsed voltage line: $line"
  }
  set drop [expr {$ground ? $voltage : $volts - $voltage}]
  if {$drop > $worst} {
    set worst $drop
    set place "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
  }
  incr pins
}
close $input
if {!$pins} {
  cannot_run "the analysis wrote no pin voltage"
}

set share $::env(CHECK_SHARE)
set percent [expr {100.0 * $worst / $volts}]
puts [format "data: %s: %d feed points, top cells %.2f mW on %d instances, partitions %.2f mW" \
  $net_name $points [expr {$top_watts * 1000}] $powered [expr {$partition_watts * 1000}]]
puts [format "drop: %s %.4f" $net_name $percent]
puts [format "%s %s %.3f%% (%.2f mV, worst at %s) against the top grid's %.1f%%" \
  [expr {$percent <= $share ? "PASS" : "FAIL"}] $net_name $percent [expr {$worst * 1000}] $place $share]
exit [expr {$percent <= $share ? 0 : 1}]
