# ECO settings

# Start, patch and names
set eco_start $::env(MDA_ECO_START)
set eco_patch $::env(MDA_ECO_PATCH)
set eco_prefix $::env(MDA_ECO_PREFIX)

# Placement of the new cells
# Detailed placement may move a new cell this far from its start.
set eco_max_displacement 40

# Pin register strips
# New flops of a port module go to the strip on its side of the slices,
# south below them and north above them, as the floorplan puts the port
# modules' pin registers.
set eco_strips {u_south_port. south u_north_port. north}
