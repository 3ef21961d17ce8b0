# Slice global routing hook

# Free the corner under the west address memories
# The compare channel between address ways 0 and 1 and the channel beside
# the byte enable memory meet there. In slice-route-6 global routing left
# 17 one-track overflows at x 16.5 to 19.4 um, y 168.7 to 175.6 um, and with
# every track of that box freed it found the next overflows around it,
# up to x = 24.5 um and y = 184 um. There the router may use every track
# that the platform's 25% reserve holds back elsewhere.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment {13.0 162.0 28.0 186.5} -layer $layer -adjustment 0.0
}

# Take the tree builder's spacing rule off its nets
# The same run dropped the rule of nine root nets there itself, one by one,
# after 30 extra iterations.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
