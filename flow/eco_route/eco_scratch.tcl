# ECO route, step 2: route the changed nets in a scratch session
# The scratch design is read from the patched design's DEF. Every held net
# becomes a special net whose shapes are its routed shapes, so the router
# keeps them as fixed obstacles, and only the changed nets stay regular.
#
# env: ECO_WORK (work folder), ECO_LEFS, ECO_THREADS, ECO_MIN_LAYER,
# ECO_MAX_LAYER, ECO_MIN_CLK_LAYER, ECO_END_ITER (router iterations),
# ECO_DRC_STEP (optional, DRC report step), ECO_WINDOW and ECO_GUARD
# (microns; a window of 0 keeps the whole die)

set work $::env(ECO_WORK)
set_thread_count [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
source [file dirname [info script]]/eco_lefs.tcl
read_def $work/eco.def
set block [ord::get_db_block]
set start [clock milliseconds]

# The nets to route: the changed ones, and any held net that an earlier pass
# found in the way, whose wire is dropped here
set changed [split [string trim [read [open $work/changed_nets.txt]]] \n]
set ripped {}
if {[file exists $work/ripped_nets.txt]} {
  set ripped [split [string trim [read [open $work/ripped_nets.txt]]] \n]
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco route: net $name is missing or routed in the scratch design"
  }
}
foreach name $ripped {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco route: held net $name is missing or unrouted in the scratch design"
  }
  odb::dbWire_destroy [$net getWire]
}
set route [concat $changed $ripped]

# Windows: each routed net's pins' box, widened by ECO_WINDOW microns
# Only what touches a window stays in the scratch design: cells, held wires
# and supply wires. The router then finds the rest of the die empty and
# passes over it quickly. A net whose new wire comes closer than
# ECO_GUARD microns to its window's edge fails the run, since the router
# could not see what lies beyond.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round($::env(ECO_WINDOW) * $dbu)}]
set guard [expr {round($::env(ECO_GUARD) * $dbu)}]
set grid $dbu
set windows [dict create]
foreach name $route {
  set net [$block findNet $name]
  set box ""
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set b [$term getBBox]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$b xMin])}] [expr {min($y1, [$b yMin])}] \
        [expr {max($x2, [$b xMax])}] [expr {max($y2, [$b yMax])}]]
    }
  }
  lassign $box x1 y1 x2 y2
  set box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
    [expr {$y2 + $margin}]]
  dict set windows $name $box
  if {$margin > 0} {
    lassign $box x1 y1 x2 y2
    for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
      for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
        set covered($i,$j) 1
      }
    }
  }
}
proc in_window {x1 y1 x2 y2} {
  global grid covered margin
  if {$margin <= 0} {
    return 1
  }
  for {set i [expr {$x1 / $grid}]} {$i <= $x2 / $grid} {incr i} {
    for {set j [expr {$y1 / $grid}]} {$j <= $y2 / $grid} {incr j} {
      if {[info exists covered($i,$j)]} {
        return 1
      }
    }
  }
  return 0
}
if {$margin > 0} {
  set dropped_cells 0
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {![in_window [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
      odb::dbInst_destroy $inst
      incr dropped_cells
    }
  }
  set dropped_supply 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![in_window [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          odb::dbSBox_destroy $sbox
          incr dropped_supply
        }
      }
    }
  }
  puts "eco route: [array size covered] square microns of windows, $dropped_cells cells and\
    $dropped_supply supply shapes outside them left out"
}

# The RECT patches of the held nets, which the path iterator leaves out
set patches [dict create]
set file [open $work/held_patches.txt]
while {[gets $file line] >= 0} {
  # Split on blanks, as net names carry backslashes that a Tcl list would eat
  set fields [split $line " "]
  dict lappend patches [lindex $fields 0] [lrange $fields 1 end]
}
close $file

# Make the held nets special
# A special shape without a SHAPE type is extended by half its width at both
# ends by the router (io::Parser::updateNetRouting), so the shapes are typed
# COREWIRE, which the router takes as they are. Each shape is the exact
# rectangle of the regular wire, with its end extensions.
set tech [ord::get_db_tech]
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set pshape [odb::new_dbWirePathShape]
set counts [open $work/held_shapes.counts w]
set nets 0
set boxes 0
set kept 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net FIXED]
  set segments 0
  set vias 0
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} {
        lassign [odb::dbShape_getViaXY $shape] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {[in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          odb::dbSBox_create $swire $via $x $y COREWIRE
          incr kept
        }
        incr vias
      } else {
        if {[in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] COREWIRE
          incr kept
        }
        incr segments
      }
    }
  }
  set rects 0
  set name [$net getName]
  if {[dict exists $patches $name] && $name ni $ripped} {
    foreach patch [dict get $patches $name] {
      lassign $patch layer x1 y1 x2 y2
      if {[in_window $x1 $y1 $x2 $y2]} {
        odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 COREWIRE
        incr kept
      }
      incr rects
    }
  }
  puts $counts "$name $segments $vias $rects"
  odb::dbWire_destroy $wire
  $net setSpecial
  incr nets
  incr boxes [expr {$segments + $vias + $rects}]
}
close $counts
puts [format "eco route: %d held nets made special, %d of their %d shapes in the windows, %.1f s" \
  $nets $kept $boxes [expr {([clock milliseconds] - $start) / 1000.0}]]

# Route the regular nets, which are the changed ones
set min $::env(ECO_MIN_LAYER)
set max $::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $min-$max 0.25
set_routing_layers -signal $min-$max -clock $::env(ECO_MIN_CLK_LAYER)-$max
set t0 [clock milliseconds]
global_route -allow_congestion -verbose
set t1 [clock milliseconds]
set route_args {}
if {[info exists ::env(ECO_DRC_STEP)]} {
  lappend route_args -drc_report_iter_step $::env(ECO_DRC_STEP)
}
detailed_route -output_drc $work/scratch_drc.rpt -droute_end_iter $::env(ECO_END_ITER) \
  -verbose 1 {*}$route_args
set t2 [clock milliseconds]
puts [format "eco route: global route %.1f s, detailed route %.1f s" \
  [expr {($t1 - $t0) / 1000.0}] [expr {($t2 - $t1) / 1000.0}]]

write_def $work/scratch_routed.def

# The box of a wire's shapes (dbWire getBBox gives Tcl no Rect)
proc wire_box {wire} {
  global itr path pshape
  set box {}
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      set b [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $b
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $b 0])}] \
          [expr {min([lindex $box 1], [lindex $b 1])}] \
          [expr {max([lindex $box 2], [lindex $b 2])}] \
          [expr {max([lindex $box 3], [lindex $b 3])}]]
      }
    }
  }
  return $box
}

set outside 0
foreach name $route {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    puts "eco route: net $name has no wire after the route"
    continue
  }
  if {$margin > 0} {
    lassign [wire_box $wire] bx1 by1 bx2 by2
    lassign [dict get $windows $name] x1 y1 x2 y2
    if {$bx1 < $x1 + $guard || $by1 < $y1 + $guard || $bx2 > $x2 - $guard
        || $by2 > $y2 - $guard} {
      puts "eco route: net $name comes within the guard of its window's edge"
      incr outside
    }
  }
}
puts "eco route: $outside nets leave their windows"
set file [open $work/route_nets.txt w]
puts $file [join $route \n]
close $file
