# Top ECO: find the clock leaves whose register loads spread too far
#
# A leaf is a clock net driven by a cell and loading at least two register
# clock pins (pins of sig type CLOCK), with no buffer among its loads. Its
# register loads are grouped so that each load lies within `gap` um (x plus
# y) of another in its group, and the groups lie further apart. A leaf whose
# register loads span
# more than `span` um (width plus height of their box) in two groups or more
# gets a buffer for each group, so that no group hangs on the far end of
# another's wire. Other loads (the tree's dummy loads) stay on the leaf.
# Nets that load a buffer, a macro or a slice are parts of the tree or the
# trunk and are left as they are.
#
# Two routed trees of the top each had one such leaf, with the far flops
# over the 60 ps clock slew limit at TT:
# clknet_leaf_10_clknet_tap_north0 (133 um from its driver, signoff-top-5)
# and clknet_1_0_0__16355__north2 (flops at 310 to 321 um and at 380 um,
# 70.7 um of span, the first whole make signoff run's top sign-off). The
# tree's names change from one placement to the next (the third whole run
# has clknet_1_0__leaf__16355__north2 there), so the leaves are found by
# their loads rather than named.
#
# Returns a list of {net {group ...}}, each group a list of iterms.
proc clock_split_groups {block span gap} {
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver 0
    set buffered 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr driver
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getType] ne "CORE"} {
        set buffered 1
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lassign [$iterm getAvgXY] ok x y
        lappend sinks [list $x $y $iterm]
      } elseif {[string match BUF* [$master getName]]} {
        set buffered 1
      }
    }
    if {$driver != 1 || $buffered || [llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set extent [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    if {$extent <= $span} {
      continue
    }
    # Single-linkage groups: a load joins every group that holds a load
    # within `gap` um of it, in x plus y
    set limit [expr {$gap * $dbu}]
    set groups {}
    foreach sink $sinks {
      lassign $sink x y iterm
      set joined [list $iterm]
      set kept {}
      foreach group $groups {
        set near 0
        foreach member $group {
          lassign [$member getAvgXY] ok mx my
          if {abs($mx - $x) + abs($my - $y) <= $limit} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend joined {*}$group
        } else {
          lappend kept $group
        }
      }
      set groups [linsert $kept end $joined]
    }
    if {[llength $groups] >= 2} {
      lappend found [list $net $groups]
    }
  }
  return $found
}
