# Slice flow settings that break the floorplan rules

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
