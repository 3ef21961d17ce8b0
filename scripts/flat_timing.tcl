# Flat timing across the slice boundary

set flat_tool flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

set out_dir [flat_setting FLAT_OUT]
set session_dir $out_dir/sessions
file mkdir $session_dir

# Join the session results into the summary
if {[flat_setting FLAT_STEP session] eq "summary"} {
  set parasitics [flat_setting FLAT_PARASITICS extracted]
  if {$parasitics eq "extracted"} {
    set text "Parasitics: extracted SPEF of each level\n"
  } else {
    set text "Parasitics: ESTIMATED from placement, development inputs, not for sign-off\n"
  }
  set failed 0
  foreach session [flat_setting FLAT_SESSIONS] {
    set path $session_dir/$session.txt
    if {![file readable $path]} {
      append text "$session  no result, the session stopped before writing one  FAIL\n"
      set failed 1
      continue
    }
    set file [open $path]
    set result [read $file]
    close $file
    if {![regexp {^[^\n]*  PASS\n} $result]} {
      set failed 1
    }
    append text $result
  }
  append text [expr {$failed ? "FLAT TIMING FAIL\n" : "FLAT TIMING PASS\n"}]
  set summary $out_dir/flat_timing.txt
  set file [open $summary w]
  puts -nonewline $file $text
  close $file
  puts -nonewline $text
  flat_note "wrote $summary"
  exit $failed
}

set mode [flat_setting FLAT_MODE]
set check [flat_setting FLAT_CHECK]
set corner [flat_setting FLAT_CORNER]
set min_max [dict get {setup max hold min} $check]
set session_file $session_dir/${mode}_${check}_$corner.txt
set report_file $out_dir/${mode}_${check}_$corner.rpt
file delete $session_file $report_file

# Write the session line and leave with its verdict
proc flat_finish {figures} {
  global mode check corner session_file
  set verdict [expr {[llength $::flat_problems] ? "FAIL" : "PASS"}]
  set text [format "%-5s %-5s %-4s  %s  %s\n" $mode $check $corner $figures $verdict]
  foreach problem $::flat_problems {
    append text "    $problem\n"
  }
  set file [open $session_file w]
  puts -nonewline $file $text
  close $file
  flat_note "$mode $check at $corner: $verdict"
  exit [expr {$verdict eq "FAIL"}]
}

# Time the design and the paths across the boundary, and return the session's figures
proc flat_session {} {
  global flat_slices flat_unannotated min_max check report_file

  # Time the whole design
  set worst [worst_slack -$min_max]
  set total [total_negative_slack -$min_max]
  flat_note "whole design: worst $check slack [flat_ps $worst] ps, total negative [flat_ps $total] ps"
  if {$worst < 0} {
    flat_problem "worst $check slack of the design is [flat_ps $worst] ps"
  }
  if {$worst > 1e20} {
    flat_problem "no constrained path in the design"
  }
  set file [open $report_file w]
  puts $file "Worst $check path of the design\n"
  close $file
  report_checks -path_delay $min_max -format full_clock_expanded \
    -fields {input_pins hierarchical_pins slew cap fanout} -digits 1 >> $report_file

  # Collect the slice pins on each side of the boundary
  # The clock pin is left out, because the tree is judged by the clock
  # insertion check.
  set clock_ports [flat_setting FLAT_SLICE_CLOCKS core_clk]
  set into {}
  set out_of {}
  foreach slice $flat_slices {
    dict set pins_of into $slice {}
    dict set pins_of out_of $slice {}
    foreach pin [get_pins $slice/*] {
      if {[get_name $pin] in $clock_ports} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend into $pin
        dict lappend pins_of into $slice $pin
      } else {
        lappend out_of $pin
        dict lappend pins_of out_of $slice $pin
      }
    }
  }
  flat_note "[llength $into] slice inputs and [llength $out_of] slice outputs"

  # Time every endpoint reached through the boundary
  if {$worst > 1e20} {
    set worst_text none
  } else {
    set worst_text [flat_ps $worst]
  }
  set figures [format "WNS %8s ps  TNS %10s ps" $worst_text [flat_ps $total]]
  set timed 0
  set violating 0
  foreach direction {into out_of} title {"into slices" "out of slices"} {
    set ends [find_timing_paths -through [set $direction] -path_delay $min_max -group_path_count 1000000 \
      -endpoint_path_count 1 -sort_by_slack]
    set count 0
    set below 0
    set least ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      incr count
      if {$slack < 0} {
        incr below
      }
      if {$least eq "" || $slack < $least} {
        set least $slack
        set least_end [get_full_name [$end pin]]
      }
    }
    incr timed $count
    incr violating $below
    if {$count} {
      flat_note "$title: $count endpoints, $below violating, worst [flat_ps $least] ps at $least_end"
      append figures [format "  %s %8s ps" $title [flat_ps $least]]
    } else {
      flat_note "$title: no timed path"
      flat_problem "no timed path $title"
      append figures "  $title no path"
    }

    # Print the worst path of each slice with the clock trees and every pin crossed
    foreach slice $flat_slices {
      set file [open $report_file a]
      puts $file "\nWorst $check path $title, $slice\n"
      close $file
      report_checks -through [dict get $pins_of $direction $slice] -path_delay $min_max -format full_clock_expanded \
        -fields {input_pins hierarchical_pins slew cap fanout} -digits 1 >> $report_file
    }
  }
  append figures "  violating boundary endpoints $violating of $timed"
  if {$violating} {
    flat_problem "$violating boundary endpoints miss $check"
  }
  if {[info exists flat_unannotated]} {
    append figures [format "  unannotated %.3f%%" $flat_unannotated]
  } else {
    append figures "  no SPEF"
  }
  flat_note "wrote $report_file"
  return $figures
}

flat_note "session $mode $check at the $corner corner"
if {[catch {flat_load} message]} {
  flat_problem "the load stopped: $message"
}
if {!$flat_loaded || [catch {flat_session} figures]} {
  if {$flat_loaded} {
    flat_problem "the session stopped: $figures"
  }
  flat_finish "not timed"
}
flat_finish $figures
