# Route batch of the ordering change

# Split the nets without wires into bands by the middle of their pins
# The first batch writes the bands, of BATCH_SIZE nets each. Every band
# after the current one is hidden from the router as special nets, which
# the ECO router neither routes nor holds, and the current band is made
# regular again.
read_db $::env(BATCH_IN)
set block [ord::get_db_block]

# Drop the wires of the nets in BATCH_RIP instead, for a clean-up route
if {[info exists ::env(BATCH_RIP)]} {
  set dropped 0
  foreach name [split [string trim [read [open $::env(BATCH_RIP)]]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "order route: clean-up of $dropped nets"
  write_db $::env(BATCH_OUT)
  exit
}
set index $::env(BATCH_INDEX)
set list $::env(BATCH_LIST)
if {![file exists $list]} {
  set centres {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set total 0
    set pins 0
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      incr total [expr {([$box yMin] + [$box yMax]) / 2}]
      incr pins
    }
    lappend centres [list [expr {$total / $pins}] [$net getName]]
  }
  set centres [lsort -integer -index 0 $centres]
  set size $::env(BATCH_SIZE)
  set count [expr {int(ceil([llength $centres] / double($size)))}]
  set file [open $list w]
  for {set position 0} {$position < [llength $centres]} {incr position} {
    puts $file "[expr {$position / $size + 1}] [lindex $centres $position 1]"
  }
  close $file
  puts "order route: [llength $centres] nets in $count bands of up to $size"
}

# Hide the later bands and show the current one
set shown 0
set hidden 0
set file [open $list]
while {[gets $file line] >= 0} {
  set band [lindex [split $line " "] 0]
  set name [string range $line [expr {[string length $band] + 1}] end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "order route: no net $name"
  }
  if {$band > $index} {
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm setSpecial
    }
    incr hidden
  } elseif {$band == $index} {
    $net clearSpecial
    foreach iterm [$net getITerms] {
      $iterm clearSpecial
    }
    incr shown
  }
}
close $file
puts "order route: band $index, $shown nets to route, $hidden hidden"
write_db $::env(BATCH_OUT)
