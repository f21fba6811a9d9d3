# ----------------------------------------------------------------------
# post_global_place.tcl
# Scan stitching and placement checks after global placement
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/scan_chains.tcl
source $flow_dir/place_check.tcl
