# scan chains by clock leaf
# The chains are stitched by location before the tree exists, so a link can join flops on two leaves
# whose arrivals differ by tens of picoseconds, and each such link takes hold cells. Once the tree
# stands, each chain keeps its flops but takes them leaf by leaf, in the order in which the stitch
# first reached each leaf, and within a leaf from the latest-clocked flop to the earliest, so that
# a link inside a leaf launches no earlier than it captures.

# next scan step from a net, through buffers and inverters: a scan input, or the chain's output
# buffer or port
proc scan_order_next {net chain} {
  set steps {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend steps [list output $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[$inst getName] eq "scan_out_buffer_$chain"} {
          lappend steps [list output $iterm]
        } elseif {$pin eq "SI"} {
          lappend steps [list flop $iterm]
        } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $steps] != 1} {
    error "scan order: chain $chain reaches [llength $steps] scan steps from net [$net getName]"
  }
  return [lindex $steps 0]
}

proc reorder_scan_chains {} {
  set block [ord::get_db_block]
  set report [open $::build/reports/scan_order.txt w]
  set moved_links 0
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      error "scan order: no port scan_in\[$chain\]"
    }

    # chain as stitched
    set flops {}
    set net [$port getNet]
    while 1 {
      lassign [scan_order_next $net $chain] kind iterm
      if {$kind eq "output"} {
        set output $iterm
        break
      }
      set inst [$iterm getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "scan order: [$inst getName] has no net on QN"
      }
    }

    # leaves in the order the chain first reaches them, flops latest first within each
    set leaves {}
    set index 0
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      set pin [get_pins "[$inst getName]/CLK"]
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "scan order: no clock arrival at [$inst getName]/CLK"
      }
      if {![dict exists $leaves $leaf]} {
        dict set leaves $leaf {}
      }
      dict lappend leaves $leaf [list $arrival $index $inst]
      incr index
    }
    set ordered {}
    dict for {leaf members} $leaves {
      foreach member [lsort -real -decreasing -index 0 $members] {
        lappend ordered [lindex $member 2]
      }
    }

    # restitch: scan_in, then each flop's QN to the next flop's SI, the last to the output buffer
    foreach inst $ordered {
      [$inst findITerm SI] disconnect
    }
    $output disconnect
    set from [$port getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $from
      set from [[$inst findITerm QN] getNet]
    }
    $output connect $from
    foreach old $flops new $ordered {
      if {$old ne $new} {
        incr moved_links
      }
    }
    puts $report "chain $chain length [llength $ordered] leaves [dict size $leaves]"
    foreach inst $ordered {
      puts $report "  [$inst getName]"
    }
  }
  close $report

  # buffers left without loads by the restitch
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "" || $output eq "NULL" ||
          ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "" && $output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set again 1
      }
    }
  }
  puts "scan order: $::scan_chains chains by clock leaf, $moved_links flops took a new place, $removed idle buffers removed"
}
