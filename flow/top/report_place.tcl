# Top placed timing report

# Load the placed database at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TOP_REPORT_STAGE)
load_design $stage.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/${stage}_timing.rpt

# Report slack, the worst endpoints and their paths
puts "report_place: $stage, writing $report"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 8 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
report_cell_usage
puts "report_place: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Report again with scan_enable low, as sign-off's functional mode holds it
set_case_analysis 0 [get_ports scan_enable]
set report $::env(REPORTS_DIR)/${stage}_timing_func.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 8 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $report
puts "report_place: functional setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
