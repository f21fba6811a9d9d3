# ----------------------------------------------------------------------
# post_global_place.tcl
# Scan stitching, placement checks and column buffers after global
# placement
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
source $flow_dir/scan_chains.tcl
source $flow_dir/place_check.tcl
if {$::env(ADE_COLUMN_BUFFERS)} {
    source $flow_dir/channel_feedthrough.tcl
}
