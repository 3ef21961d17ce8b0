# Slice timing repair after the clock tree

# Hang the memories on the register tree
source [file join [file dirname [info script]] ../common/attach_memory_clocks.tcl]

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] ../common/scan_reorder.tcl]
estimate_parasitics -placement

# Read the constraints again with the built tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only now that the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# Repair setup and hold at both corners, then legalize the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
