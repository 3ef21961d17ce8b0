# Setup margin at the slice clock pins, for the flow alone

# The top's repair times paths into the slices through the slices' Liberty
# views, whose setup constraints are scalars written with no input
# transition, so they ignore the slew at the pin. Flat timing read paths
# into the slices 26.7 ps (u_allocator.wr_byte_enable[1] into slice 0,
# flat-final-4) and 59.1 ps (u_response.slice_rsp_set[1] into slice 3, 217 ps
# of slew at the pin, flat-final-5) worse than the views did. With 30 ps
# more setup uncertainty here the second path missed by 3.7 ps flat, so the
# flow captures at the slice pins with 60 ps more than the 28 ps of the
# constraints. Sign-off and flat timing read the constraints without it.
set_clock_uncertainty -setup 88 [get_pins {u_slice*/core_clk}]
