# ----------------------------------------------------------------------
# post_cts.tcl
# Constraints again and repair after the tree
# ----------------------------------------------------------------------

# The trees are built and balanced by the tree builder alone, with no
# cells added after it. The clock gates stand in the region of the
# registers they drive, so each gated branch is local.
set ::clock_tree_built 1
source $::env(ADE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
