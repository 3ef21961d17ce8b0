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

# Take the closed slice's own global routes for the held nets
# A held net without a guide is one that the detailed router can never move:
# it keeps such a wire as it stands, so a fault between it and a new wire
# stays for every pass, and the router also judges the held clock wires'
# pin stubs by their non-default rule's double spacing, which it had not
# done as it routed them. On the mended slice 741 such faults stood in the
# same places after each pass (order-route-diag-1), and the route held 1,137
# violations after 10 of 30 passes (slice-order-10). With ORDER_ROUTE_GUIDES
# naming the closed slice's global route database, every held net whose
# pins stand as they stood there takes that net's guides and loses its
# wire, the others lose their wires and are routed globally with the
# changed nets, and the detailed router then routes every net from its
# guides, as it routed the closed slice.
set guide_block ""
if {[info exists ::env(ORDER_ROUTE_GUIDES)] && $::env(ORDER_ROUTE_GUIDES) ne ""} {
  set guide_db [odb::dbDatabase_create]
  odb::read_db $guide_db $::env(ORDER_ROUTE_GUIDES)
  set guide_block [[$guide_db getChip] getBlock]
}

# The pins of a net: instance, pin, origin, orientation and footprint
# (a master's name without its threshold voltage, which keeps every pin
# shape), and the block's own pins
proc pin_key {net} {
  set key {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set footprint [regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] ""]
    lappend key "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] $footprint"
  }
  foreach bterm [$net getBTerms] {
    lappend key "port [$bterm getName]"
  }
  return [lsort $key]
}

set guided {}
if {$guide_block ne ""} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2
        || [$net getWire] eq "NULL"} {
      continue
    }
    set old [$guide_block findNet [$net getName]]
    if {$old ne "NULL" && [llength [$old getGuides]] > 0 && [pin_key $net] eq [pin_key $old]} {
      lappend guided $net $old
    } else {
      odb::dbWire_destroy [$net getWire]
      incr moved
    }
  }
  puts "order route: [expr {[llength $guided] / 2}] held nets take the closed slice's guides,\
    $moved held nets whose pins changed since its global route are routed globally again"
}

# Route the nets without wires globally
# The global router routes only the nets without a wire, and its usage
# counts those alone (4.45% for the 1,986 changed nets of slice-order-10).
# The incremental mode would route only nets whose pins move while it tracks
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

# Give the held nets their guides and drop their wires
if {$guide_block ne ""} {
  set tech [[ord::get_db] getTech]
  set copied 0
  foreach {net old} $guided {
    foreach guide [$old getGuides] {
      set box [$guide getBox]
      set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] \
        [$tech findLayer [[$guide getViaLayer] getName]] $box [$guide isCongested]]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      incr copied
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "order route: $copied guides copied, [expr {[llength $guided] / 2}] held wires dropped"
  foreach net [unwired_nets $block] {
    if {[llength [$net getGuides]] == 0} {
      error "order route: [$net getName] has no guide"
    }
  }
}

# Judge the kept wires by the default rules
# Without ORDER_ROUTE_GUIDES (the route after the slew buffers) every net
# but the changed ones keeps the wire that the first route gave it. Read
# back from the database, the wires of nets with a non-default rule (the
# clock tree's double spacing) are judged by that rule again at their pin
# stubs, which the router had passed as it routed them: 118 M1 and 532 M2
# spacing faults stood through two passes of the second route of
# slice-order-11 beside 6 changed nets. The kept nets' rules are taken off
# for the route and put back before the database is written; sign-off's
# rule deck judges the geometry.
set ruled {}
if {$guide_block eq ""} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      lappend ruled $net [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  puts "order route: [expr {[llength $ruled] / 2}] kept nets routed without their non-default rule"
}

# Route in detail
# Without ORDER_ROUTE_GUIDES the router keeps every existing wire through
# its first iterations and routes the rest, then repairs the faults that
# remain.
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
foreach {net rule} $ruled {
  $net setNonDefaultRule $rule
}
log_cmd write_db $::env(RESULTS_DIR)/$route_output
puts [format "order route: done in %.1f minutes" [expr {([clock seconds] - $start) / 60.0}]]
