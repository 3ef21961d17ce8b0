# Ordering change on the closed slice

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set start [clock seconds]
set source_dir $::env(ORDER_SOURCE)
log_cmd read_db $source_dir/6_final.odb

# Read the cells of any threshold voltage that the database lacks
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    log_cmd read_lef $lef
  }
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Dump the netlist for the patch
# Fill, taps and decaps carry no signal and are left out.
set dump $::env(OBJECTS_DIR)/order_netlist.txt
set file [open $dump w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set line "inst [$inst getName] [$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      append line " [[$iterm getMTerm] getName] [$net getName]"
    }
  }
  puts $file $line
}
close $file

# Compute the patch from the two syntheses
set patch $::env(OBJECTS_DIR)/order_patch.txt
puts "order: computing the patch"
exec python3 $::env(ORDER_PATCH_SCRIPT) --frozen $::env(ORDER_FROZEN_SYNTH) \
  --patched $::env(RESULTS_DIR)/1_2_yosys.v --database $dump --out $patch \
  --inserted {*}$::env(ORDER_INSERTED_PORTS) >@ stdout 2>@ stderr

# Take out the fill, so that new cells find room
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# Find or make a net of the patch
# Only the patch's own nets, named order_*, may be new.
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match order_* $name]} {
      error "order: the patch names net $name, which the database lacks"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc patch_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "order: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Apply the patch
# Nets that lose a load are kept for the sweep, and every net that gains or
# loses a pin is rerouted.
set added {}
set registers {}
set lost {}
set orphans {}
set touched [dict create]
set file [open $patch]
while {[gets $file line] >= 0} {
  # Split on blanks, since names carry backslashes that a Tcl list would eat
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    cell {
      lassign $fields command name master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      if {$inst eq "NULL"} {
        error "order: cannot make $name of $master"
      }
      lappend added $inst
    }
    connect {
      lassign $fields command name pin net
      set net [patch_net $net]
      [patch_pin [$block findInst $name] $pin] connect $net
      dict set touched [$net getName] 1
    }
    register {
      # Registers take the scan twin of their flop, as the flow's scan swap does
      lassign $fields command name master gate data output
      regsub {^DFFHQNx(\d)_} $master {SDFHx\1_} master
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      [patch_pin $inst D] connect [patch_net $data]
      [patch_pin $inst QN] connect [patch_net $output]
      dict set touched $data 1
      dict set touched $output 1
      lappend added $inst
      lappend registers $inst $gate
    }
    rewire {
      lassign $fields command name pin net
      set iterm [patch_pin [$block findInst $name] $pin]
      set old [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $net]
      lappend lost [$old getName]
      dict set touched [$old getName] 1
      dict set touched $net 1
    }
    drive {
      # Drive an output port through a buffer of its own, in place of its old driver
      lassign $fields command port source
      set net [$block findNet $port]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
          lappend orphans [$iterm getInst]
        }
      }
      set name order_port_[llength $added]
      set inst [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
      [patch_pin $inst A] connect [patch_net $source]
      [patch_pin $inst Y] connect $net
      lappend added $inst
      dict set touched $port 1
      dict set touched $source 1
    }
    default {
      error "order: unknown patch line: $line"
    }
  }
}
close $file
puts "order: [llength $added] cells added by the patch, [expr {[llength $registers] / 2}] of them registers"

# Sweep the cells that drive nothing any more
# Only logic behind a lost load goes: registers, gates, memories, spares and
# the clock tree stay.
set removed [dict create]
foreach inst $orphans {
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
      lappend lost [$input getName]
      dict set touched [$input getName] 1
    }
  }
  dict incr removed [[$inst getMaster] getName]
  odb::dbInst_destroy $inst
}
while {[llength $lost] > 0} {
  set net [$block findNet [lindex $lost end]]
  set lost [lrange $lost 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set loads 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne "NULL"} {
    set master [[$driver getMaster] getName]
    if {[$driver isDoNotTouch] || [string match spare_* [$driver getName]]
        || [regexp {^(DFF|SDF|ICG|fakeram)} $master] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        incr outputs
      }
    }
    if {$outputs > 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
        lappend lost [$input getName]
        dict set touched [$input getName] 1
      }
    }
    dict incr removed $master
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
set swept 0
dict for {master number} $removed {
  incr swept $number
}
puts "order: $swept cells swept: $removed"

# Split the new loads off the nets that gain many of them
# The copied select reads the tag decode straight from its registers: in
# slice-order-1 that put 64 new loads on capture_tag[0] and 64 on its
# inverter, whose 600 ps slews set the worst setup path (-237.5 ps). A
# buffer now takes each such net's new loads, so that its old loads keep
# their timing, and the repair below builds the tree behind the buffer.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set splits 0
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match order_* $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_cells [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $::env(ORDER_SPLIT_LOADS)} {
    continue
  }
  set output [odb::dbNet_create $block order_split_net_$splits]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ORDER_SPLIT_BUFFER)] order_split_$splits]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  dict set touched [$output getName] 1
  lappend added $buffer
  puts "order: [llength $loads] new loads of $name behind [$buffer getName]"
  incr splits
}
puts "order: $splits nets split"

# Place each new cell between its inputs and its loads
# Each side pulls as much as the other, so that a cone's gates spread along
# the path toward its register, where a plain mean of the connections put
# the copied select's nine levels in one heap at the middle of its 128 tags.
# Existing cells anchor the cells that they connect to. On a net with many
# pins a load pulls only toward its driver, so that a register's wide
# fanout does not drag its new loads to the middle of the slice.
set moving [dict create]
foreach inst $added {
  dict set moving [$inst getName] 1
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set neighbours [dict create]
foreach inst $added {
  set name [$inst getName]
  set sides {in {} out {}}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set side [expr {[$iterm isOutputSignal] ? "out" : "in"}]
    set pins [$net getITerms]
    set wide [expr {[llength $pins] > 12 && $side eq "in"}]
    foreach other $pins {
      set peer [$other getInst]
      if {$peer eq $inst || ($wide && ![$other isOutputSignal])} {
        continue
      }
      if {[dict exists $moving [$peer getName]]} {
        dict lappend sides $side [list partner [$peer getName]]
      } else {
        dict lappend sides $side [list anchor [center $peer]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict lappend sides $side [list anchor [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  dict set neighbours $name $sides
}
proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set where [dict create]
foreach inst $added {
  dict set where [$inst getName] $middle
}
for {set pass 0} {$pass < 40} {incr pass} {
  dict for {name sides} $neighbours {
    set means {}
    foreach side {in out} {
      set points {}
      foreach link [dict get $sides $side] {
        lassign $link kind value
        lappend points [expr {$kind eq "anchor" ? $value : [dict get $where $value]}]
      }
      if {[llength $points] > 0} {
        lappend means [mean $points]
      }
    }
    if {[llength $means] > 0} {
      dict set where $name [mean $means]
    }
  }
}

# Put each split buffer beside the driver of the net that it splits
# Pulled halfway toward its loads, the buffer lengthened the old net's wire,
# and two old loads of _12455_, whose INVx1 drives a split buffer, read
# 428 ps of slew at SS once rerouted (signoff-slice-eco-1). Beside the
# driver it adds one pin and little wire to the old net.
foreach inst $added {
  if {![string match order_split_* [$inst getName]]} {
    continue
  }
  set driver [net_driver [[$inst findITerm A] getNet]]
  if {$driver ne "NULL"} {
    dict set where [$inst getName] [center [$driver getInst]]
  }
}

# Use a spare cell of the same function where a new cell would sit near it
# A spare keeps its name and takes over the new cell's pins. Spare flops
# have no scan twin, so a register placed on one stays off the chains.
set reach [expr {round($::env(ORDER_SPARE_REACH) * $dbu)}]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getName] ne "spare_tie"} {
    lappend spares $inst
  }
}
set used {}
set kept {}
foreach inst $added {
  set name [$inst getName]
  lassign [dict get $where $name] x y
  set kind [regsub {x\d+\w*_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
  set kind [string map {SDFH DFFHQN} $kind]
  set best "NULL"
  set distance $reach
  foreach spare $spares {
    if {$spare in $used || [regsub {x\d+\w*_ASAP7_75t_\w+$} [[$spare getMaster] getName] ""] ne $kind} {
      continue
    }
    lassign [center $spare] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$gap <= $distance} {
      set best $spare
      set distance $gap
    }
  }
  if {$best eq "NULL"} {
    lappend kept $inst
    continue
  }
  $best setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in {SE SI}} {
      continue
    }
    set spare_pin [patch_pin $best $pin]
    if {[$spare_pin getNet] ne "NULL"} {
      dict set touched [[$spare_pin getNet] getName] 1
      $spare_pin disconnect
    }
    $spare_pin connect $net
  }
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    set index [lsearch -exact $registers $inst]
    set registers [lreplace $registers $index $index $best]
    odb::dbInst_destroy $inst
    $best rename $name
  } else {
    odb::dbInst_destroy $inst
  }
  lappend used $best
  puts "order: spare [$best getName] used for $name"
}
set added $kept
puts "order: [llength $used] spare cells used"

# Legalize the new cells around the locked rest
# Every other cell gets its own status back afterwards.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach inst $added {
  lassign [dict get $where [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && $inst ni $used} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
set moved 0
foreach inst $added {
  lassign [dict get $where [$inst getName]] x y
  lassign [center $inst] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
puts [format "order: new cells legalized at most %.1f um from their targets" [expr {double($moved) / $dbu}]]

# Collect the clock leaves by their gate
# A leaf net clocks registers and reaches its root, a clock gate or the
# clock port, through tree buffers alone.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [dict exists $moving [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  set trace $driver
  set gate -
  while {$trace ne "NULL"} {
    set cell [$trace getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      set gate [$cell getName]
      break
    }
    set trace [net_driver [[$cell findITerm A] getNet]]
  }
  if {$driver ne "NULL"} {
    dict set leaves $gate [$net getName] [center [$driver getInst]]
  }
}

# Hang each new register on the nearest leaf of its gate, and stitch it
# into the scan chain after the nearest scan register of that leaf
# The register then takes that neighbour's scan enable net as well.
foreach {inst gate} $registers {
  if {![dict exists $leaves $gate]} {
    error "order: no clock leaf under $gate for [$inst getName]"
  }
  lassign [center $inst] x y
  set leaf ""
  set distance -1
  dict for {name point} [dict get $leaves $gate] {
    set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < 0 || $gap < $distance} {
      set leaf $name
      set distance $gap
    }
  }
  set leaf [$block findNet $leaf]
  set clock_pin [patch_pin $inst CLK]
  if {[$clock_pin getNet] ne "NULL"} {
    dict set touched [[$clock_pin getNet] getName] 1
    $clock_pin disconnect
  }
  $clock_pin connect $leaf
  dict set touched [$leaf getName] 1
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    puts "order: [$inst getName] on [$leaf getName], off the scan chains"
    continue
  }
  set previous "NULL"
  set distance -1
  foreach iterm [$leaf getITerms] {
    set peer [$iterm getInst]
    if {$peer eq $inst || ![string match SDFH* [[$peer getMaster] getName]]} {
      continue
    }
    set next "NULL"
    foreach load [[[$peer findITerm QN] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        set next $load
      }
    }
    lassign [center $peer] px py
    set gap [expr {abs($px - $x) + abs($py - $y)}]
    if {$next ne "NULL" && ($distance < 0 || $gap < $distance)} {
      set previous $peer
      set following $next
      set distance $gap
    }
  }
  if {$previous eq "NULL"} {
    error "order: no scan register on [$leaf getName] to stitch [$inst getName] after"
  }
  set chain [[$previous findITerm QN] getNet]
  set output [[$inst findITerm QN] getNet]
  $following disconnect
  $following connect $output
  [patch_pin $inst SI] connect $chain
  [patch_pin $inst SE] connect [[$previous findITerm SE] getNet]
  foreach net [list $chain $output [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] 1
  }
  puts "order: [$inst getName] on [$leaf getName], scan after [$previous getName]"
}

# Write the chain listing, as the flow's scan stitch does
# Hold repair may have put buffers between a register and the next scan
# input, so the walk passes through buffers.
proc chain_next {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      set cell [$iterm getInst]
      if {[string match BUF* [[$cell getMaster] getName]]} {
        lappend nets [[$cell findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]
set stitched 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  for {set index $first} {$index < $first + $count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    for {set scan_in [chain_next $net]} {$scan_in ne "NULL"} {set scan_in [chain_next $net]} {
      lappend flops [[$scan_in getInst] getName]
      set net [[[$scan_in getInst] findITerm QN] getNet]
    }
    puts $listing "chain $index: scan_in\[$index\] to scan_out\[$index\], [llength $flops] flops on $clock, each stage inverting"
    foreach flop $flops {
      puts $listing "  $flop"
    }
    puts "order: chain $index, [llength $flops] flops"
    incr stitched [llength $flops]
  }
}
close $listing
set total 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {$stitched != $total} {
  error "order: $stitched of $total scan registers on the chains"
}

# Connect the supplies of the new cells
global_connect

# Annotate the held nets' extracted wires over a placement estimate
# The closed slice's SPEF goes in without the touched nets, whose pins
# changed, so that those fall back to the estimate with the new nets.
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set plain [dict create]
foreach name [dict keys $touched] {
  dict set plain [string map {\\ ""} $name] 1
}
set held_spef $::env(OBJECTS_DIR)/order_held.spef
set input [open $source_dir/6_final.spef]
set output [open $held_spef w]
set left_out [dict create]
set in_map 0
set dropping 0
while {[gets $input line] >= 0} {
  if {$dropping} {
    if {[string match {\*END*} $line]} {
      set dropping 0
    }
    continue
  }
  if {$line eq "*NAME_MAP"} {
    set in_map 1
  } elseif {[string match {\*D_NET *} $line]} {
    set in_map 0
    if {[dict exists $left_out [lindex $line 1]]} {
      set dropping 1
      continue
    }
  } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line match index name]
            && [dict exists $plain [string map {\\ ""} $name]]} {
    dict set left_out $index 1
  }
  puts $output $line
}
close $input
close $output
puts "order: [dict size $left_out] touched nets left to the estimate"
log_cmd estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $held_spef
}

# Read the functional sign-off constraints with the tree built
set ::clock_tree_built 1
foreach file $::env(ORDER_SDC) {
  log_cmd read_sdc $file
}

# Report setup and hold at each corner, and the slew and load misses
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} check {setup hold} {
      set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]]
      set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts [format "order: %s, %s %s: wns %.1f ps, %d failing endpoints" $label $corner $check $worst $failing]
    }
  }
  puts "order: $label, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load misses"
}
report_state placed
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -fields {fanout cap slew} -digits 1

# Repair the new logic alone
# Every cell of the closed slice, every net that it had and every new net
# into one of its pins is dont_touch meanwhile, so that the resizer sizes
# and buffers only new cells on new nets.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set hold [expr {![string match order_* [$net getName]]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $before [[$iterm getInst] getName]]} {
      set hold 1
    }
  }
  if {$hold} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
# Give the new nets a fanout limit and a slew target that allow for their
# routed wire
# With the flow's 15% slew margin and no fanout limit, one BUFx4f kept all
# 64 new loads of capture_tag[0]: the placement estimate gave its net
# 34.9 fF and one slew miss, and routed, its loads read up to 334 ps at TT
# (signoff-slice-eco-1). The limit holds in this session only; the closed
# slice's nets are dont_touch here, so it buffers new nets alone.
set_max_fanout $::env(ORDER_MAX_FANOUT) [current_design]
log_cmd repair_design -slew_margin $::env(ORDER_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
log_cmd repair_timing -setup -setup_margin $::env(ORDER_SETUP_MARGIN) -repair_tns 100 -verbose
report_state "setup repaired"

# Let go of the closed slice's cells and nets
foreach object [concat $held_cells $held_nets] {
  $object setDoNotTouch 0
}

# Buffer the hold misses on touched nets
# A scan hop whose register output is rerouted loses the wire that held it
# (snoop_wait_tags[106] to state[290] read -13.3 ps at FF on the estimate
# in order-edit-3), and no gate lies on it to slow. Each such pin gets a
# buffer of its own beside its register, up to three in a row. The
# resizer's hold repair is not used, since it stops on a net whose other
# loads are dont_touch (RSZ-3009 in order-edit-4).
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_buffers 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [center [$iterm getInst]] x y
    insert_buffer -load_pins $pin -buffer_cell $::env(ORDER_HOLD_BUFFER) \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name order_hold -net_name order_hold_net
    dict set touched [[$iterm getNet] getName] 1
    incr hold_buffers
  }
  puts "order: hold pass $pass, [llength $pins] pins buffered"
}
puts "order: $hold_buffers hold buffers"
report_state repaired
report_checks -path_delay max -scenes [lindex $::env(CORNERS) 0] -fields {fanout cap slew} -digits 1

# Strengthen the weak drivers of the closed slice's nets that gained new loads
# Those nets are rerouted, and the stage holds their drivers through its
# repair. In slice-order-3, _32172_ (INVx1) read 401.8 ps at its output
# once its net _12455_ had gained a split buffer and been rerouted, and its
# old loads 406 ps at SS; three NAND2x1 with one new load each read up to
# 366.6 ps (signoff-slice-eco-2). Sized to x2 and left free to move, 98 of
# 175 such drivers moved in legalization, which the frozen placement
# forbids (signoff-slice-eco-3). Each such driver of size x1 that is not a
# register or latch now takes size x2 of its cell only where the wider cell
# fits at its own origin, clear of every legal cell, macro halo and
# blockage, with both paddings clear to its east neighbour, and inside its
# row; elsewhere it takes the next faster threshold voltage of the same
# size, whose footprint is the same. Either way it stays where it is. At SS and 23 fF, INVx2 of the low threshold gives
# 136 ps of output slew against 268 ps for INVx1, and INVx1 of the super-low
# threshold 232 ps (the kit's Liberty).
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
# The placement check wants the padded outlines of two cells apart, so two
# neighbours keep two sites between them: sized to x2 into a gap of one site,
# 70 drivers failed it (DPL-0011 in the first trial of slice-order-5), and
# with one site clear, 68. The wider cell must leave its own padding and its
# east neighbour's clear.
set pad [expr {$::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) * [[[lindex [$block getRows] 0] getSite] getWidth]}]
set row_base [[[lindex [$block getRows] 0] getBBox] yMin]
set occupied [dict create]
proc occupy {name xlo ylo xhi yhi} {
  global occupied row_height row_base
  set first [expr {($ylo - $row_base) / $row_height}]
  set last [expr {($yhi - 1 - $row_base) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    dict lappend occupied $row [list $name $xlo $ylo $xhi $yhi]
  }
}
proc occupy_box {name box} {
  occupy $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc free_at {name xlo ylo xhi yhi} {
  global occupied row_height row_base
  set first [expr {($ylo - $row_base) / $row_height}]
  set last [expr {($yhi - 1 - $row_base) / $row_height}]
  for {set row $first} {$row <= $last} {incr row} {
    if {![dict exists $occupied $row]} {
      continue
    }
    foreach entry [dict get $occupied $row] {
      lassign $entry other a b c d
      if {$other ne $name && $a < $xhi && $c > $xlo && $b < $yhi && $d > $ylo} {
        return 0
      }
    }
  }
  return 1
}
set legal_new [dict create]
foreach inst $kept {
  dict set legal_new [$inst getName] 1
}
foreach inst $used {
  dict set legal_new [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] && ![dict exists $legal_new $name]} {
    continue
  }
  set box [$inst getBBox]
  occupy_box $name $box
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    occupy $name [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  occupy_box "" [$blockage getBBox]
}
proc inside_row {xlo ylo xhi yhi} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $ylo && [$box yMax] >= $yhi && [$box xMin] <= $xlo && [$box xMax] >= $xhi} {
      return 1
    }
  }
  return 0
}
set resized {}
set in_place 0
set faster_vt 0
set left_weak {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match order_* $name] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set gained 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
      set gained 1
    }
  }
  set driver [net_driver $net]
  if {!$gained || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $before [$inst getName]] || $inst in $resized
      || ![regexp {^([A-Z0-9]+)x1(_ASAP7_75t_)([A-Z]+)$} $master -> base stem vt]
      || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} $base]} {
    continue
  }
  set box [$inst getBBox]
  set location [$inst getLocation]
  set bigger [$db findMaster ${base}x2$stem$vt]
  set done 0
  if {$bigger ne "NULL"} {
    set xhi [expr {[$box xMin] + [$bigger getWidth]}]
    if {[inside_row [$box xMin] [$box yMin] $xhi [$box yMax]]
        && [free_at [$inst getName] [$box xMin] [$box yMin] [expr {$xhi + 2 * $pad}] [$box yMax]]} {
      $inst swapMaster $bigger
      if {[$inst getLocation] ne $location || [[$inst getBBox] xMin] != [$box xMin]} {
        error "order: [$inst getName] left its origin when sized to [$bigger getName]"
      }
      occupy_box [$inst getName] [$inst getBBox]
      incr in_place
      set done wider
    }
  }
  if {$done eq 0 && [dict exists {R L L SL} $vt]} {
    set quicker [$db findMaster ${base}x1$stem[dict get {R L L SL} $vt]]
    if {$quicker ne "NULL" && [$quicker getWidth] == [[$inst getMaster] getWidth]} {
      $inst swapMaster $quicker
      incr faster_vt
      set done faster
    }
  }
  if {$done eq 0} {
    lappend left_weak [$inst getName]
    continue
  }
  lappend resized $inst
  # A faster threshold voltage keeps every pin shape, so only a wider cell's
  # nets lose their wires (in the first trial of slice-order-5 every
  # strengthened driver's nets did, 1,320 wires in all)
  if {$done ne "wider"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
      dict set touched [$pin_net getName] 1
    }
  }
}
puts "order: [llength $resized] drivers of old nets with new loads strengthened in place,\
  $in_place sized to x2 and $faster_vt given a faster threshold voltage;\
  [llength $left_weak] left as they were: $left_weak"
report_state "drivers strengthened"

# Legalize the repaired cells around the locked rest
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && $inst ni $used} {
    lappend statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
log_cmd detailed_placement
foreach {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
global_connect
log_cmd estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $held_spef
}
report_state legalized

# Count the repair's cells and nets with the patch's
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added $inst
  }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# Drop the wires of every net whose pins changed
set ripped 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "order: [dict size $touched] nets touched, $ripped wires dropped"

# Record what changed
set kinds [dict create]
foreach inst [concat $added $used] {
  dict incr kinds [[$inst getMaster] getName]
}
set report [open $::env(REPORTS_DIR)/order_changes.txt w]
puts $report "added [llength $added] cells and [llength $used] spares"
dict for {master number} $kinds {
  puts $report "  added $master $number"
}
puts $report "resized [llength $resized] cells of the closed slice in place ($in_place to x2, $faster_vt to a faster threshold voltage)"
foreach inst $resized {
  puts $report "  resized [$inst getName] to [[$inst getMaster] getName]"
}
puts $report "removed $swept cells"
dict for {master number} $removed {
  puts $report "  removed $master $number"
}
puts $report "touched [dict size $touched] nets, $ripped of them with wires that were dropped"
foreach name [lsort [dict keys $touched]] {
  puts $report "  net $name"
}
close $report

log_cmd write_db $::env(RESULTS_DIR)/5_1_edit.odb
puts [format "order: edit done in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
