# Slice global routing hook

# Free the channel under the west address memories
# The channel between the byte enable memory and the west address memories
# ends in a gap of 1.4 um between two halos. In slice-route-6 global routing
# left 17 overflows there, one track each (x 16.5 to 19.4 um, y 168.7 to
# 175.6 um), and the stage stopped (GRT-0116). There the router may use
# every track that the platform's 25% reserve holds back elsewhere.
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment {15.5 167.5 21.5 177.0} -layer $layer -adjustment 0.0
}
