# Top placed picture

# Load the placed database
read_db $::env(TOP_PICTURE_ODB)

# Show macros, pins and the cell density, without the supply mesh
save_image -width 1200 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(TOP_PICTURE)
puts "picture: wrote $::env(TOP_PICTURE)"
