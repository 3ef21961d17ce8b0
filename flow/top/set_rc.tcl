# Top wire parasitics

# Read the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops power grid
# analysis, so take the extraction rules' values for the mesh.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
