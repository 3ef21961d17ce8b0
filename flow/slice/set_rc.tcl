# Slice wire parasitics

# Read the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5
# The platform's clock figure of 51 ohm/um is nearly three times the M5 and
# M6 that the tree is routed on, and it made the tree builder buffer long
# wires that the routed layout does not have.
set_wire_rc -clock -layer M5
