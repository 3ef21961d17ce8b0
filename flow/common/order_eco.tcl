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

# Place each new cell at the mean of its connections
# Existing cells anchor the cells that they connect to. A net with many
# pins pulls only through its driver, so that a register's wide fanout does
# not drag its new loads to the middle of the slice.
set fixed [dict create]
set moving [dict create]
foreach inst $added {
  dict set moving [$inst getName] 1
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set neighbours [dict create]
foreach inst $added {
  set name [$inst getName]
  set anchors {}
  set partners {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    set wide [expr {[llength $pins] > 12}]
    foreach other $pins {
      set peer [$other getInst]
      if {$peer eq $inst || ($wide && ![$other isOutputSignal])} {
        continue
      }
      if {[dict exists $moving [$peer getName]]} {
        lappend partners [$peer getName]
      } else {
        lappend anchors [center $peer]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set neighbours $name [list $anchors $partners]
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set where [dict create]
foreach inst $added {
  dict set where [$inst getName] $middle
}
for {set pass 0} {$pass < 40} {incr pass} {
  dict for {name links} $neighbours {
    lassign $links anchors partners
    set points $anchors
    foreach partner $partners {
      lappend points [dict get $where $partner]
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set where $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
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
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}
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
