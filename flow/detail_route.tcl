# ----------------------------------------------------------------------
# detail_route.tcl
# Fresh global route when the stored guides are congested
# ----------------------------------------------------------------------

# The global-route stage's repairs and antenna diodes are routed
# incrementally, and those routes cannot move the nets already in place.
# They left 61,143 of 368,405 guides congested, which the flow refuses to
# route. The whole design is then routed globally again here, with every
# cell in place, before the detailed router starts.
if {![grt::have_routes]} {
    set flow_dir [file dirname [info script]]
    source $flow_dir/routing_layers.tcl
    source $flow_dir/global_route.tcl
    global_route -congestion_iterations 30 -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_detail_route.rpt
}
