# endpoints by class of path, for the rounds and for flat timing
# a class is judged from the startpoint and endpoint names: a name without a hierarchy separator is a
# port, and a partition's own name comes before its first '.'

set engine_loop_modules {u_contexts u_encoder u_grant u_bank0 u_bank1 u_bank2 u_bank3 u_check u_merge u_clear}
set partition_pattern {^(u_engine[0-3]|u_arbiter)/(.*)$}

# the pin objects of a path are used, since a lookup by name matches patterns over the whole design
proc pin_cell_ref {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return ""
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc pin_module {name} {
  if {[regexp {^([^./]+)\.} $name -> module]} {
    return $module
  }
  return ""
}

# inside a partition; names are the partition's own
proc inner_class {partition start end start_ref} {
  if {[string match fakeram* $start_ref]} {
    return "SRAM reads"
  }
  if {$partition eq "fwd_engine" && [pin_module $start] in $::engine_loop_modules
      && [pin_module $end] in $::engine_loop_modules} {
    return "pick loop"
  }
  return "other logic"
}

# level is fwd_engine, replica_arbiter, bier_replicator (on the partitions' views) or flat
proc path_class {level start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_port [expr {[string first / $start] < 0}]
  set end_port [expr {[string first / $end] < 0}]
  set start_ref [pin_cell_ref $start_pin]
  switch $level {
    fwd_engine - replica_arbiter {
      if {$start_port || $end_port} {
        return "partition ports"
      }
      return [inner_class $level $start $end $start_ref]
    }
    bier_replicator {
      if {$start_port || $end_port} {
        return "block ports"
      }
      set start_partition [regexp {^(fwd_engine|replica_arbiter)$} $start_ref]
      set end_partition [regexp {^(fwd_engine|replica_arbiter)$} [pin_cell_ref $end_pin]]
      if {$start_partition && $end_partition} {
        return "top wiring between partitions"
      }
      if {$start_partition || $end_partition} {
        return "partition ports"
      }
      return "top logic"
    }
    flat {
      if {$start_port || $end_port} {
        return "block ports"
      }
      set start_partition ""
      set end_partition ""
      regexp $::partition_pattern $start -> start_partition start_inner
      regexp $::partition_pattern $end -> end_partition end_inner
      if {$start_partition ne "" && $start_partition eq $end_partition} {
        set kind [expr {$start_partition eq "u_arbiter" ? "replica_arbiter" : "fwd_engine"}]
        return [inner_class $kind $start_inner $end_inner $start_ref]
      }
      if {$start_partition ne "" && $end_partition ne ""} {
        return "top wiring between partitions"
      }
      if {$start_partition ne "" || $end_partition ne ""} {
        return "partition ports"
      }
      return "top logic"
    }
  }
  error "path_class: unknown level $level"
}

# cells after the launching register, and routed wire in um where a database is loaded
proc path_shape {path_end} {
  set pins {}
  foreach point [get_property $path_end points] {
    if {![catch {get_property $point pin} pin]} {
      lappend pins $pin
    }
  }
  # a flat path that crosses a partition's edge gives points without pins here
  if {![llength $pins]} {
    return {"" ""}
  }
  set start_cell [get_cells -quiet -of_objects [lindex $pins 0]]
  set cells 0
  set wire 0.0
  set block [expr {[info exists ::path_block] ? $::path_block : "NULL"}]
  foreach pin $pins {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne "" && $cell ne $start_cell} {
      incr cells
    }
    if {$block eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      set wire [expr {$wire + double([[$db_net getWire] getLength]) / [$block getDbUnitsPerMicron]}]
    }
  }
  if {$block eq "NULL"} {
    return [list $cells ""]
  }
  return [list $cells [format "%.0f um of wire" $wire]]
}

# one line a class: failing endpoints, and the worst path with its shape
# the worst 2,000 endpoints are classed, so a class without a line there is named as such
proc report_path_classes {prefix level scene side} {
  set classes {}
  set total 0
  set scene_option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set path_ends [find_timing_paths -path_delay $side {*}$scene_option -group_path_count 2000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path_end $path_ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set class [path_class $level $start_pin $end_pin]
    set slack [get_property $path_end slack]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack $start $end $path_end]
    }
    if {$slack < 0} {
      incr total
      dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
    }
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach class {"SRAM reads" "pick loop" "other logic" "top logic" "partition ports" "top wiring between partitions"
                 "block ports"} {
    if {![dict exists $classes $class]} {
      continue
    }
    lassign [dict get $classes $class] failing slack start end path_end
    lassign [path_shape $path_end] cells wire
    set shape [expr {$cells eq "" ? "cells not counted" : "$cells cells"}]
    puts [format "%s %s %s, %s: %d failing, worst %.1f ps from %s to %s, %s%s" $prefix $scene $check $class \
      $failing $slack $start $end $shape [expr {$wire eq "" ? "" : ", $wire"}]]
  }
  set bound [expr {$total == [llength $path_ends] && $total > 0 ? "at least " : ""}]
  puts [format "%s %s %s: %s%d failing endpoints in all" $prefix $scene $check $bound $total]
}
