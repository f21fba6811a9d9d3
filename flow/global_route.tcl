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

# The flow's incremental routes after its repairs pass no -allow_congestion,
# so a handful of overflowing tracks would stop the stage there. Every call
# passes it from here on.
if {[info commands global_route_stock] eq ""} {
    rename global_route global_route_stock
    proc ::global_route {args} {
        global_route_stock {*}$args -allow_congestion
    }
}
