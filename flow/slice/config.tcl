# Slice settings by stage

# Global placement
# Cells fill about 30% of the rows beside the macros, so a target density
# above that keeps the logic together near the pins and the memories.
set place_density 0.62

# Clock tree
# Clock wires are estimated on M5, where they run. The memories' clock pins
# and the clock gates that drive them leave the tree builder and are hung on
# the register tree after it.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_detached_masters {fakeram_256x64 fakeregfile_64x64}
set clock_macro_buffer BUFx4_ASAP7_75t_L
set clock_macro_gate ICGx4_ASAP7_75t_L
set clock_gate_inset 2.0
set clock_balanced {clk}
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_step 15

# Repair behind the tree, at the slow and the fast corner
# Hold keeps 15 ps in hand for the spread between the estimates and the
# extracted routes and for the few ps a block loses once timed in the top.
set setup_margin 20
set hold_margin 15

# Global routing
set routing_adjustment 0.25

# Fill
# Each threshold flavour brings its own fillers, which match the implant of
# the cells beside them.
set filler_cells {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5}

# Checks
# Macro pins face logic only as R0 (east column) or MY (west column).
set macro_orients {R0 MY}
