# Top port drive and load

# Drive every input from a mid-size buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Load every output with a short wire and a register
set_load 3 [all_outputs]

# Limit the transition at every pin, the slices' inputs included
# The slice views give their input pins no transition limit, so without a
# limit on the design the top's repair left nets into the slices with up
# to 1.16 ns of slew at SS, and flat timing missed on them.
set_max_transition 320 [current_design]

# Load the mean clock arrival commands
source /opt/signoff/sdc.tcl

# Reserved ordering flag at the slice pins
# The slice drives xmit_header[11] from a constant until the late change sets
# the flag, so its view has no arc on that pin and the merge's capture register
# would be an unconstrained endpoint. Hold the pin at the value it has.
set_case_analysis 0 [get_pins {u_slice*/xmit_header[11]}]
