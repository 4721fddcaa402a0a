# ECO settings

# Start and patch
set eco_start $::env(MDA_ECO_START)
set eco_patch $::env(MDA_ECO_PATCH)
set eco_prefix eco1_

# Placement of the new cells
# A new cell starts at the mean of the cells it connects to. Nets wider than
# this are left out of the mean, since a reset or enable tree says nothing
# about where a cell belongs.
set eco_mean_fanout 16

# Detailed placement may move a new cell this far from its start.
set eco_max_displacement 40
