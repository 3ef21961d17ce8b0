# Placement picture

# Load the database and show only cells, macros and pins
read_db $::env(PICTURE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# Save the die at a fixed width
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
exit
