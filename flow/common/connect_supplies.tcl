# Supply connections of late cells

# Tie the supply pins of the buffers that repair added after the power grid
# The connection rules come from the grid script and live in the database.
global_connect
