# Slice placed timing

# Load the placed database at the corners given, SS for this report
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/slice_place_timing.rpt
puts "report_place: writing $report"

# Report the flow constraints, scan controls free
report_worst_slack -max > $report
report_tns >> $report
set flow_wns [sta::worst_slack_cmd max]
set flow_tns [sta::total_negative_slack_cmd max]

# Report the functional mode, scan controls held low
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
puts "report_place: setup with scan controls free: wns [format %.1f [sta::time_sta_ui $flow_wns]] ps, tns [format %.1f [sta::time_sta_ui $flow_tns]] ps"
puts "report_place: setup in functional mode: wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"

# Count the cells and their threshold flavours
set cells 0
set fast_cells 0
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast_cells
  }
}
puts "report_place: $cells cells and $taps taps placed, $fast_cells SLVT ([format %.1f [expr {100.0 * $fast_cells / $cells}]]%)"
