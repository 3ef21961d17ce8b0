# Scan chain order by clock leaf

set block [ord::get_db_block]

# Return the scan input pin that a net drives
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return "NULL"
}

# Return the instance pin that drives a net
proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_reorder: [$net getName] has no driver"
}

# Return the loads of a net that are buffer inputs
proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Restitch each chain with the flops of one clock leaf next to each other
# Neighbours on different leaves see the skew and the derate of the tree
# between them on their scan path, which left 3,900 of the 6,441 scan inputs
# within the 10 ps hold margin, the worst 35 ps short. Each chain keeps its
# flops, and its leaves follow each other in the order of their mean place in
# the placement chain.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set index $first} {$index < $first + $count} {incr index} {

    # Walk the chain from its scan input
    # Buffers from the port and from repair can stand at either end.
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[chain_next $start] eq "NULL" && [llength [buffer_loads $start]] == 1} {
      set start [[[[lindex [buffer_loads $start] 0] getInst] findITerm Y] getNet]
    }
    set flops {}
    set net $start
    for {set scan_in [chain_next $net]} {$scan_in ne "NULL"} {set scan_in [chain_next $net]} {
      set flop [$scan_in getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    set output [[[chain_driver [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst] findITerm A]
    while {[$output getNet] ne $net} {
      set buffer [[chain_driver [$output getNet]] getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set output [$buffer findITerm A]
    }
    if {[llength $flops] == 0 || [$output getNet] ne $net} {
      error "scan_reorder: chain $index does not run from scan_in to scan_out"
    }

    # Order the leaves by the mean place of their flops
    set leaves [dict create]
    set place 0
    foreach flop $flops {
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $place $flop]
      incr place
    }
    set ranked {}
    dict for {leaf members} $leaves {
      set total 0
      foreach member $members {
        incr total [lindex $member 0]
      }
      lappend ranked [list [expr {double($total) / [llength $members]}] $members]
    }
    set order {}
    foreach group [lsort -real -index 0 $ranked] {
      foreach member [lindex $group 1] {
        lappend order [lindex $member 1]
      }
    }

    # Connect scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    foreach flop $order {
      [$flop findITerm SI] disconnect
    }
    $output disconnect
    set net $start
    foreach flop $order {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        [$flop findITerm QN] connect $net
      }
    }
    $output connect $net

    # Drop the scan nets that nothing reads any more
    foreach flop $order {
      set net [[$flop findITerm QN] getNet]
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        [$flop findITerm QN] disconnect
        odb::dbNet_destroy $net
      }
    }

    # Record the chain
    puts $report "chain $index: scan_in\[$index\] to scan_out\[$index\], [llength $order] flops on $clock, each stage inverting"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
    puts "scan_reorder: chain $index, [llength $order] flops on [dict size $leaves] clock leaves"
  }
}
close $report
