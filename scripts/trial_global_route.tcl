# ----------------------------------------------------------------------
# trial_global_route.tcl
# Global routing of the placement, to judge a floorplan
# ----------------------------------------------------------------------
#
# openroad -exit scripts/trial_global_route.tcl
# Reads BUILD/place/3_place.odb, or TRIAL_DB, and writes
# BUILD/reports/trial_congestion.rpt.

set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file [expr {[info exists ::env(TRIAL_DB)] ? $::env(TRIAL_DB) : "$build/place/3_place.odb"}]
set report  $build/reports/trial_congestion.rpt
file mkdir $build/reports
file delete $report

read_db $db_file
source flow/routing_layers.tcl

# A run that ends with overflow still writes its congestion report, so the
# overflow is judged from the router's own summary below.
# The clock nets are left out, since their trees are not built yet.
global_route -congestion_iterations 30 -congestion_report_file $report -allow_congestion -verbose \
    -skip_large_fanout_nets 500
