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
report_state swapped

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ORDER_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts [format "order: finish done in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
