# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(SPARE_CELLS_AREA) left bottom right top
lassign $::env(SPARE_TIE_CELL) tie_master tie_pin
regexp {_ASAP7_75t_(\w+)$} $tie_master -> flavour

# Free the reserved area
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == round($left * $dbu) && [$box yMin] == round($bottom * $dbu)} {
    odb::dbBlockage_destroy $blockage
  }
}

# Tie every spare input low from one cell
set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_tie]
set low [odb::dbNet_create $block spare_low]
[$tie findITerm $tie_pin] connect $low

# Find the clock net for the spare flops
set clock_net [[$block findBTerm $::env(SPARE_CLOCK_PORT)] getNet]

# Create the gates, then the flops
# Gates are dont_touch so that no repair removes or resizes them. Flops stay
# free: a dont_touch flop stops the clock tree builder.
set spares {}
foreach {cell count} $::env(SPARE_CELLS) {
  for {set index 0} {$index < $count} {incr index} {
    lappend spares $cell spare_${cell}_$index 1
  }
}
for {set index 0} {$index < $::env(SPARE_FLOPS)} {incr index} {
  lappend spares DFFHQNx1 spare_flop_$index 0
}

# Place them row by row in the reserved area, inputs tied
set frozen_spares {}
set x [expr {round($left * $dbu)}]
set y [expr {round($bottom * $dbu)}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set placed 0
foreach {cell name frozen} $spares {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare_cells: no ${cell}_ASAP7_75t_$flavour"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect $low
      }
    }
  }
  if {$x + [$master getWidth] > round($right * $dbu)} {
    set x [expr {round($left * $dbu)}]
    incr y $row
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [$master getWidth]
  if {$frozen} {
    lappend frozen_spares $inst
  }
  incr placed
}
$tie setLocation [expr {round($left * $dbu)}] [expr {$y + $row}]
$tie setPlacementStatus PLACED
if {$y + $row > round($top * $dbu)} {
  puts "spare_cells: the spares overflow the reserved area by [expr {($y + 2 * $row - round($top * $dbu)) / double($dbu)}] um"
}

# Connect supplies, then freeze the gates
# global_connect skips dont_touch instances, so the gates are frozen after it.
global_connect
foreach inst $frozen_spares {
  $inst setDoNotTouch 1
}
puts "spare_cells: $placed spares at ($left, $bottom), inputs on spare_low"
