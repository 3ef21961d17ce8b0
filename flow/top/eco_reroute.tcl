# Top ECO: route in place

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
log_cmd read_db $::env(ECO_UNROUTED)
set block [ord::get_db_block]

# Count the nets that the repair left without wires
proc unwired {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr count
    }
  }
  return $count
}
puts "eco_reroute: [unwired $block] nets without wires"

# Route the unwired nets globally, then in detail
# Unlike the project's ECO router, which holds every other wire, the
# detailed router may move wires that stand in a new route's way. With
# 3,355 new nets the ECO router still had 6,000 violations after four
# passes, and its routes then left their windows (top-eco-10).
source $::env(FASTROUTE_TCL)
set access_args {}
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$access_args
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_reroute.rpt {*}[expr {[info exists ::env(GLOBAL_ROUTE_ARGS)] ? $::env(GLOBAL_ROUTE_ARGS) : {}}]

set route_args $access_args
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Route again when the router stops on a pin without an access point
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_eco_reroute.rpt -verbose 1 {*}$route_args
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 5} {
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
    puts "eco_reroute: attempt $attempt, rerouting [[$iterm getNet] getName] for $pin"
  }
}
puts "eco_reroute: [unwired $block] nets without wires after routing"
log_cmd write_db $::env(ECO_ROUTED_OUT)
