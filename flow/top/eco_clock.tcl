# Top ECO: slice clock delay

# Take out the trunk delay buffers named in ECO_REMOVE_CLOCK_DELAYS
# The balance after the tree gives each trunk branch its own delay
# buffers from the estimate. Routed, the east branch reached its slices
# 279 to 281 ps at SS and the west branch 229 to 248 ps, 52 ps apart,
# after one delay buffer on the east branch (top-route-9), so that buffer
# goes and the west slices get their own delay at the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name [expr {[info exists ::env(ECO_REMOVE_CLOCK_DELAYS)] ? $::env(ECO_REMOVE_CLOCK_DELAYS) : {}}] {
  set buffer [$block findInst $name]
  if {$buffer eq "NULL" || ![string match clk_delay_* $name]} {
    error "eco_clock: no trunk delay buffer $name"
  }
  set feed [[$buffer findITerm A] getNet]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  puts "eco_clock: $name taken out, its loads now on [$feed getName]"
}

# Delay the trunk at each slice's clock pin by whole delay buffers
# ECO_SLICE_CLOCK_STAGES is one count for every slice, or a list of slice
# names and counts.
# A BUFx2 there added 62 ps at SS to slice 0 in top-eco-7, against the
# 20 ps that the east branch's buffer gave, so the pins take the trunk's
# chain buffer.
# ECO_SLICE_CLOCK_DELAYS adds, for each slice named, that many delay
# buffers (ECO_SLICE_CLOCK_DELAY_BUFFER) upstream of the pin's buffers.
set master [[ord::get_db] findMaster $::env(ECO_SLICE_CLOCK_BUFFER)]
set delay_master [[ord::get_db] findMaster [expr {[info exists ::env(ECO_SLICE_CLOCK_DELAY_BUFFER)]
  ? $::env(ECO_SLICE_CLOCK_DELAY_BUFFER) : $::env(TRUNK_DELAY_BUFFER)}]]
set stages $::env(ECO_SLICE_CLOCK_STAGES)
foreach slice [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "pwt_slice" ? [$inst getName] : [continue]}
  }]] {
  if {[llength $stages] == 1} {
    set count $stages
  } elseif {[dict exists $stages $slice]} {
    set count [dict get $stages $slice]
  } else {
    set count 0
  }
  # Delay buffers go in first, so that they sit upstream of the pin's own
  # buffer, which is made last and drives the pin
  set delays [expr {[info exists ::env(ECO_SLICE_CLOCK_DELAYS)] && [dict exists $::env(ECO_SLICE_CLOCK_DELAYS) $slice]
    ? [dict get $::env(ECO_SLICE_CLOCK_DELAYS) $slice] : 0}]
  set pin [[$block findInst $slice] findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  for {set stage 0} {$stage < $delays + $count} {incr stage} {
    set feed [$pin getNet]
    set name clk_delay_${slice}_eco_$stage
    set buffer [odb::dbInst_create $block [expr {$stage < $delays ? $delay_master : $master}] $name]
    set net [odb::dbNet_create $block clknet_delay_${slice}_eco_$stage]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
    $buffer setLocation $x [expr {$y - (2 + $stage) * $dbu}]
    $buffer setPlacementStatus PLACED
  }
  puts "eco_clock: $slice/core_clk behind $count pin buffers and $delays delay buffers"
}

# Split the far loads of a clock leaf behind a buffer of their own
# ECO_CLOCK_SPLITS holds a leaf net, an x range in um and a buffer master
# for each split. The buffer sits at the middle of its loads, so their
# wire no longer hangs on the leaf driver's far end: leaf
# clknet_leaf_10_clknet_tap_north0 spans 133 um from its driver at
# x = 98 um, and its flops near x = 155 um read 71 ps of slew at TT
# against the 60 ps limit (signoff-top-5).
set splits [expr {[info exists ::env(ECO_CLOCK_SPLITS)] ? $::env(ECO_CLOCK_SPLITS) : {}}]
set split_count 0
foreach {net_name low high buffer_master} $splits {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    error "eco_clock: no clock net $net_name"
  }
  set moved {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$x >= $low * $dbu && $x <= $high * $dbu} {
      lappend moved $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $moved] < 2} {
    error "eco_clock: [llength $moved] loads of $net_name between $low and $high um"
  }
  set name clk_split_${split_count}_eco
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
  set split_net [odb::dbNet_create $block clknet_split_${split_count}_eco]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  puts "eco_clock: [llength $moved] loads of $net_name behind $name"
  incr split_count
}

# Split every leaf whose register loads spread too far, as found from the
# routed tree (flow/top/clock_splits.tcl): ECO_CLOCK_SPLIT_SPAN and
# ECO_CLOCK_SPLIT_GAP in um, ECO_CLOCK_SPLIT_BUFFER the master. Each group
# gets a buffer at its middle, a lone far flop too, so that every register
# of the leaf keeps about the same latency.
if {[info exists ::env(ECO_CLOCK_SPLIT_SPAN)] && $::env(ECO_CLOCK_SPLIT_SPAN) ne ""} {
  source [file join [file dirname [info script]] clock_splits.tcl]
  set split_master [[ord::get_db] findMaster $::env(ECO_CLOCK_SPLIT_BUFFER)]
  if {$split_master eq "NULL"} {
    error "eco_clock: no master $::env(ECO_CLOCK_SPLIT_BUFFER)"
  }
  set leaves [clock_split_groups $block $::env(ECO_CLOCK_SPLIT_SPAN) $::env(ECO_CLOCK_SPLIT_GAP)]
  puts "eco_clock: [llength $leaves] leaves span more than $::env(ECO_CLOCK_SPLIT_SPAN) um in groups\
    over $::env(ECO_CLOCK_SPLIT_GAP) um apart"
  foreach leaf $leaves {
    lassign $leaf net groups
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set name clk_split_${split_count}_eco
      set buffer [odb::dbInst_create $block $split_master $name]
      set split_net [odb::dbNet_create $block clknet_split_${split_count}_eco]
      $split_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $split_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $split_net
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      puts [format "eco_clock: %d loads of %s behind %s at (%.1f, %.1f) um" [llength $group] [$net getName] $name \
        [expr {$sum_x / [llength $group] / double($dbu)}] [expr {$sum_y / [llength $group] / double($dbu)}]]
      incr split_count
    }
  }
}
global_connect
