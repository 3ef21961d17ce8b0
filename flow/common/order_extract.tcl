# Ordering change extraction, as the final report makes it

# Load, strip and extract the filled database exactly as the final report
# does with the final one, so that the swaps see the wires that sign-off
# sees. The swaps change no shape, so the final report's SPEF then matches.
# The stage's routed database is extracted the same way before the slew
# buffers (ORDER_EXTRACT_STEM=5_2_route, ORDER_EXTRACT_SPEF=order_route.spef),
# in a session that writes no database: a database written after
# extraction, in the first trial of slice-order-6, gave the detailed router
# 1,100,285 violations within 60% of its first pass.
set stem [expr {[info exists ::env(ORDER_EXTRACT_STEM)] ? $::env(ORDER_EXTRACT_STEM) : "5_3_fill"}]
set spef_name [expr {[info exists ::env(ORDER_EXTRACT_SPEF)] ? $::env(ORDER_EXTRACT_SPEF) : "order_fill.spef"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stem.odb $stem.sdc
set_propagated_clock [all_clocks]
global_connect
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/$spef_name
