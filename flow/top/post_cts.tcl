# Top clock balance and timing repair after the tree

source [file join [file dirname [info script]] clock_sinks.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Collect the leaf nets of the west tree with their drivers
set leaves [dict create]
foreach iterm [tree_sinks [[[$block findInst clk_tap_west] findITerm Y] getNet]] {
  set net [$iterm getNet]
  set driver [clock_driver $net]
  if {[regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    dict set leaves [$net getName] [$driver getAvgXY]
  }
}
if {[dict size $leaves] == 0} {
  error "post_cts: the west register tree has no buffered leaf"
}

# Give each register file clock pin a leaf buffer of its own beside the nearest west leaf
# A macro clock pin loads a net like 50 flops, so it gets a buffer of the
# leaf's kind on the leaf's parent net, at the depth of the flops. The
# buffer stands outside the halo until the placement is legalized.
set index 0
foreach entry $::regfile_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best ""
  dict for {name place} $leaves {
    lassign $place found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_buffer [[clock_driver [$block findNet $best]] getInst]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_regfile_$index]
  set net [odb::dbNet_create $block clknet_regfile_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro [[$iterm getInst] getBBox]
  $buffer setLocation [expr {[$macro xMin] - 2 * $dbu - [[$leaf_buffer getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/$pin_name beside [$leaf_buffer getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"
  incr index
}
global_connect

# Put a delay buffer in front of a tap or branch buffer, or take the last one out
proc add_delay {tap_name} {
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set input [$tap findITerm A]
  set feed [$input getNet]
  regsub {^clk_(tap|trunk)_} $tap_name {} label
  set index 0
  while {[$block findInst clk_delay_${label}_$index] ne "NULL"} {
    incr index
  }
  set name clk_delay_${label}_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TRUNK_DELAY_BUFFER)] $name]
  set net [odb::dbNet_create $block clknet_[string range $name 4 end]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  lassign [$tap getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_delay {tap_name} {
  set block [ord::get_db_block]
  set input [[$block findInst $tap_name] findITerm A]
  set driver [[clock_driver [$input getNet]] getInst]
  if {![string match clk_delay_* [$driver getName]]} {
    return 0
  }
  set net [$input getNet]
  set feed [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# Move a group to the target by whole delay buffers in front of its buffers
# A buffer's delay is taken from the group's last move once there is one.
proc move_group {name mean buffers} {
  if {[dict exists $::balance_moves $name]} {
    lassign [dict get $::balance_moves $name] before count
    if {$count != 0 && ($mean - $before) / $count > 5.0} {
      dict set ::balance_steps $name [expr {($mean - $before) / $count}]
    }
  }
  set step $::env(TRUNK_DELAY_STEP)
  if {[dict exists $::balance_steps $name]} {
    set step [dict get $::balance_steps $name]
  }
  set count [expr {round(($::balance_target - $mean) / $step)}]
  dict set ::balance_moves $name [list $mean $count]
  puts [format "post_cts:   %s at %.1f ps, %+d buffers" $name $mean $count]
  set changed 0
  foreach buffer $buffers {
    for {set index 0} {$index < $count} {incr index} {
      add_delay $buffer
      incr changed
    }
    for {set index 0} {$index < -$count} {incr index} {
      incr changed [remove_delay $buffer]
    }
  }
  return $changed
}

# Balance every tap's sinks and the slices' flops to one mean arrival at SS
# The slices' flops arrive at their pin's arrival plus the slice's own mean
# insertion. Each trunk branch feeds two slices, and delay buffers in front
# of the branch move its pair. The latest group sets the target, and delay
# buffers move the others to it.
# Each group's estimate is corrected by TOP_CLOCK_BIAS, the routed arrival
# less the placement estimate that was measured for that group on a routed
# top. The routed tree reaches the groups 8 to 39 ps sooner than the
# estimate, by an amount that differs from group to group, and balancing the
# estimates alone left 103.4 ps from the earliest register to the latest
# flop (top-route-8). A group without an entry is taken as estimated.
proc group_bias {name} {
  if {[dict exists $::env(TOP_CLOCK_BIAS) $name]} {
    return [dict get $::env(TOP_CLOCK_BIAS) $name]
  }
  return 0.0
}
set_propagated_clock [all_clocks]
lassign [slice_clock_latency] slice_min slice_max
set slice_pins [slice_clock_pins]
set branches [dict create]
foreach branch {clk_trunk_branch_west clk_trunk_branch_east} {
  set pins {}
  foreach iterm [[[[[ord::get_db_block] findInst $branch] findITerm Y] getNet] getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[lsearch -exact $slice_pins $name] >= 0} {
      lappend pins $name
    }
  }
  if {[llength $pins] == 0} {
    error "post_cts: $branch drives no slice clock pin"
  }
  dict set branches $branch $pins
}
set ::balance_target ""
set ::balance_moves [dict create]
set ::balance_steps [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [clock_arrivals]
  set means [dict create]
  dict for {tap sinks} [tap_groups] {
    set values [lmap sink $sinks {dict get $arrivals $sink}]
    dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values] + [group_bias $tap]}]
  }
  dict for {branch pins} $branches {
    set values [lmap pin $pins {dict get $arrivals $pin}]
    dict set means $branch [expr {[tcl::mathop::+ {*}$values] / [llength $values] + ($slice_min + $slice_max) / 2.0 \
      + [group_bias $branch]}]
  }
  if {$::balance_target eq ""} {
    set ::balance_target [tcl::mathfunc::max {*}[dict values $means]]
  }
  puts [format "post_cts: round %d, target %.1f ps (routed, from the corrected estimates)" $round $::balance_target]
  set changed 0
  dict for {group mean} $means {
    incr changed [move_group $group $mean $group]
  }
  if {$changed == 0} {
    break
  }
  global_connect
}

# Report the balance
estimate_parasitics -placement
set arrivals [clock_arrivals]
set flops {}
dict for {tap sinks} [tap_groups] {
  foreach sink $sinks {
    lappend flops [dict get $arrivals $sink]
  }
}
set flops [lsort -real $flops]
set pins [lmap pin $slice_pins {dict get $arrivals $pin}]
set low [tcl::mathfunc::min [lindex $flops 0] [expr {[tcl::mathfunc::min {*}$pins] + $slice_min}]]
set high [tcl::mathfunc::max [lindex $flops end] [expr {[tcl::mathfunc::max {*}$pins] + $slice_max}]]
puts [format "post_cts: slice pins %s ps, top sinks %.1f to %.1f ps, all sinks %.1f to %.1f ps, skew %.1f ps" \
  [join [lmap value $pins {format %.1f $value}] ", "] [lindex $flops 0] [lindex $flops end] $low $high [expr {$high - $low}]]

# Read the constraints again with the built tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Repair setup and hold at both corners, then legalize the new cells
# The kit's hold buffers are freed for this repair alone. The ports are
# timed from the registers' mean arrival, some 450 to 550 ps, and the
# derates on that latency leave most input registers about 45 ps short of
# hold. With the smallest buffers alone, the repair ran out of its
# allowance after 6,720 buffers (RSZ-0060).
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
