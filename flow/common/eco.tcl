# ECO on a routed database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Choose where the changed nets are routed
# By default detailed_route runs here, and its every pass sweeps the whole
# block. With ECO_ROUTER=scratch the stage writes the repaired database
# without the changed nets' wires as 5_4_eco.odb for flow/eco_route, which
# routes only those nets and holds every other wire, and a second session
# with ECO_ROUTED naming the routed database refills, extracts and reports
# it. The global router's tracking is then never started, so the resizer
# builds its trees from placement (on the routed top it could not build
# them from global routes, RSZ-0074 in top-eco-4).
set router [expr {[info exists ::env(ECO_ROUTER)] ? $::env(ECO_ROUTER) : "detailed"}]
if {$router ni {detailed scratch}} {
  error "eco: ECO_ROUTER is $router, not detailed or scratch"
}
set scratch [expr {$router eq "scratch"}]
set finishing [info exists ::env(ECO_ROUTED)]
if {$finishing && !$scratch} {
  error "eco: ECO_ROUTED is set without ECO_ROUTER=scratch"
}

# Load the routed and filled database, or the scratch router's result
set source_dir $::env(ECO_SOURCE)
if {$finishing} {
  log_cmd read_db $::env(ECO_ROUTED)
} else {
  log_cmd read_db $source_dir/6_final.odb
}

# Read the cells of any threshold voltage that the database lacks
# The stage may slow LVT cells on hold paths to RVT, which the flow itself
# never places.
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    log_cmd read_lef $lef
  }
}

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set block [ord::get_db_block]

# Repair targets
# Setup is repaired to 10 ps and slew to 5% under the limit (ECO_SLEW_MARGIN),
# because the nets that repair changes are only estimated until they are
# routed. ECO_MAX_WIRE_LENGTH adds repeaters where the estimate reads a long
# net as fast, which routing did not bear out at the top.
# Hold is swapped toward the flow's margin but buffered only where it still
# misses, because a buffer's new wires cost a detailed route that sweeps the
# whole block (about 20 minutes a pass at eight threads on the slice).
set setup_margin 10
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 5}]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_floor [expr {[info exists ::env(ECO_HOLD_FLOOR)] ? $::env(ECO_HOLD_FLOOR) : 0}]
set last_round 2
set route_attempts 5

# Swap only, where ECO_SWAP_ONLY is set
# On the routed top the resizer could not build its trees from the global
# router's routes once the router's tracking had started (RSZ-0074,
# top-eco-4), so that stage leaves what swaps cannot mend.
set swap_only [expr {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)}]
if {$swap_only || $scratch} {
  set last_round 1
}

# Annotate a SPEF at every corner over a placement estimate
# The estimate is made first, so that only the nets that repair changes fall
# back to it, and every other net keeps its extracted values. An estimate
# from the global route would make each repair update the global route,
# which drops the wires of every net that a swapped cell touches.
proc annotate {spef} {
  log_cmd estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
}

# Start the global router's tracking of changed nets
# Its layer settings are read only here, since once they are the router
# follows every cell change, and a swap made before its first route crashed
# it (slice-eco-9).
proc start_tracking {} {
  source $::env(FASTROUTE_TCL)
  log_cmd global_route -start_incremental
}

# Count the routed signal nets that have lost their wires
proc unwired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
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

      # Take the worst of the path groups' worst paths
      set worst {}
      foreach path [find_timing_paths -path_delay $side -scenes $corner] {
        lappend worst [sta::time_sta_ui [$path slack]]
      }
      set worst [tcl::mathfunc::min {*}$worst]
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
  set load [sta::max_capacitance_violation_count]
  puts "eco: $label, capacitance: $load pins over the limit"
  if {$load > 0} {
    report_check_types -max_capacitance -violators
  }
  return [expr {$misses + $slew + $load}]
}

# Count the endpoints under a slack limit at any corner
proc under {side limit} {
  return [llength [find_timing_paths -path_delay $side -slack_max $limit \
    -group_path_count 100000 -endpoint_path_count 1]]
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

# List the nets of every added, resized or moved cell, the old and new nets
# of every rewired pin, and the nets that removed cells left behind
# A cell that only has a pin rewired keeps its other wires, so that a hold
# buffer in front of a register leaves the register's clock net routed.
proc touched_nets {block before} {
  set nets [dict create]
  set after [cell_states $block]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
      continue
    }
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange $state 0 3]} {
      set old [lrange [dict get $before $name] 4 end]
      set new [lrange $state 4 end]
      foreach pin [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
        set old_net [expr {[dict exists $old $pin] ? [dict get $old $pin] : ""}]
        set new_net [expr {[dict exists $new $pin] ? [dict get $new $pin] : ""}]
        if {$old_net ne $new_net} {
          foreach net [list $old_net $new_net] {
            if {$net ne "" && [$block findNet $net] ne "NULL"} {
              dict set nets $net 1
            }
          }
        }
      }
      continue
    }
    foreach {pin net} [lrange $state 4 end] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lrange [dict get $before $name] 4 end] {
        if {[$block findNet $net] ne "NULL"} {
          dict set nets $net 1
        }
      }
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

# Tell whether a cell drives a clock net
# A path's pins include its launching clock's tree, whose buffers keep
# their flavour so that the tree stays as built.
proc clock_cell {cell} {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Swap cells on the paths under a margin to another threshold voltage
# For setup (max) a cell takes the next faster flavour (RVT to LVT, LVT to
# SLVT), for hold (min) the next slower one. On each path under the margin,
# up to the given count of cells change per pass, those with the most slack
# on the other side, and only where that slack leaves the given room.
# Registers and clock gates keep their flavour: a slower register loads its
# clock leaf differently and moved other hold paths (slice-eco-6). The
# footprint stays, so no wire moves. The resizer's own swaps are not used,
# because on a routed block they start the global router's tracking, which
# drops the wires of every swapped cell's nets.
proc swap_paths {side margin room per_path} {
  set db [ord::get_db]
  if {$side eq "max"} {
    set other slack_min
    set next {R L L SL}
    set pattern {^(.*)_(R|L)$}
  } else {
    set other slack_max
    set next {SL L L R}
    set pattern {^(.*)_(SL|L)$}
  }
  set swapped 0
  for {set pass 1} {$pass <= 20} {incr pass} {
    # Take every path's pins before the next timing query frees the paths
    set paths [lmap path [find_timing_paths -path_delay $side -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {[$path path] pins}]
    set choices [dict create]
    foreach pins $paths {
      set candidates {}
      foreach pin $pins {
        if {[$pin is_top_level_port]} {
          continue
        }
        set inst [$pin instance]
        set cell [sta::sta_to_db_inst $inst]
        set master [$cell getMaster]
        if {[$master isBlock] || [$master isSequential] || [$cell isDoNotTouch]
            || [string match ICG* [$master getName]]} {
          continue
        }
        if {[clock_cell $cell] || ![regexp $pattern [$master getName] match stem flavour]} {
          continue
        }
        set target ${stem}_[dict get $next $flavour]
        if {[$db findMaster $target] eq "NULL"} {
          continue
        }
        set slack [get_property $pin $other]
        if {$slack >= $room} {
          lappend candidates [list $slack $inst $target]
        }
      }
      set count 0
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        lassign $candidate slack inst target
        if {[dict exists $choices $inst]} {
          continue
        }
        dict set choices $inst $target
        if {[incr count] == $per_path} {
          break
        }
      }
    }
    if {[dict size $choices] == 0} {
      break
    }
    dict for {inst target} $choices {
      replace_cell $inst $target
      incr swapped
    }
    puts "eco: $side pass $pass, [llength $paths] paths under $margin ps, [dict size $choices] cells swapped"
  }
  return $swapped
}

# Check the routed round, refill it, write it and extract it
proc finish_round {round} {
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
  return $routed_spef
}

# Repair, legalize, reroute and refill once, then extract and report
proc eco_round {round spef} {
  global block setup_margin slew_margin hold_margin

  # Take out the fill
  # The fill goes first, because removing cells under an active parasitics
  # estimate stops the next repair (EST-0104).
  remove_fillers
  set before [cell_states $block]
  set unwired [unwired_nets $block]

  # Track the nets that change from the first edit that needs new wires
  # The global router drops the wires of every net that it tracks as
  # changed, so the threshold voltage swaps run before it starts.
  set tracking 0

  # Move and add clock cells before any parasitics are loaded
  # Cells made in the database under annotated parasitics stop the run
  # with EST-0104.
  if {$round == 1 && [info exists ::env(ECO_PRE_REPAIR_TCL)]} {
    if {!$::scratch} {
      start_tracking
      set tracking 1
    }
    source $::env(ECO_PRE_REPAIR_TCL)
  }
  annotate $spef

  # Read the sign-off constraints of the functional mode over the annotated wires
  # Their port budgets follow the registers' mean clock arrival as timed
  # here. The route stage's written constraints keep the flow's figures, and
  # with them the stage read +2.0 ps of hold at FF on an input where
  # sign-off read -1.8 ps (slice-eco-11).
  if {$round == 1} {
    set ::clock_tree_built 1
    foreach file $::env(ECO_SDC) {
      log_cmd read_sdc $file
    }
  }
  report_state "round $round, start"

  # Swap threshold voltages in place first
  # Each side's swaps cost the other some slack, so they take turns
  # A hold swap may use up setup in this view, since sign-off read setup
  # 9.7 ps better and hold 3.7 ps worse than the stage on its own
  # extraction (slice-eco-13).
  set faster 0
  set slower 0
  for {set turn 1} {$turn <= 3} {incr turn} {
    set sped [swap_paths max $setup_margin [expr {$hold_margin + 5}] 3]
    set slowed [swap_paths min $hold_margin 0 1]
    incr faster $sped
    incr slower $slowed
    if {$sped + $slowed == 0} {
      break
    }
  }
  puts "eco: round $round, $faster cells swapped for setup and $slower for hold"
  report_state "round $round, swapped"

  # Resize next, and buffer only what sizing leaves
  set setup_left [expr {[under max 0] > 0 || [sta::max_slew_violation_count] > 0
    || [sta::max_capacitance_violation_count] > 0}]
  set hold_left [expr {[under min $::hold_floor] > 0}]
  if {$::swap_only && ($setup_left || $hold_left)} {
    puts "eco: round $round leaves its misses, since the stage swaps only"
    set setup_left 0
    set hold_left 0
  }
  # Load fresh parasitics before the resizer starts
  # The swaps leave their nets' parasitics invalid, and the resizer or the
  # router's tracking, started over them, stops with EST-0104.
  if {($setup_left || $hold_left) && !$tracking} {
    if {!$::scratch} {
      start_tracking
      set tracking 1
    }
    annotate $spef
  }

  # Keep repair_timing on placement estimates for the scratch router
  # repair_timing takes the detailed route as its parasitics source whenever
  # the design is routed, and then follows every change through the global
  # router, which this mode never starts (a crash in the router's database
  # callbacks on the routed top). The routed check answers no meanwhile.
  if {$::scratch} {
    rename ::design_is_routed ::design_is_routed_db
    proc ::design_is_routed {args} {
      return 0
    }
  }
  if {$setup_left} {
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
    set design_args {}
    append_env_var design_args ECO_MAX_WIRE_LENGTH -max_wire_length 1
    log_cmd repair_design -slew_margin $slew_margin {*}$design_args -verbose
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
  }

  # Buffer the hold paths that no swap could slow
  if {$hold_left} {
    log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
  }
  if {$::scratch} {
    rename ::design_is_routed {}
    rename ::design_is_routed_db ::design_is_routed
  }
  set misses [report_state "round $round, repaired"]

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

  # Leave the changed nets to the scratch router
  if {$::scratch} {
    puts "eco: round $round, [expr {[unwired_nets $block] - $unwired}] nets without wires for the scratch router"
    log_cmd write_db $::env(RESULTS_DIR)/5_4_eco.odb
    return [list $misses ""]
  }

  # Route the changed nets, if any
  set attempts 0
  if {$tracking} {
    log_cmd global_route -end_incremental \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
    set attempts $::route_attempts
  } elseif {[llength $nets] > 0} {
    error "eco: round $round changed [llength $nets] nets without tracking them"
  }
  puts "eco: round $round, [expr {[unwired_nets $block] - $unwired}] nets without wires before routing"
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
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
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
    if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == $attempts} {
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
  set routed_spef [finish_round $round]
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $routed_spef
  }
  return [list [report_state "round $round, routed"] $routed_spef]
}

set start [clock seconds]
if {$finishing} {
  # Check, refill and extract the scratch router's result
  set spef [finish_round 1]
  annotate $spef

  # Read the sign-off constraints over the extracted wires, as the repair did
  set ::clock_tree_built 1
  foreach file $::env(ECO_SDC) {
    log_cmd read_sdc $file
  }
  set misses [report_state "round 1, routed"]
  if {$misses > 0} {
    puts "eco: $misses endpoints or pins still miss the targets after the scratch route"
  }
} else {
  # Run rounds until the targets are met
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
  if {$misses > 0 && $scratch} {
    puts "eco: $misses endpoints or pins miss the targets before the scratch route"
  } elseif {$misses > 0} {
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
}
puts [format "eco: %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# Keep the route stage's constraints with the database
if {!$scratch || $finishing} {
  file copy -force $source_dir/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
