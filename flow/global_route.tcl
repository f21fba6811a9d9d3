# ----------------------------------------------------------------------
# global_route.tcl
# Routing capacity and tie-cell padding before global routing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

# With the tree built, a 20% reduction on every layer left the router
# above 20,000 overflowing tracks round after round, while met3 and met4
# stayed a third used. Without the reduction, 423 tracks overflowed, most
# of them at the lower macros' west faces, which the detailed router
# resolves. The placer keeps the 20% that the floorplan sets.
set_global_routing_layer_adjustment met1-met4 0.0
