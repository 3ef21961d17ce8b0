# Layout picture

# Load the database and show cells, macros and pins
read_db $::env(PICTURE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# Show the signal and clock wiring of a routed layout
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible true
}

# Save the die at a fixed width
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
puts "picture: $::env(PICTURE_PNG)"
exit
