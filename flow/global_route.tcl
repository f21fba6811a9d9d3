# ----------------------------------------------------------------------
# global_route.tcl
# Tie-cell padding before global routing, and the route with overflow
# ----------------------------------------------------------------------

# The capacity reductions of flow/routing_layers.tcl hold here too, and
# the router runs without -allow_congestion, so an overflow stops the
# stage before detailed routing.
source [file join [file dirname [info script]] padding.tcl]

# ADE_ROUTE_OVERFLOW = 1 (flow/config.mk) lets the stage go on to detailed
# routing with the overflow that the router leaves. The gate before
# detailed routing is judged apart from the flow, by
# scripts/gate_report.sh, which never allows congestion. The router's
# command sets its overflow mode and its iteration count anew at every
# call, -start_incremental and -end_incremental included, and the flow's
# own incremental calls give neither (with the defaults, an incremental
# call after R73's repair ran 50 iterations on one thread for over 38
# minutes and then stopped with GRT-0116). Each call therefore gets
# -allow_congestion unless it names it. The full route keeps its 30
# iterations; an incremental call gets 3, since it reroutes only the nets
# that changed, and the antenna repair's own reroutes, which take the
# last call's setting, ran over 25 minutes each on one thread at 30 (R73).
if {[info exists ::env(ADE_ROUTE_OVERFLOW)] && $::env(ADE_ROUTE_OVERFLOW)} {
    if {[info commands ::ade_global_route] eq ""} {
        rename ::global_route ::ade_global_route
        proc ::global_route {args} {
            if {"-start_incremental" ni $args} {
                if {"-allow_congestion" ni $args} {
                    lappend args -allow_congestion
                }
                if {"-congestion_iterations" ni $args} {
                    if {"-end_incremental" in $args} {
                        lappend args -congestion_iterations 3
                    } else {
                        lappend args -congestion_iterations 30
                    }
                }
            }
            utl::info FLW 995 "global_route.tcl: global_route $args"
            uplevel 1 [list ::ade_global_route {*}$args]
        }
    }
    utl::warn FLW 996 "global_route.tcl: ADE_ROUTE_OVERFLOW is set; global routing goes on with overflow"
}

# The stock repair after global routing (repair_design, then setup and
# hold repair on the global route's parasitics, each followed by
# legalization and an incremental route) runs here, where the flow's
# configuration skips it (SKIP_INCREMENTAL_REPAIR = 1 in flow/config.mk,
# from R73, when each incremental call ran the router's 50 iterations).
# Reason: with no repair after the tree stage, R79's sign-off found 19
# capacitance misses (920.6 fF against 353.4 at slow), a clock-pin slew of
# 1,903.5 ps and a setup slack of -3.355 ns on the finished routing,
# where the tree stage's repair had left +0.206 ns on placement
# estimates; the global route's detours are the first point at which the
# repair sees them. The incremental calls now get 3 iterations each (the
# wrapper above). ADE_GRT_REPAIR = 0 restores the skip.
if {![info exists ::env(ADE_GRT_REPAIR)] || $::env(ADE_GRT_REPAIR)} {
    set ::env(SKIP_INCREMENTAL_REPAIR) 0
    utl::info FLW 959 "global_route.tcl: repair after global routing on (ADE_GRT_REPAIR)"
}
