# Memory clock pins off the tree

# Disconnect every memory clock pin before the tree is built
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of the flops and costs hold buffers on every memory input. The pins
# are hung on the register tree once it is built.
set ::memory_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
puts "detach_memory_clocks: [llength $::memory_clock_pins] memory clock pins off the tree"
