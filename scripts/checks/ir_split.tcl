package require json

proc cannot_run {message} {
  puts "FAIL ir_split cannot run: $message"
  exit 2
}

# shares of the 2.5% static drop, in percent of the supply
set top_share 1.8
set partition_share 0.7
set total_limit 2.5

# sign-off draws a partition's whole current at the middle of each of its supply-pin shapes, so
# the top's figure can come instead from the top grid analysis with that current spread
set stand_in ""
if {[lindex $argv 0] eq "-top_drops"} {
  set stand_in [lindex $argv 1]
  set argv [lrange $argv 2 end]
}
if {[llength $argv] < 2} {
  cannot_run "usage: ir_split.tcl \[-top_drops FILE\] TOP_REPORT PARTITION_REPORT..."
}

# drop of each rail of one level, from the items drop/NET of the ir check in its sign-off report
proc level_drops {file} {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "cannot read $file"
  }
  set channel [open $file]
  set status [catch {json::json2dict [read $channel]} report]
  close $channel
  if {$status} {
    cannot_run "$file is no JSON report: $report"
  }
  if {![dict exists $report name] || ![dict exists $report checks]} {
    cannot_run "$file has no name or no checks"
  }
  if {![dict exists $report checks ir]} {
    cannot_run "$file has no ir section, so its run left the drop out"
  }
  set ir [dict get $report checks ir]
  if {![dict exists $ir status] || [dict get $ir status] ni {pass fail open}} {
    cannot_run "the ir check of $file did not judge the drop ([expr {[dict exists $ir status] ? [dict get $ir status] : "no status"}])"
  }
  set drops {}
  foreach item [dict get $ir items] {
    if {[regexp {^drop/(.+)$} [dict get $item name] -> net]} {
      if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> share] || ![string is double -strict $share]} {
        cannot_run "$file: item drop/$net gives no share: [dict get $item text]"
      }
      dict set drops $net $share
    }
  }
  if {![dict size $drops]} {
    cannot_run "the ir check of $file has no drop/NET items"
  }
  list [dict get $report name] $drops
}

set failures 0
proc report {item passed text} {
  puts [format "%s %-16s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $text]
  if {!$passed} {
    incr ::failures
  }
}

lassign [level_drops [lindex $argv 0]] top top_drops
if {$stand_in ne ""} {
  if {![file readable $stand_in]} {
    cannot_run "cannot read $stand_in"
  }
  set channel [open $stand_in]
  set text [read $channel]
  close $channel
  dict for {net drop} $top_drops {
    if {![regexp -line "^drop: $net (\\S+)\$" $text -> figure] || ![string is double -strict $figure]} {
      cannot_run "$stand_in gives no drop of $net"
    }
    puts [format "data: %s %s %.3f%% in sign-off, %.3f%% with the partitions' current spread" $top $net $drop $figure]
    dict set top_drops $net $figure
  }
}
dict for {net drop} $top_drops {
  report "$top $net" [expr {$drop <= $top_share}] [format "%.3f%% top grid (share %.1f%%)" $drop $top_share]
}

# the worst partition drop of each rail adds to the top's
set worst {}
foreach file [lrange $argv 1 end] {
  lassign [level_drops $file] name drops
  dict for {net drop} $drops {
    report "$name $net" [expr {$drop <= $partition_share}] [format "%.3f%% inside the partition (share %.1f%%)" $drop $partition_share]
    if {![dict exists $worst $net] || $drop > [lindex [dict get $worst $net] 0]} {
      dict set worst $net [list $drop $name]
    }
  }
}
dict for {net drop} $top_drops {
  if {![dict exists $worst $net]} {
    cannot_run "no partition report gives the drop of $net"
  }
  lassign [dict get $worst $net] partition_drop partition
  set total [expr {$drop + $partition_drop}]
  report "total $net" [expr {$total <= $total_limit}] \
    [format "%.3f%% = %s %.3f%% + %s %.3f%% (limit %.1f%%)" $total $top $drop $partition $partition_drop $total_limit]
}
exit [expr {$failures ? 1 : 0}]
