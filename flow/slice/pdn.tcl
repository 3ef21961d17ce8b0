# Slice power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps
# The top's M7 lands on the M6 straps anywhere over the slice.
# Over the logic the M5 straps stand 10.8 um apart. At 5.4 um the stacked
# vias from the M2 rails to M5 cut an M4 track every 2.7 um along each row
# and crowded the M2 pin access (slice-route-2: 4,050 M2 end-of-line
# keep-out faults in the first detailed pass). The rails' own drop over
# 5.4 um is a fraction of a millivolt, so the wider pitch costs no IR margin.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3

# Add an M5 strap pair at each rail end that a memory halo cut off from the
# 10.8 um straps (x 16.6, 28.1, 62.6 and 73.2 um, beside the memories).
# In signoff-slice-3 the worst drops sat on these 18 nm M1/M2 rails up to 7.8 um
# from a strap, under the memory clock buffers (VSS 12.4 mV at clkbuf_memory_3,
# 8.4 mV at clkbuf_memory_5), while the memories themselves read 4.5 mV.
# With these pairs both rails peak at the address memories' 4.5 mV (0.64% and
# 0.65% against 1.77% and 1.27%), and M6 and the supply pins are unchanged.
foreach offset {15.52 27.0 61.52 72.12} {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Every memory has M5 straps of its own, 2.16 um apart over its whole
# outline, joined to its M4 supply bars below and to the M6 straps above.
# With the core grid alone, the north-east address memory's bars met one
# strap pair, and the drop along the bars gave 1.91% (signoff-slice-2).
# The memories block M1 to M4 only, so these straps take M5 tracks that
# signals crossing the memories could use, about one in seven.
define_pdn_grid -name memories -voltage_domains CORE -macro -grid_over_boundary \
  -cells {fakeram_256x128 fakeram7_128x64 fakeram_32x46} -halo {2 2 2 2}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
