# Setup margin at the slice clock pins, for the flow alone

# The top's repair times paths into the slices through the slices' Liberty
# views. Flat timing of the closed levels read those paths up to 26.7 ps
# worse than the views did (u_allocator.wr_byte_enable[1] into slice 0:
# +13.1 ps at SS in the top's ECO stage, -13.6 ps flat, in the first whole
# make signoff run), so the flow captures at the slice pins with 30 ps more
# setup uncertainty than the 28 ps of the constraints. Sign-off and flat
# timing read the constraints without it.
set_clock_uncertainty -setup 58 [get_pins {u_slice*/core_clk}]
