# ----------------------------------------------------------------------
# global_route.tcl
# Tie-cell padding before global routing
# ----------------------------------------------------------------------

# The capacity reductions of flow/routing_layers.tcl hold here too, and
# the router runs without -allow_congestion, so an overflow stops the
# stage before detailed routing.
source [file join [file dirname [info script]] padding.tcl]
