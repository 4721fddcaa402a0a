# Top settings by stage

# Global placement
set place_density 0.62

# Checks
# The slices stand as R0, MX, MY and R180.
set macro_orients {R0 MX MY R180}
