# Memory clock pins on the register tree

set block [ord::get_db_block]

# Return the instance pin that drives a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Collect the leaf nets of the register tree with their drivers
# A leaf clocks flops directly and reaches the clock port through tree
# buffers alone. Leaves behind a clock gate are left out, because the
# memories are never gated.
set leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [clock_driver $net]
  set trace $driver
  while {$trace ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$trace getInst] getMaster] getName]]} {
    set trace [clock_driver [[[$trace getInst] findITerm A] getNet]]
  }
  if {$driver ne "NULL" && $trace eq "NULL"} {
    dict set leaves [$net getName] [$driver getAvgXY]
  }
}
if {[dict size $leaves] == 0} {
  error "attach_memory_clocks: the register tree has no buffered leaf"
}

# Give each memory a leaf buffer of its own beside the nearest leaf
# A memory clock pin loads a net like 50 flops, so it gets a buffer of the
# leaf's kind on the leaf's parent net, at the depth of the flops. The
# buffer stands beside the pin, outside the halo, until the placement is
# legalized.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {name place} $leaves {
    lassign $place found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_buffer [[clock_driver [$block findNet $best]] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK

  # Climb the tree for the masters listed in MEMORY_CLOCK_EARLY
  # A memory whose read data reaches a register in one cycle is clocked a
  # level or more above the flops, to give back the buffer and wire delay
  # by which its heavy clock pin would otherwise lag them.
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [[[$iterm getInst] getMaster] getName]
  set levels 0
  if {[info exists ::env(MEMORY_CLOCK_EARLY)] && [dict exists $::env(MEMORY_CLOCK_EARLY) $master]} {
    set levels [dict get $::env(MEMORY_CLOCK_EARLY) $master]
  }
  for {set level 0} {$level < $levels} {incr level} {
    set upper [clock_driver $parent]
    if {$upper eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$upper getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$upper getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[$iterm getInst] getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set x [expr {[$macro xMin] - 2 * $dbu - [[$leaf_buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$macro xMax] + 2 * $dbu}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "attach_memory_clocks: $inst_name/$pin_name beside [$leaf_buffer getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away, on [$parent getName], $level levels above the flops' parent net"
  incr index
}
