# Ordering change extraction, as the final report makes it

# Load, strip and extract the filled database exactly as the final report
# does with the final one, so that the swaps see the wires that sign-off
# sees. The swaps change no shape, so the final report's SPEF then matches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fill.odb 5_3_fill.sdc
set_propagated_clock [all_clocks]
global_connect
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(OBJECTS_DIR)/order_fill.spef
