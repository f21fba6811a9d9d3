# ----------------------------------------------------------------------
# post_cts.tcl
# Constraints again after the clock tree, then repair
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(ADE_SDC)

repair_timing_helper
detailed_placement
