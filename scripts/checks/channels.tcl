proc cannot_run {message} {
  puts "FAIL channels cannot run: $message"
  exit 2
}

# partitions whose facing edges leave a plain channel; the band between the engine rows holds
# the top logic and is no channel
set pairs {
  {u_engine0 u_engine1}
  {u_engine2 u_engine3}
  {u_engine1 u_arbiter}
  {u_engine3 u_arbiter}
}
set limit 12.0

# a routed top is read from its DEF with the partitions' abstracts, an earlier stage from its database
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set design $::env(CHECK_DB)
  set files [list $design]
} else {
  foreach name {CHECK_LEFS CHECK_DEF} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
      cannot_run "$name is not set"
    }
  }
  set design $::env(CHECK_DEF)
  set files [concat $::env(CHECK_LEFS) $design]
}
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    cannot_run "cannot read $file"
  }
}
if {[catch {
  if {[file extension $design] eq ".odb"} {
    read_db $design
  } else {
    foreach file $::env(CHECK_LEFS) {
      read_lef $file
    }
    read_def $design
  }
} message]} {
  cannot_run $message
}
set block [ord::get_db_block]

proc outline {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    cannot_run "$name is no placed partition in [file tail $::design]"
  }
  set box [$inst getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
}

set failures 0
foreach pair $pairs {
  lassign $pair first second
  lassign [outline $first] ax0 ay0 ax1 ay1
  lassign [outline $second] bx0 by0 bx1 by1
  set along_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set along_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$along_x > 0 && $along_y > 0} {
    set passed 0
    set text "outlines overlap"
  } elseif {$along_x > 0} {
    set gap [expr {max($ay0, $by0) - min($ay1, $by1)}]
    set passed [expr {$gap <= $limit}]
    set text [format "%.3f um north to south, facing over %.1f um (limit %.0f)" $gap $along_x $limit]
  } elseif {$along_y > 0} {
    set gap [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set passed [expr {$gap <= $limit}]
    set text [format "%.3f um east to west, facing over %.1f um (limit %.0f)" $gap $along_y $limit]
  } else {
    set passed 0
    set text "outlines do not face each other"
  }
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] "$first to $second" $text]
  if {!$passed} {
    incr failures
  }
}
exit [expr {$failures ? 1 : 0}]
