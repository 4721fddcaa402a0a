# Slice settings by stage

# Global placement
# Cells fill about 30% of the rows beside the macros, so a target density
# above that keeps the logic together near the pins and the memories.
set place_density 0.62

# Checks
# Macro pins face logic only as R0 (east column) or MY (west column).
set macro_orients {R0 MY}
