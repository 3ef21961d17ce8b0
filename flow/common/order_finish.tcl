# Ordering change threshold voltage swaps

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start [clock seconds]
log_cmd read_db $::env(RESULTS_DIR)/5_3_fill.odb
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    log_cmd read_lef $lef
  }
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take the threshold voltage swaps from the ECO stage
# Only its procedures are read: the file is a whole flow step, which would
# run if sourced.
set text [read [open $::env(ECO_SCRIPT)]]
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^proc (swap_paths|clock_cell) } $command]} {
    eval $command
  }
  set command ""
}
if {[info procs swap_paths] eq "" || [info procs clock_cell] eq ""} {
  error "order: swap_paths or clock_cell not found in $::env(ECO_SCRIPT)"
}

# Annotate the filled database's extraction, made as the final report makes it
# In slice-order-1 the swaps read an extraction of the unfilled database
# from a bare session, which read hold up to 15 ps better than the final
# report, and two FF hold endpoints missed by 2.0 ps.
set spef $::env(OBJECTS_DIR)/order_fill.spef
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
}

# Read the functional sign-off constraints with the tree built
set ::clock_tree_built 1
foreach file $::env(ORDER_SDC) {
  log_cmd read_sdc $file
}

# Count the endpoints under a slack limit at each corner
proc report_state {label} {
  foreach corner $::env(CORNERS) {
    foreach side {max min} check {setup hold} {
      # Read the worst slack right away, since the next search frees the path
      set worst [sta::time_sta_ui [[lindex [find_timing_paths -path_delay $side -scenes $corner] 0] slack]]
      set failing [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts [format "order: %s, %s %s: wns %.1f ps, %d failing endpoints" $label $corner $check \
        $worst $failing]
    }
  }
}
report_state routed

# Give the drivers of slew misses a faster threshold voltage in place
# After routing a cell can change only within its footprint, and a faster
# threshold voltage of the same cell keeps every pin shape. In
# slice-order-4 the scan input u_transmit.slot_first_data[459]/SI read
# 332 ps at SS, driven by a register of size x1 whose net had gained a new
# load and been rerouted (signoff-slice-eco-3), and no stage before routing
# reads a routed wire. Each pin over the limit less ORDER_FINAL_SLEW_MARGIN
# percent gets its driver swapped one step faster (R to L, L to SL), up to
# twice; a swapped driver is dont_touch through the timing swaps below, so
# that a hold swap does not take it back.
set slew_limit [expr {$::env(ORDER_SLEW_LIMIT) * (100.0 - $::env(ORDER_FINAL_SLEW_MARGIN)) / 100.0}]
set_max_transition $slew_limit [current_design]
set slew_swapped {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    break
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
    error "order: read [llength $pins] slew misses from the report, against a count of $count"
  }
  set drivers {}
  foreach name $pins {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      puts "order: slew miss at $name on [$net getName], which no cell drives"
      continue
    }
    if {[$driver getName] in $drivers} {
      continue
    }
    lappend drivers [$driver getName]
  }
  set changed 0
  foreach name $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] && $inst ni $slew_swapped} {
      puts "order: slew miss driven by $name ($master), which is dont_touch"
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
      puts "order: slew miss driven by $name ($master), which has no faster threshold voltage"
      continue
    }
    set target $stem[dict get {R L L SL} $vt]
    if {[[ord::get_db] findMaster $target] eq "NULL"} {
      puts "order: slew miss driven by $name ($master), with no $target"
      continue
    }
    replace_cell [sta::get_cells $name] $target
    puts "order: slew miss driven by $name, $master swapped to $target"
    if {$inst ni $slew_swapped} {
      lappend slew_swapped $inst
    }
    $inst setDoNotTouch 1
    incr changed
  }
  puts "order: slew pass $pass, $count pins under [format %.0f $slew_limit] ps missed, $changed drivers swapped"
  if {$changed == 0} {
    break
  }
}
puts "order: [sta::max_slew_violation_count] pins over [format %.0f $slew_limit] ps after the slew swaps"
report_check_types -max_slew -violators
report_state "slew swapped"

# Swap threshold voltages on the paths that miss
# Setup and hold take turns, with the ECO stage's margins: setup to 10 ps
# where hold keeps 15 ps, hold to the flow's margin where setup keeps room.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set faster 0
set slower 0
for {set turn 1} {$turn <= 3} {incr turn} {
  set sped [swap_paths max 10 [expr {$hold_margin + 5}] 3]
  set slowed [swap_paths min $hold_margin 0 1]
  incr faster $sped
  incr slower $slowed
  if {$sped + $slowed == 0} {
    break
  }
}
puts "order: $faster cells swapped for setup and $slower for hold"
foreach inst $slew_swapped {
  $inst setDoNotTouch 0
}
report_state swapped

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ORDER_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "order: finish done in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
