# Ordering change fill

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(RESULTS_DIR)/5_2_reroute.odb
if {![design_is_routed]} {
  error "order: the routed database has unrouted nets"
}

# Refill every row through the flow's own fill hook
source_env_var_if_exists PRE_FILLCELL_TCL
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
log_cmd write_db $::env(RESULTS_DIR)/5_3_fill.odb
file copy -force $::env(ORDER_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/5_3_fill.sdc
