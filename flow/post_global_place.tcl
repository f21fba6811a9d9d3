# ----------------------------------------------------------------------
# post_global_place.tcl
# Scan stitching, placement checks and column buffers after global
# placement
# ----------------------------------------------------------------------

set flow_dir [file dirname [info script]]
# The column buffers come first, since their second placement moves the
# cells that the chains are stitched by; a last round then leads the
# chain nets that cross the upper row.
# The column buffers keep their variables in a namespace of their own,
# apart from the hook's, which scan_chains.tcl shares as globals.
if {$::env(ADE_COLUMN_BUFFERS)} {
    namespace eval ::ade_columns [list source $flow_dir/channel_feedthrough.tcl]
}
source $flow_dir/scan_chains.tcl
if {$::env(ADE_COLUMN_BUFFERS)} {
    namespace eval ::ade_columns [list set ft_round 2]
    namespace eval ::ade_columns [list source $flow_dir/channel_feedthrough_round.tcl]
}
source $flow_dir/place_check.tcl
