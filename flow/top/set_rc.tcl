# Top wire parasitics

# Read the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M6
# The trunk and the upper tree levels are routed on M6 and M7, and the
# platform's clock figure of 51 ohm/um, four times M6, makes the tree
# builder buffer wires that the routed layout does not have.
set_wire_rc -clock -layer M6

# Estimate signal wires 15% more resistive and 15% more capacitive than the
# platform's figure
# Routed and extracted, the top's nets into the slices read a median 1.32
# and up to 2.6 times the slew that placement estimates gave them
# (top-eco-9 against its placement), and of 988 slice inputs, 4 estimated
# at 200 ps or less read over 320 ps routed. With
# the wire's resistance and capacitance each 1.15 times the platform's
# (1.32 on their product), repair at placement and after the tree aims
# 20% inside the limit (SLEW_MARGIN) on about the routed figure, so the
# routed nets come in under the limit without a round of ECO buffers.
set_wire_rc -signal -resistance [expr {3.23151E-02 * 1.15}] -capacitance [expr {1.73323E-01 * 1.15}]

# The platform gives M8 and M9 no resistance, which stops power grid
# analysis, so take the extraction rules' values for the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
