# Constraints of one sign-off mode

set ::clock_tree_built 1
source flow/common/setup.tcl
read_db $build/final.odb

# Read the constraints on the final extraction
# The port delays count from the register whose clock arrives nearest the
# mean, and that register is picked on the routes that sign-off times.
read_spef $build/final.spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# Write them as the mode resolves them
set mode $::env(SIGNOFF_MODE)
file mkdir $build/views
write_sdc $build/views/${design}_$mode.sdc
puts "wrote the $mode constraints of $design"
