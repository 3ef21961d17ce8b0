# Scan chain stitching by placement

set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Trace a clock pin's net back through buffers and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the instance pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Add a port buffer beside the pin
# Every switching port needs a buffer, and buffer_ports has already run.
proc add_port_buffer {block bterm input output} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "[$bterm getName]_scan_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation [$pin xMin] $y
  $buffer setPlacementStatus PLACED
}

# Return the net behind a scan input's buffer
proc scan_input_net {block bterm} {
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      return [[$load findITerm Y] getNet]
    }
  }
  set inside [odb::dbNet_create $block "[$bterm getName]_scan"]
  add_port_buffer $block $bterm $net $inside
  return $inside
}

# Drive a scan output from a net through its buffer, dropping the RTL's tie
proc drive_scan_output {block bterm net} {
  set port_net [$bterm getNet]
  set driver [net_driver $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    set outside [odb::dbNet_create $block "[$bterm getName]_scan"]
    $bterm connect $outside
    add_port_buffer $block $bterm $net $outside
  }
  remove_constant $old
}

# Remove a tie cell and its net once nothing reads them
proc remove_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  } elseif {[llength $iterms] == 1} {
    set tie [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}

# Sort the scan flops into clock domains
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
  }
}
dict for {clock flops} $domains {
  puts "scan_stitch: [llength $flops] scan flops on [expr {$clock eq {} ? {an untraced clock} : $clock}]"
}

# Stitch the chains of each domain
# Each chain takes a column of equal count. It runs north up the west half of
# the column and back south down the east half, row by row in a serpentine,
# so both of its ends are near the south edge.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set stitched 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
  }
  set flops [lsort -integer -index 0 $flops]
  set size [expr {([llength $flops] + $count - 1) / $count}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set column [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set half [expr {[llength $column] / 2}]
    set parts [list [lrange $column 0 [expr {$half - 1}]] [lrange $column $half end]]
    set directions {increasing decreasing}

    # With SCAN_ENDS_AT_PORTS, turn the serpentine towards the chain's ports:
    # it starts at the edge nearer the ports and ends in the half of the
    # column nearer them, so the last stage does not cross the die to its
    # output port.
    if {[info exists ::env(SCAN_ENDS_AT_PORTS)] && $::env(SCAN_ENDS_AT_PORTS)} {
      set index [expr {$first + $chain}]
      set box [[$block findBTerm "scan_out\[$index\]"] getBBox]
      set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set ys [lmap flop $column {lindex $flop 1}]
      set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set middle_x [lindex $column $half 0]
      if {$port_y > $middle_y} {
        set directions {decreasing increasing}
      }
      if {$port_x < $middle_x} {
        set parts [lreverse $parts]
      }
      puts "scan_stitch: chain $index ends towards its port at ([expr {$port_x / 1000.0}], [expr {$port_y / 1000.0}]) um"
    }
    set order {}
    foreach part $parts direction $directions {
      set rows [dict create]
      foreach flop [lsort -integer -index 1 -$direction $part] {
        dict lappend rows [expr {[lindex $flop 1] / $row_height}] $flop
      }
      set flip 0
      dict for {row members} $rows {
        lappend order {*}[lsort -integer -index 0 [expr {$flip ? "-decreasing" : "-increasing"}] $members]
        set flip [expr {!$flip}]
      }
    }

    # Connect scan_in to the first SI, each QN to the next SI, the last QN to scan_out
    # SDFH has only QN, so every stage inverts: a bit shifted through a chain
    # of n flops leaves it inverted n times, and a register that should read 1
    # holds 0 at its QN.
    set index [expr {$first + $chain}]
    set net [scan_input_net $block [$block findBTerm "scan_in\[$index\]"]]
    foreach flop $order {
      set inst [lindex $flop 3]
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }
    drive_scan_output $block [$block findBTerm "scan_out\[$index\]"] $net

    # Record the chain
    puts $report "chain $index: scan_in\[$index\] to scan_out\[$index\], [llength $order] flops on $clock, each stage inverting"
    foreach flop $order {
      puts $report "  [lindex $flop 2]"
    }
    puts "scan_stitch: chain $index, [llength $order] flops, [lindex $order 0 2] to [lindex $order end 2]"
    incr stitched [llength $order]
  }
}
close $report

# Check that every scan flop is on a chain
set total [llength [concat {*}[dict values $domains]]]
if {$stitched != $total} {
  error "scan_stitch: $stitched of $total scan flops stitched; SCAN_CHAINS must name every clock domain"
}
puts "scan_stitch: $stitched flops stitched, chains in $::env(REPORTS_DIR)/scan_chains.txt"
