# Top clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set chain_master [[ord::get_db] findMaster $::env(TRUNK_CHAIN_BUFFER)]
set trunk_y $::env(TRUNK_Y)
set chain_spacing $::env(TRUNK_CHAIN_SPACING)

# Supply shapes on M6, which no trunk buffer may sit under
# The trunk and chain nets route on M6 and M7 alone. A chain buffer at the
# middle of the channel between slices 1 and 2, under the channel's M7
# strap, also sat under the M6 segment of the supply stack up to M8 at
# y = 133.6 um, so its nets had no way up out of its cell: global routing
# put a usage of 200 against a capacity of 22 there and stopped with
# GRT-0183 (the top's route in the first whole make signoff run, 005927c).
set ::trunk_m6_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "M6"} {
        lappend ::trunk_m6_supply [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Whether a box (dbu) with a clearance of 0.6 um meets an M6 supply shape
proc under_m6_supply {left bottom right top} {
  set gap [expr {round(0.6 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $::trunk_m6_supply {
    lassign $box x0 y0 x1 y1
    if {$x0 < $right + $gap && $x1 > $left - $gap && $y0 < $top + $gap && $y1 > $bottom - $gap} {
      return 1
    }
  }
  return 0
}

# Create a clock buffer centred near x y (um) on an input net, and return its output net
# A buffer that would sit under an M6 supply shape moves up or down by whole
# rows to the nearest place clear of it.
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_[string range $name 4 end]]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
  set bottom [expr {round($y * $dbu) - [$master getHeight] / 2}]
  set width [$master getWidth]
  set height [$master getHeight]
  set placed $bottom
  for {set step 1} {$step <= 40 && [under_m6_supply $left $placed [expr {$left + $width}] [expr {$placed + $height}]]} \
      {incr step} {
    set placed [expr {$bottom + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $height}]
  }
  if {[under_m6_supply $left $placed [expr {$left + $width}] [expr {$placed + $height}]]} {
    error "clock_trunk: no place clear of the M6 supply near $x $y for $name"
  }
  if {$placed != $bottom} {
    puts [format "clock_trunk: %s moved %.2f um to keep clear of the M6 supply" $name \
      [expr {($placed - $bottom) / double($dbu)}]]
  }
  $inst setLocation $left $placed
  $inst setPlacementStatus PLACED
  return $output
}

# Take every sink off the core clock net
set clock_net [[$block findBTerm core_clk] getNet]
set slices {}
set registers {}
set ::regfile_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  $iterm disconnect
  if {[$master getName] eq "pwt_slice"} {
    lappend slices $iterm
  } elseif {[$master isBlock]} {
    lappend ::regfile_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } else {
    lappend registers $iterm
  }
}
if {[llength $slices] != 4} {
  error "clock_trunk: expected 4 slice clock pins on core_clk, found [llength $slices]"
}
puts "clock_trunk: [llength $registers] flops and clock gates, [llength $::regfile_clock_pins] register file clock pins off the tree"

# Sort the slice pins from west to east and read the row's geometry
set slice_pins {}
foreach iterm $slices {
  lassign [$iterm getAvgXY] found x y
  lappend slice_pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $iterm]
}
set slice_pins [lsort -real -index 0 $slice_pins]
set boxes {}
foreach entry $slice_pins {
  lappend boxes [[[lindex $entry 2] getInst] getBBox]
}
set row_bottom [expr {[[lindex $boxes 0] yMin] / double($dbu)}]
set row_top [expr {[[lindex $boxes 0] yMax] / double($dbu)}]
set row_middle [expr {($row_bottom + $row_top) / 2}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set channels {}
for {set index 0} {$index < 3} {incr index} {
  set west [expr {[[lindex $boxes $index] xMax] / double($dbu)}]
  set east [expr {[[lindex $boxes [expr {$index + 1}]] xMin] / double($dbu)}]
  lappend channels [expr {($west + $east) / 2}]
}

# Run the trunk from the corner pin east to the middle of the four slice pins
# Repeaters stand at most TRUNK_SPACING apart, so every M6 span stays short
# enough for a sharp edge.
set pin_x [expr {[[[$block findBTerm core_clk] getBBox] xCenter] / double($dbu)}]
set centre_x [expr {([lindex $slice_pins 0 0] + [lindex $slice_pins 3 0]) / 2}]
set spans [expr {int(ceil(($centre_x - $pin_x) / $::env(TRUNK_SPACING)))}]
set net [trunk_buffer clk_trunk_root $trunk_master $pin_x 2.0 $clock_net]
set trunk_nets [list [list $pin_x $net]]
for {set index 1} {$index < $spans} {incr index} {
  set x [expr {$pin_x + $index * ($centre_x - $pin_x) / $spans}]
  set net [trunk_buffer clk_trunk_$index $trunk_master $x $trunk_y $net]
  lappend trunk_nets [list $x $net]
}
set centre_net [trunk_buffer clk_trunk_centre $trunk_master $centre_x $trunk_y $net]

# Split at the centre into two equal branches, each driving two slice pins
# The four paths from the centre have the same buffers and wire lengths,
# which keeps the slice clock pins within a few picoseconds of each other.
# Each branch net rises on M7 from the trunk to its two pins.
set ndr_nets [list $centre_net {*}[lmap entry $trunk_nets {lindex $entry 1}]]
foreach side {west east} first {0 2} {
  set branch_x [expr {([lindex $slice_pins $first 0] + [lindex $slice_pins [expr {$first + 1}] 0]) / 2}]
  set net [trunk_buffer clk_trunk_branch_$side $trunk_master $branch_x $trunk_y $centre_net]
  lappend ndr_nets $net
  foreach index [list $first [expr {$first + 1}]] {
    [lindex $slice_pins $index 2] connect $net
  }
}

# Tap roots for the strips' register trees
# The south taps sit under the channels, at the row of the slices' port
# registers, and the channel and north taps rise through the channels.
set roots [dict create]
dict set roots west [list [expr {[[lindex $boxes 0] xMin] / double($dbu) / 2}] $row_middle]
dict set roots east [list [expr {([[lindex $boxes 3] xMax] / double($dbu) + $die_right) / 2}] $row_middle]
foreach x $channels index {0 1 2} {
  dict set roots south$index [list $x [expr {$row_bottom - 4.0}]]
  dict set roots channel$index [list $x $row_middle]
  dict set roots north$index [list $x [expr {($row_top + $die_top) / 2}]]
}

# Return a point moved out of the slices and their halos, to the nearest side
proc outside_slices {x y boxes} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach box $boxes {
    set left [expr {[$box xMin] / double($dbu) - 3.0}]
    set right [expr {[$box xMax] / double($dbu) + 3.0}]
    set bottom [expr {[$box yMin] / double($dbu) - 3.0}]
    set top [expr {[$box yMax] / double($dbu) + 3.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# Return the tap root nearest a point
proc nearest_root {roots x y} {
  set best ""
  dict for {name place} $roots {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

# Give a clock gate a twin in every other region that holds TRUNK_GATE_SPLIT of its registers
# Only M7 crosses a slice, so a leaf net from one side of a slice to the
# other runs round it through a strip. The gate keeps the region with most
# of its registers, and a twin shares its enable and test enable and clocks
# the registers of another region.
set twins {}
foreach iterm $registers {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set regions [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      dict lappend regions [nearest_root $roots [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $load
    }
  }
  set home [lindex [lsort -integer -decreasing -index 1 [lmap {region loads} $regions {list $region [llength $loads]}]] 0 0]
  dict for {region loads} $regions {
    if {$region eq $home || [llength $loads] < $::env(TRUNK_GATE_SPLIT)} {
      continue
    }
    set twin [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$region]
    set output [odb::dbNet_create $block [[[$gate findITerm GCLK] getNet] getName]_$region]
    $output setSigType CLOCK
    foreach pin {ENA SE} {
      [$twin findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$twin findITerm GCLK] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    $twin setPlacementStatus PLACED
    lappend twins [$twin findITerm CLK]
    puts "clock_trunk: [$gate getName] gets a twin for [llength $loads] registers in $region"
  }
}
lappend registers {*}$twins

# Move every core clock gate to the centroid of its registers
# The tree builder moves a gate there by itself, which would leave its tap
# behind, possibly on the far side of a slice.
foreach iterm $registers {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load
  }]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  lassign [outside_slices [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] $boxes] x y
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# Give each flop to its nearest tap, and each clock gate to a gated tap of that region
# A gate's registers arrive later than the flops beside it, so the gates
# get a tap of their own that the balance step can time apart. A gate with
# TRUNK_GATE_TAP registers or more gets a tap to itself, because its tree
# is as deep as a region's.
set groups [dict create]
set gate_index 0
foreach iterm $registers {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set best [nearest_root $roots $x $y]
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {[llength [[[$inst findITerm GCLK] getNet] getITerms]] > $::env(TRUNK_GATE_TAP)} {
      set best gate$gate_index
      incr gate_index
    } else {
      append best _gated
    }
  }
  dict lappend groups $best [list $x $y $iterm]
}

# Feed each group by a chain of buffers from the shared part of the trunk
# The chain starts with a buffer on the trunk, rises through the nearest
# strip or channel when its tap lies beyond the slice row, and ends in the
# tap buffer at the centroid of its sinks, one buffer every
# TRUNK_CHAIN_SPACING. No chain hangs on the centre net, which must load
# both branches alike.
set corridors [list [expr {[[lindex $boxes 0] xMin] / double($dbu) / 2}] {*}$channels \
  [expr {([[lindex $boxes 3] xMax] / double($dbu) + $die_right) / 2}]]
set tap_nets {}
dict for {name sinks} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr {$sum_x + [lindex $sink 0]}]
    set sum_y [expr {$sum_y + [lindex $sink 1]}]
  }
  lassign [outside_slices [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $boxes] root_x root_y
  set rise_x $root_x
  if {$root_y > $row_bottom} {
    set rise_x [lindex [lsort -real -index 1 [lmap x $corridors {list $x [expr {abs($x - $root_x)}]}]] 0 0]
  }
  set start_x [expr {min(max($rise_x, $pin_x), $centre_x)}]
  set feed [lindex $trunk_nets 0 1]
  foreach entry $trunk_nets {
    if {[lindex $entry 0] <= $start_x} {
      set feed [lindex $entry 1]
    }
  }
  set points [list [list $start_x $trunk_y] [list $rise_x $trunk_y] [list $rise_x $root_y] [list $root_x $root_y]]
  set length 0.0
  for {set index 1} {$index < 4} {incr index} {
    lassign [lindex $points [expr {$index - 1}]] x0 y0
    lassign [lindex $points $index] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set count [expr {int(ceil($length / $chain_spacing))}]
  set net $feed
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    for {set leg 1} {$leg < 4} {incr leg} {
      lassign [lindex $points [expr {$leg - 1}]] x0 y0
      lassign [lindex $points $leg] x1 y1
      set span [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$along <= $span || $leg == 3} {
        set fraction [expr {$span > 0 ? min(1.0, $along / $span) : 0.0}]
        set x [expr {$x0 + $fraction * ($x1 - $x0)}]
        set y [expr {$y0 + $fraction * ($y1 - $y0)}]
        break
      }
      set along [expr {$along - $span}]
    }
    set net [trunk_buffer clk_chain_${name}_$index $chain_master $x $y $net]
    lappend ndr_nets $net
  }
  set net [trunk_buffer clk_tap_$name $trunk_master $root_x $root_y $net]
  foreach sink $sinks {
    [lindex $sink 2] connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "clock_trunk: tap %s, %d sinks at %.1f %.1f, %d chain buffers from x %.1f through x %.1f" \
    $name [llength $sinks] $root_x $root_y $count $start_x $rise_x]
}

# Give the trunk and chain nets double spacing on M6 and M7
# Double width broke the kit's rule that a vertical M6 wire must not be an
# even multiple of the minimum width, wherever the router jogged a trunk net
# vertically on M6 (72 markers in top-route-1), so the wires keep the
# minimum width.
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  create_ndr -name clock_trunk -spacing {M6:M7 0.064}
}
set rule [$block findNonDefaultRule clock_trunk]
foreach net $ndr_nets {
  $net setNonDefaultRule $rule
}

# Supply the new buffers
global_connect

# List the leaf nets for the tree builder: the taps, every clock gate's output, and the ring clock
# A net that is left out gets no tree at all, and the trunk above the taps
# is left as built.
set leaf_nets $tap_nets
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend leaf_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets $leaf_nets]
puts "clock_trunk: [llength $tap_nets] register taps, [llength $leaf_nets] nets for the tree builder"
