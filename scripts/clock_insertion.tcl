# Clock insertion and skew of both levels

set flat_tool clock_insertion
source [file join [file dirname [info script]] flat_load.tcl]

set out_dir [flat_setting FLAT_OUT]
file mkdir $out_dir
set summary $out_dir/clock_insertion.txt
file delete $summary
set clock_name [flat_setting FLAT_CLOCK core_clk]
set clock_port [flat_setting FLAT_CLOCK_PORT core_clk]
set parasitics [flat_setting FLAT_PARASITICS extracted]

# Set the limits in ps
set insertion_limit 595
set slice_skew_limit 80
set hierarchy_skew_limit 100
set boundary_skew_limit 100

set lines {}
set over_limit 0
if {$parasitics eq "extracted"} {
  lappend lines "Parasitics: extracted SPEF of each level"
} else {
  lappend lines "Parasitics: ESTIMATED from placement, development inputs, not for sign-off"
}

# Write the summary and leave with its verdict
proc insertion_finish {} {
  global lines summary
  foreach problem $::flat_problems {
    lappend lines "FAIL: $problem"
  }
  set verdict [expr {[llength $::flat_problems] || $::over_limit ? "FAIL" : "PASS"}]
  lappend lines "CLOCK INSERTION $verdict"
  set file [open $summary w]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  flat_note "wrote $summary"
  exit [expr {$verdict eq "FAIL"}]
}

# Return the late arrival of the clock's rising edge at a pin, or "" where it does not arrive
# The late arrival carries the constraints' 5% derate, so every figure is
# about 5% above the nominal tree.
proc late_arrival {pin} {
  global clock_name
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock } [$path tag] -> clock edge]} {
      continue
    }
    if {$clock eq $clock_name && $edge eq "^"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
  }
  $paths finish
  return $found
}

proc judge {title value limit where} {
  set verdict [expr {$value > $limit ? "FAIL" : "PASS"}]
  set line [format "%-40s %7.1f ps  limit %4d ps  %s  %s" $title $value $limit $verdict $where]
  lappend ::lines $line
  flat_note $line
  if {$verdict eq "FAIL"} {
    set ::over_limit 1
  }
}

# Measure every register and macro clock pin and judge the figures
proc insertion_measure {} {
  global clock_name clock_port flat_slices lines insertion_limit slice_skew_limit hierarchy_skew_limit
  global boundary_skew_limit

  # Measure from the clock port
  set origin [late_arrival [sta::find_pin $clock_port]]
  if {$origin eq ""} {
    flat_problem "$clock_name does not arrive at port $clock_port"
    return
  }
  set sinks {}
  set measured [dict create]
  set arrival_of {}
  set slice_high {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set level top
    foreach slice $flat_slices {
      if {[string first $slice/ $name] == 0} {
        set level $slice
      }
    }
    set delay [expr {$arrival - $origin}]
    lappend sinks [list $delay $level $name]
    dict set arrival_of [get_full_name [$pin instance]] $delay
    dict set measured $name 1
  }

  # Add every clock pin of the memories
  # all_registers finds only pins that launch data, so a memory's write
  # clock, which has no arc of its own in the kit's view, is added here.
  set memories 0
  foreach lib_cell [get_lib_cells */*] {
    if {![get_property $lib_cell is_memory]} {
      continue
    }
    foreach inst [get_cells -hierarchical -quiet -filter "ref_name == [get_name $lib_cell]" *] {
      incr memories
      foreach pin [get_pins -of_objects $inst] {
        set port [get_lib_pins -quiet [get_name $lib_cell]/[get_property $pin lib_pin_name]]
        if {$port eq "" || ![get_property $port is_clock]} {
          continue
        }
        set name [get_full_name $pin]
        if {[dict exists $measured $name]} {
          continue
        }
        set arrival [late_arrival $pin]
        if {$arrival eq ""} {
          flat_problem "$clock_name does not arrive at the memory clock pin $name"
          continue
        }
        set level top
        foreach slice $flat_slices {
          if {[string first $slice/ $name] == 0} {
            set level $slice
          }
        }
        set delay [expr {$arrival - $origin}]
        lappend sinks [list $delay $level $name]
        dict set measured $name 1
      }
    }
  }
  flat_note "$memories memories, [dict size $measured] clock pins measured"
  set sinks [lsort -real -index 0 $sinks]
  flat_note "[llength $sinks] sinks of $clock_name"
  if {![llength $sinks]} {
    flat_problem "no register or macro is clocked by $clock_name"
    return
  }

  # Judge the insertion and the skew inside each slice and across the hierarchy
  lassign [lindex $sinks end] latest latest_level latest_name
  lassign [lindex $sinks 0] earliest earliest_level earliest_name
  judge "Insertion delay, latest sink" $latest $insertion_limit $latest_name
  foreach slice $flat_slices {
    set times {}
    foreach sink $sinks {
      if {[lindex $sink 1] eq $slice} {
        lappend times [lindex $sink 0]
      }
    }
    if {![llength $times]} {
      flat_problem "no sink of $clock_name in $slice"
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set slice_high $slice $high
    judge "Skew inside $slice" [expr {$high - $low}] $slice_skew_limit \
      [format "%d sinks, %.1f to %.1f ps" [llength $times] $low $high]
  }
  judge "Skew across the hierarchy" [expr {$latest - $earliest}] $hierarchy_skew_limit \
    [format "%d sinks, %.1f to %.1f ps" [llength $sinks] $earliest $latest]

  # Pair each slice port register with the top registers across its pin
  # A positive skew means that the capturing register is clocked later.
  set pairs 0
  set worst_skew ""
  set clock_ports [flat_setting FLAT_SLICE_CLOCKS core_clk]
  foreach slice $flat_slices {
    foreach pin [get_pins $slice/*] {
      if {[get_name $pin] in $clock_ports} {
        continue
      }
      set launch {}
      foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
        lappend launch [get_full_name $start]
      }
      set capture {}
      foreach end [get_fanout -from $pin -flat -endpoints_only -only_cells] {
        lappend capture [get_full_name $end]
      }
      foreach from [lsort -unique $launch] {
        if {![dict exists $arrival_of $from]} {
          continue
        }
        foreach to [lsort -unique $capture] {
          if {![dict exists $arrival_of $to]} {
            continue
          }
          incr pairs
          set skew [expr {[dict get $arrival_of $to] - [dict get $arrival_of $from]}]
          if {$worst_skew eq "" || abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst_pair "$from to $to"
          }
        }
      }
    }
  }
  if {$pairs} {
    judge "Skew of register pairs across the boundary" [expr {abs($worst_skew)}] $boundary_skew_limit \
      [format "%d pairs, worst %+.1f ps from %s" $pairs $worst_skew $worst_pair]
  } else {
    flat_problem "no register pair across the slice boundary"
  }

  # Split the latest insertion of each slice at its clock pin
  # The arrival at the first cell inside the slice stands for the pin, which
  # has no timing node of its own.
  lappend lines "" "Breakdown at the slice clock pins" [format "%-10s  %9s  %9s" Slice "Pin ps" "Tree ps"]
  set pin_times {}
  foreach slice $flat_slices {
    set pin_time ""
    set connected [sta::Pin_connected_pin_iterator [sta::find_pin $slice/$clock_port]]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load] && [string first $slice/ [get_full_name $other]] == 0} {
        set time [late_arrival $other]
        if {$time ne "" && ($pin_time eq "" || $time - $origin < $pin_time)} {
          set pin_time [expr {$time - $origin}]
        }
      }
    }
    $connected finish
    if {$pin_time eq "" || ![dict exists $slice_high $slice]} {
      lappend lines [format "%-10s  %9s" $slice "no clock"]
      continue
    }
    lappend pin_times $pin_time
    lappend lines [format "%-10s  %9.1f  %9.1f" $slice $pin_time [expr {[dict get $slice_high $slice] - $pin_time}]]
  }
  if {[llength $pin_times]} {
    lappend lines [format "Spread of the slice clock pins %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]]
  }

  # List the earliest and latest sinks
  lappend lines "" "Earliest sinks" [format "%9s  %-10s  %s" "Delay ps" Level Pin]
  foreach sink [lrange $sinks 0 9] {
    lappend lines [format "%9.1f  %-10s  %s" {*}$sink]
  }
  lappend lines "" "Latest sinks" [format "%9s  %-10s  %s" "Delay ps" Level Pin]
  foreach sink [lreverse [lrange $sinks end-9 end]] {
    lappend lines [format "%9.1f  %-10s  %s" {*}$sink]
  }
  lappend lines ""
}

flat_note "clock insertion of $clock_name from port $clock_port"
if {[catch {flat_load} message]} {
  flat_problem "the load stopped: $message"
}
if {$flat_loaded && [catch {insertion_measure} message]} {
  flat_problem "the measurement stopped: $message"
}
insertion_finish
