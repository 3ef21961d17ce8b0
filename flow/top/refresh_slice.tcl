# Top database with the final slice abstract

# Rebuild the database from its DEF with the slice's final LEF
# ORFS reads the slice's LEF only when it makes the database from the
# netlist, and the abstract's obstructions follow the placed cells' extent,
# which moved by 0.14 um between two slice routings. The GDS does not change,
# since the slice's own layout replaces the abstract there, so drc and lvs
# judge whether the top's wires keep clear of the slice.
set results $::env(RESULTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_final.def

# Connect every supply pin again
# The DEF keeps no global connection rules, and an ECO round that starts
# from this database refills the rows and connects the fill by those rules:
# without them 139,706 fill cells of top-eco-9's second round were left on
# no supply (signoff-top-5, grid).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "refresh_slice: [llength [[ord::get_db_block] getInsts]] instances, [llength [[ord::get_db_block] getNets]] nets from 6_final.def"

# Keep the replaced database beside the new one
write_db $results/6_final_refreshed.odb
file rename -force $results/6_final.odb $results/6_final_old_abstract.odb
file rename -force $results/6_final_refreshed.odb $results/6_final.odb
