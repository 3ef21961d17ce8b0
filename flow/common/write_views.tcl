# Block abstract and timing view

# Load the block at the one corner given, with the view constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
read_sdc $::env(VIEW_SDC)

# Annotate extracted wires and propagate the tree once routed, estimate
# wires with an ideal clock before
set spef $::env(RESULTS_DIR)/$::env(VIEW_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} elseif {$::env(VIEW_STAGE) eq "5_1_grt"} {
  # Route globally again and propagate the built tree, so that the top can
  # balance its own tree to the slice's latency while the slice routes
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(FASTROUTE_TCL)
  global_route
  estimate_parasitics -global_routing
  set_propagated_clock [all_clocks]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
    source $::env(LAYER_PARASITICS_FILE)
  }
  estimate_parasitics -placement
}


# Write the Liberty view of this corner
# A session holds one corner only, so each view keeps its own clock to output.
set corner [lindex $::env(CORNERS) 0]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
puts "write_views: $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract LEF, with one obstruction over the whole outline on
# every implant and routing layer that the block uses
# write_abstract_lef bloats the obstructions to the placed cells' extent,
# which moved by 0.14 um at the east edge between two routings of the
# slice (0.085 to 82.499 um, then 0.103 to 82.643 um), and the top's wires
# routed into that strip shorted once the slice's own layout replaced the
# abstract (signoff-top-4). Over the whole outline the abstract depends on
# the outline and the pins alone, which are frozen, so the top can be
# placed and routed against any stage's views.
set lef $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obs "  OBS\n"
foreach layer {LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6} {
  append obs "    LAYER $layer ;\n     RECT  $box ;\n"
}
append obs "  END\nEND $::env(DESIGN_NAME)\n"
set handle [open $lef]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set stop [string first "\nEND $::env(DESIGN_NAME)\n" $text]
if {$start < 0 || $stop < $start} {
  error "write_views: no obstruction section in $lef"
}
set text "[string range $text 0 $start]$obs[string range $text [expr {$stop + [string length "\nEND $::env(DESIGN_NAME)\n"]}] end]"
set handle [open $lef w]
puts -nonewline $handle $text
close $handle
puts "write_views: $lef, obstructions over $box"
