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

# Write the abstract LEF
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
puts "write_views: $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef"
