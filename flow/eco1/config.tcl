# ECO settings

# Start and patch
set eco_start $::env(MDA_ECO_START)
set eco_patch $::env(MDA_ECO_PATCH)
set eco_prefix eco1_

# Placement of the new cells
# Detailed placement may move a new cell this far from its start.
set eco_max_displacement 40
