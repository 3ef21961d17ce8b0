# Functional timing of a slice database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(TIMING_ODB)
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
    log_cmd read_lef $lef
  }
}
source $::env(LAYER_PARASITICS_FILE)

# Annotate the extracted wires at every corner
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(TIMING_SPEF)
}

# Read the functional sign-off constraints with the tree built
set ::clock_tree_built 1
foreach file $::env(TIMING_SDC) {
  log_cmd read_sdc $file
}

# Report setup and hold at each corner
set label $::env(TIMING_LABEL)
set report [open $::env(TIMING_REPORT) w]
foreach corner $::env(CORNERS) {
  foreach side {max min} check {setup hold} {
    set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [sta::time_sta_ui [$path slack]]}]
    }
    set failing [llength $failing]
    set worst [lindex [find_timing_paths -path_delay $side -scenes $corner] 0]
    set line [format "order timing: %s, %s %s: wns %.1f ps, tns %.1f ps, %d failing endpoints" \
      $label $corner $check [sta::time_sta_ui [$worst slack]] $tns $failing]
    puts $line
    puts $report $line
  }
}
close $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
  report_checks -path_delay min -scenes $corner -fields {fanout cap slew} -digits 1 >> $::env(TIMING_REPORT)
}
