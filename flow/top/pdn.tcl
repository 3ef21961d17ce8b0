# Top power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps for the strips, and the M8 and M9 mesh over the die
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 6.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 6.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the stacked cuts above M6 as the kit's rules need, since the
# default via arrays break V6 and V8 spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop M7 straps onto each slice's M6 supply pins
define_pdn_grid -macro -cells pwt_slice -name slice -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid slice -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.7
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slice -layers {M7 M8}

# Feed each register file through a dense grid of its own
# A register file draws about 10 mA, which one M5 strap and the sparse M7
# straps of the west strip could not carry (13.9% drop in top-route-1). The
# macro grid replaces the core straps over it, so it needs its own M7 straps
# up to the M8 mesh.
define_pdn_grid -macro -cells fakeregfile_128x64 -name regfile -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.0
add_pdn_stripe -grid regfile -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid regfile -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset 0.8
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
add_pdn_connect -grid regfile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfile -layers {M7 M8}
