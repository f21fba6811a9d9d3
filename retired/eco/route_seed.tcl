# ----------------------------------------------------------------------
# route_seed.tcl
# The ECO round with a seeded net order for its router
# ----------------------------------------------------------------------
# Runs eco/eco.tcl with -or_seed ECO_ROUTE_SEED on every detailed_route
# call. Reason: on R92's final database the round's router stopped after
# its fourth iteration with DRT-0206 (checkConnectivity error) on
# u_push/_0891_, in the middle band above COEF0 (runs/eco_r92.rst), and it
# repeats at a fixed thread count. The seed changes the order in which the
# router takes up the nets again. The route_fix stage runs eco/eco.tcl
# without it.
if {![info exists ::env(ECO_ROUTE_SEED)]} {
    utl::error FLW 829 "route_seed.tcl: ECO_ROUTE_SEED is not set"
}
rename ::detailed_route ::eco_detailed_route_unseeded
proc ::detailed_route {args} {
    uplevel 1 [list ::eco_detailed_route_unseeded {*}$args -or_seed $::env(ECO_ROUTE_SEED)]
}
source [file join [file dirname [info script]] eco.tcl]
