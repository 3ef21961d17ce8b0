# Slice clock and timing report

# Load a stage at the one corner given
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set corner [lindex $::env(CORNERS) 0]
set report $::env(REPORTS_DIR)/slice_${stage}_$corner.rpt
puts "report_stage: $stage at $corner, writing $report"

# Annotate extracted wires once routed, estimated ones before
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Return the latest rising clock arrival at a register clock pin
proc clock_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}

# Measure the insertion delay to every flop and memory
# The arrivals exist only after a timing update.
sta::worst_slack_cmd max
set flops {}
set memories {}
foreach pin [all_registers -clock_pins] {
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    continue
  }
  set entry [list [sta::time_sta_ui $arrival] [get_full_name $pin]]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    lappend memories $entry
  } else {
    lappend flops $entry
  }
}
set flops [lsort -real -index 0 $flops]
set memories [lsort -real -index 0 $memories]
set all [lsort -real -index 0 [concat $flops $memories]]
set out [open $report w]
foreach {label sinks} [list flops $flops memories $memories "flops and memories" $all] {
  if {[llength $sinks] == 0} {
    error "report_stage: no clock arrival at the $label"
  }
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  set line [format "insertion to %s: %d sinks, %.1f to %.1f ps, spread %.1f ps" \
    $label [llength $sinks] $low $high [expr {$high - $low}]]
  puts $out $line
  puts "report_stage: $line"
}
puts $out "\nmemory clock arrivals (ps)"
foreach entry $memories {
  puts $out [format "  %7.1f  %s" {*}$entry]
}

# Count the row sites that no cell covers
set block [ord::get_db_block]
set row_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set empty 0
dict for {y width} $row_width {
  set covered [expr {[dict exists $cell_width $y] ? [dict get $cell_width $y] : 0}]
  incr empty [expr {($width - $covered) / $site}]
}
set line "rows: $empty of [expr {[tcl::mathop::+ {*}[dict values $row_width]] / $site}] sites empty in [llength [$block getRows]] rows"
puts $out "\n$line"
puts "report_stage: $line"

# Report setup and hold in the functional mode
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]
foreach side {max min} check {setup hold} {
  set line [format "%s in the functional mode: wns %.1f ps, tns %.1f ps" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  puts $out "\n$line"
  puts "report_stage: $line"
}
close $out
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
