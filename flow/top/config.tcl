# Top settings by stage

# Global placement
set place_density 0.62

# Clock tree
# The slices stay on the tree, which balances the spine's registers against
# the insertion delay that the slices' timing views give at their clock pins.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_detached_masters {}
set clock_macro_buffer BUFx4_ASAP7_75t_L
set clock_balanced {clk axi_clk}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 15

# The port strips are long and thin, so leaf clusters are bounded in size and
# diameter. Unbounded, one leaf ran 60 um along the south strip and its clock
# slew reached 64 ps at the typical corner, over the limit of 60.
set clock_tree_options {-sink_clustering_enable -sink_clustering_max_diameter 30 -sink_clustering_size 20}

# Repair behind the tree, at the slow and the fast corner
# Hold keeps 12 ps in hand. The spine's scan chains hold most of its hold
# ends, and detailed routing took up to 7 ps from the hold slack that global
# routing left on chains between gated branches, so 5 ps ended at -0.3 ps.
set setup_margin 20
set hold_margin 12

# Global routing
set routing_adjustment 0.25

# Timing ECO on the routed layout
# The ECO repairs what extraction shows below these slacks, at both corners.
# In run r17 sign-off read 3.5 ps less setup slack than the flow's final
# report and 0.9 ps more hold, and flat timing read up to 6 ps less hold
# inside a slice than the slice alone.
set eco_setup_target 10
set eco_hold_target 3

# Fill
# Each threshold flavour brings its own fillers, which match the implant of
# the cells beside them.
set filler_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Final layout
set final_stage 15_eco

# Checks
# The slices stand as R0, MX, MY and R180.
set macro_orients {R0 MX MY R180}
