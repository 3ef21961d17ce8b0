# ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Load the routed and filled slice with the constraints of its route stage
set source_dir $::env(ECO_SOURCE)
log_cmd read_db $source_dir/6_final.odb

# Time inputs against the sign-off budget's 0 ps minimum delay
# The flow's own -15 ps on inputs put up to eight hold buffers on some input
# wires, and they cost those paths their setup once routed. Here hold is
# repaired on extracted wires, so the margin below is enough.
set source_sdc [open $source_dir/6_final.sdc]
set eco_sdc [open $::env(RESULTS_DIR)/eco_inputs.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {[string match "set_input_delay -15.0000 * -min *" $line]} {
    set line [string replace $line 16 23 0.0000]
  }
  puts $eco_sdc $line
}
close $source_sdc
close $eco_sdc
log_cmd read_sdc $::env(RESULTS_DIR)/eco_inputs.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# Repair targets
# Setup is repaired to 10 ps and slew to 5% under the Liberty limit, because
# the nets that repair changes are only estimated until they are routed.
# Hold keeps the flow's margin, and a round ends short of the target when a
# hold slack under half of it remains.
set setup_margin 10
set slew_margin 5
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_floor [expr {$hold_margin / 2.0}]
set last_round 2
set route_attempts 5

# Annotate a SPEF at every corner over a global route estimate
# The estimate is made first, so that only the nets that repair changes fall
# back to it, and every other net keeps its extracted values.
proc annotate {spef} {
  # Nets that the round made before this have no global route yet, so they
  # fall back to the placement estimate
  if {[catch {log_cmd estimate_parasitics -global_routing}]} {
    log_cmd estimate_parasitics -placement
  }
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Report setup, hold and slew at every corner, and count what misses the targets
proc report_state {label} {
  set misses 0
  foreach corner $::env(CORNERS) {
    foreach side {max min} check {setup hold} limit [list 0 $::hold_floor] {
      set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
      set tns 0.0
      foreach path $failing {
        set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
      }
      set failing [llength $failing]

      # Read each path right away, since the next search frees it
      set worst [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
      set worst [sta::time_sta_ui [$worst slack]]
      set short [llength [find_timing_paths -path_delay $side -scenes $corner -slack_max $limit \
        -group_path_count 100000 -endpoint_path_count 1]]
      puts [format "eco: %s, %s %s: wns %.1f ps, tns %.1f ps, %d failing, %d under %.1f ps" \
        $label $corner $check $worst $tns $failing $short $limit]
      incr misses $short
    }
  }
  set slew [sta::max_slew_violation_count]
  puts "eco: $label, slew: $slew pins over the limit"
  if {$slew > 0} {
    report_check_types -max_slew -violators
  }
  return [expr {$misses + $slew}]
}

# Name a cell's footprint, which the threshold voltage flavours share
# The kit's LVT and SLVT cells differ only in their implant layers, so a swap
# between them keeps every pin and wire where it was.
proc footprint {inst} {
  return [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""]
}

# Record the footprint, place and signal connections of every cell
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set state [list [footprint $inst] [$box xMin] [$box yMin] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend state [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] $state
  }
  return $states
}

# List the nets of every added, resized, moved or rewired cell, and the nets
# that removed cells left behind
proc touched_nets {block before} {
  set nets [dict create]
  set after [cell_states $block]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    foreach {pin net} [lrange $state 4 end] {
      dict set nets $net 1
    }
  }
  dict for {name state} $before {
    if {[dict exists $after $name]} {
      continue
    }
    foreach {pin net} [lrange $state 4 end] {
      if {[$block findNet $net] ne "NULL"} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Move each memory clock buffer beside the nearest core M5 strap pair
# The buffers stood at the memories' halo edges, where the rails are fed
# from one side only, and their switching current set the slice's worst
# drop (signoff-slice-3: 12.4 mV on VSS at clkbuf_memory_3, against 7 mV).
proc move_memory_clock_buffers {block} {
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf_memory_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMin]
    set best ""
    foreach wire [[$block findNet VSS] getSWires] {
      foreach strap [$wire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$strap yMin] > [$box yMax] || [$strap yMax] < $y} {
          continue
        }
        set over_macro 0
        foreach macro $macros {
          if {[$strap xMin] >= [$macro xMin] && [$strap xMax] <= [$macro xMax]
              && [$strap yMin] >= [$macro yMin] && [$strap yMax] <= [$macro yMax]} {
            set over_macro 1
          }
        }
        if {$over_macro} {
          continue
        }
        set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2}]
        if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
          set best $strap_x
          set strap_top [$strap yMax]
        }
      }
    }
    if {$best eq ""} {
      error "eco: no core M5 strap crosses [$inst getName]"
    }

    # Keep off the top row, which the straps do not reach
    while {$y + [$box getDY] > $strap_top} {
      set y [expr {$y - [$box getDY]}]
    }
    $inst setLocation [expr {$best - [$box getDX] / 2}] $y
    $inst setPlacementStatus PLACED
    puts [format "eco: %s moved %.2f um to the strap at x = %.2f um" [$inst getName] \
      [expr {abs($best - $x) / double($dbu)}] [expr {$best / double($dbu)}]]
  }
}

# Repair, legalize, reroute and refill once, then extract and report
proc eco_round {round spef} {
  global block setup_margin slew_margin hold_margin

  # Take out the fill, then start tracking the nets that change
  # The fill goes first, because removing cells under an active parasitics
  # estimate stops the next repair (EST-0104).
  remove_fillers
  log_cmd global_route -start_incremental
  set before [cell_states $block]

  # Move and add clock cells before any parasitics are loaded
  # Cells made in the database under annotated parasitics stop the run
  # with EST-0104.
  if {$round == 1} {
    move_memory_clock_buffers $block
    source_env_var_if_exists ECO_PRE_REPAIR_TCL
  }
  annotate $spef
  report_state "round $round, start"

  # Swap threshold voltages in place first
  # A swap keeps the cell's footprint, so its wires stay as they are.
  log_cmd repair_design -slew_margin $slew_margin -match_cell_footprint -verbose
  log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  set left [report_state "round $round, swapped"]

  # Resize next, and buffer only what sizing leaves
  if {$left > 0} {
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    log_cmd repair_design -slew_margin $slew_margin -verbose
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }

  # Repair hold with the flow's margin
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
  report_state "round $round, repaired"

  # Legalize the new and resized cells around the locked rest
  # Each locked cell gets its own status back, since taps and macros are
  # locked in the routed database and the logic is only placed.
  set statuses {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set state [list [footprint $inst] [$box xMin] [$box yMin] [$inst getOrient]]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq $state} {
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

  # Drop the wires of every net whose pins changed or moved
  set nets [touched_nets $block $before]
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: round $round reroutes [llength $nets] nets"

  # Route the changed nets
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

  # Route again when the router stops on a pin without an access point
  # On this database the router can stop with DRT-1231 on a pin of a net that
  # the round left alone. That net then loses its wire as well, and the next
  # attempt routes it from its guide.
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_$round.rpt \
        -verbose 1 {*}$route_args
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == $::route_attempts} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] \
        findITerm [string range $pin [expr {$slash + 1}] end]]
      set wire [[$iterm getNet] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "eco: round $round, attempt $attempt: rerouting [[$iterm getNet] getName] for $pin"
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco_$round.log
  if {![design_is_routed]} {
    error "eco: round $round leaves unrouted nets"
  }

  # Refill every row through the flow's own fill hook
  source_env_var_if_exists PRE_FILLCELL_TCL
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb

  # Extract the routed result as the final report does
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  set routed_spef $::env(OBJECTS_DIR)/eco_$round.spef
  log_cmd write_spef $routed_spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $routed_spef
  }
  return [list [report_state "round $round, routed"] $routed_spef]
}

# Run rounds until the targets are met
set start [clock seconds]
set first [dict create]
foreach inst [$block getInsts] {
  dict set first [$inst getName] [[$inst getMaster] getName]
}
set spef $source_dir/6_final.spef
for {set round 1} {$round <= $last_round} {incr round} {
  lassign [eco_round $round $spef] misses spef
  if {$misses == 0} {
    break
  }
  if {$round < $last_round} {
    # Clear the extracted values from the database before the next edit
    $block destroyParasitics [$block getNets]
  }
}
if {$misses > 0} {
  puts "eco: $misses endpoints or pins still miss the targets after round $last_round"
}

# Count what the rounds changed
set added [dict create]
set resized 0
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isFiller]} {
    continue
  }
  if {![dict exists $first $name]} {
    dict incr added [$master getName]
  } elseif {[dict get $first $name] ne [$master getName]} {
    if {[regsub {_(R|L|SL)$} [dict get $first $name] ""] eq [footprint $inst]} {
      incr swapped
    } else {
      incr resized
    }
  }
}
set count 0
set kinds {}
foreach master [lsort [dict keys $added]] {
  incr count [dict get $added $master]
  lappend kinds "[dict get $added $master] $master"
}
puts "eco: $count cells added ([join $kinds {, }]), $resized resized, $swapped swapped to another threshold voltage"
puts [format "eco: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# Keep the route stage's constraints with the database
file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
