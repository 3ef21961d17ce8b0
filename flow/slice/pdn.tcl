# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
# The top's M7 lands on the M6 straps anywhere over the slice.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the memories' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_128x64 fakeram_32x46} -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
