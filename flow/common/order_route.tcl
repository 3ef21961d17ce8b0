# Ordering change route

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set start [clock seconds]
# The first route reads the edit; the second routes the nets that the slew
# buffers changed (ORDER_ROUTE_INPUT, ORDER_ROUTE_OUTPUT and ORDER_ROUTE_DRC)
set route_input [expr {[info exists ::env(ORDER_ROUTE_INPUT)] ? $::env(ORDER_ROUTE_INPUT) : "5_1_edit.odb"}]
set route_output [expr {[info exists ::env(ORDER_ROUTE_OUTPUT)] ? $::env(ORDER_ROUTE_OUTPUT) : "5_2_route.odb"}]
set route_drc [expr {[info exists ::env(ORDER_ROUTE_DRC)] ? $::env(ORDER_ROUTE_DRC) : "5_route_drc_order.rpt"}]
log_cmd read_db $::env(RESULTS_DIR)/$route_input
set block [ord::get_db_block]

# List the signal nets without wires
proc unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Route the nets without wires globally, around the held wires
# The global router takes every existing wire as a blockage and routes only
# the nets without one, whose guides the detailed router then follows. The
# incremental mode would route only nets whose pins move while it tracks
# the block, which those of an edit read from disk never do.
set unwired [unwired_nets $block]
puts "order route: [llength $unwired] nets without wires"
source $::env(FASTROUTE_TCL)
log_cmd global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_order.rpt
set unguided 0
foreach net $unwired {
  if {[llength [$net getGuides]] == 0} {
    puts "order route: [$net getName] has no guide"
    incr unguided
  }
}
if {$unguided > 0} {
  error "order route: $unguided nets without wires have no guide"
}
set lost [expr {[llength [unwired_nets $block]] - [llength $unwired]}]
if {$lost != 0} {
  error "order route: global routing changed the count of nets without wires by $lost"
}
puts [format "order route: global route in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]

# Route in detail
# The router keeps every existing wire through its first iterations and
# routes the rest, then repairs the faults that remain.
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args ORDER_ROUTE_ITERATIONS -droute_end_iter 1

# Route again when the router stops on a pin without an access point
# The router can stop with DRT-1231 on a pin of a held net. That net then
# loses its wire as well, and the next attempt routes it from its guide.
for {set attempt 1} {$attempt <= 5} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/$route_drc -verbose 1 {*}$route_args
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
    puts "order route: attempt $attempt, rerouting [[$iterm getNet] getName] for $pin"
  }
}

# Check the result
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_order.log
if {![design_is_routed]} {
  error "order route: nets are left without wires"
}
set faults 0
if {[file exists $::env(REPORTS_DIR)/$route_drc]} {
  set faults [regexp -all -line {^\s*violation type:} [read [open $::env(REPORTS_DIR)/$route_drc]]]
}
puts "order route: $faults routing violations left"
log_cmd write_db $::env(RESULTS_DIR)/$route_output
puts [format "order route: done in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
