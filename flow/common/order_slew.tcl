# Ordering change: buffer the routed slew misses

# After the first route, a net of the closed slice that the change rerouted
# can read more slew than any estimate before routing: in slice-order-5,
# after every old x1 driver with new loads had been strengthened in place,
# 16 pins read over 304 ps at SS on the routed wires, up to 341.8 ps at
# _48184_/ENA and 337.5 ps at the scan input of
# u_transmit.slot_first_data[459], whose register driver already had the
# fastest threshold voltage. No cell of the closed slice may move or change
# its footprint, so each such net gets a new buffer beside its driver that
# takes all of its loads: the driver then sees one pin and a short wire,
# and the buffer drives the routed length. The nets whose pins changed lose
# their wires, and the next step routes them around every other wire.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]
log_cmd read_db $::env(RESULTS_DIR)/5_2_route.odb
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    log_cmd read_lef $lef
  }
}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![design_is_routed]} {
  error "order slew: the routed database has unrouted nets"
}

# Annotate the routed wires, extracted as the final report does in a
# session of their own (order_extract.tcl)
set spef $::env(OBJECTS_DIR)/order_route.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
foreach file $::env(ORDER_SDC) {
  log_cmd read_sdc $file
}

# Read the pins over the limit less the margin
set slew_limit [expr {$::env(ORDER_SLEW_LIMIT) * (100.0 - $::env(ORDER_FINAL_SLEW_MARGIN)) / 100.0}]
set_max_transition $slew_limit [current_design]
proc slew_misses {} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    return {}
  }
  with_output_to_variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  if {[llength $pins] != $count} {
    error "order slew: read [llength $pins] slew misses from the report, against a count of $count"
  }
  return $pins
}
set misses [slew_misses]
puts "order slew: [llength $misses] pins over [format %.0f $slew_limit] ps at the routed wires"
report_check_types -max_slew -violators

# Give each net with a miss a buffer beside its driver for all its loads
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
set touched [dict create]
# Take each miss's net before any buffer goes in, since a buffer moves the
# other misses' pins of its net onto its own output
set nets {}
set pin_of [dict create]
foreach name $misses {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {$iterm eq "NULL"} {
    puts "order slew: $name is a port and is left"
    continue
  }
  set net [$iterm getNet]
  if {$net ni $nets} {
    lappend nets $net
    dict set pin_of $net $name
  }
}
set buffers 0
foreach net $nets {
  set driver "NULL"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL" || [$net getBTermCount] > 0 || [$net getSigType] eq "CLOCK"} {
    puts "order slew: [$net getName] is driven by a port, drives one or is a clock net, and is left"
    continue
  }
  set loads {}
  foreach other [get_pins -of_objects [get_nets -of_objects [get_pins [dict get $pin_of $net]]]] {
    if {[get_property $other direction] eq "input"} {
      lappend loads $other
    }
  }
  set inputs 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr inputs
    }
  }
  if {[llength $loads] != $inputs} {
    error "order slew: [$net getName] has $inputs input pins but the timer found [llength $loads]"
  }
  lassign [center [$driver getInst]] x y
  insert_buffer -load_pins $loads -buffer_cell $::env(ORDER_SLEW_BUFFER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name order_slew -net_name order_slew_net
  dict set touched [$net getName] 1
  incr buffers
  puts "order slew: [$net getName] ([llength $loads] loads, driven by [[$driver getInst] getName]) behind a buffer"
}

# Find the new buffers and their nets
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
}
if {[llength $added] != $buffers} {
  error "order slew: $buffers buffers inserted but [llength $added] new cells found"
}
puts "order slew: $buffers buffers inserted"

# Legalize the new buffers around every other cell, locked
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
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
  set net [[$inst findITerm A] getNet]
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      lassign [center [$other getInst]] dx dy
      lassign [center $inst] bx by
      set moved [expr {max($moved, abs($bx - $dx) + abs($by - $dy))}]
    }
  }
}
puts [format "order slew: buffers placed at most %.1f um from their drivers" [expr {double($moved) / $dbu}]]
global_connect

# Drop the wires of the nets whose pins changed
set ripped 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
}
puts "order slew: [dict size $touched] nets touched, $ripped wires dropped"

# Record the change
set report [open $::env(REPORTS_DIR)/order_slew.txt w]
puts $report "pins over [format %.0f $slew_limit] ps at the routed wires: [llength $misses]"
foreach name $misses {
  puts $report "  pin $name"
}
puts $report "added [llength $added] cells"
foreach inst $added {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $report "touched [dict size $touched] nets, $ripped of them with wires that were dropped"
foreach name [lsort [dict keys $touched]] {
  puts $report "  net $name"
}
close $report

log_cmd write_db $::env(RESULTS_DIR)/5_2_slew.odb
puts [format "order slew: done in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
