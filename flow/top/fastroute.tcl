# Top global routing layers

# Route signals on M2 to M7 and the clock trunk on M6 and M7
# Only clock nets without a register pin take the clock range: the trunk,
# its chains and the upper levels of the tree. Leaf nets reach their flops
# on every signal layer.
set_routing_layers -signal M2-M7 -clock M6-M7

# Keep the platform's margin on every layer
set_global_routing_layer_adjustment M2-M7 0.25

# Take the tree builder's spacing rule off its own nets, and keep the trunk's
# In top-route-9 the root net of one register tree under slice 3 stacked
# 200 tracks' usage into its pin's cell against 22, and global routing then
# stopped with GRT-0183 once it had dropped the rule itself.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}
