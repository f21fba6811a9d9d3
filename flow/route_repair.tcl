# ----------------------------------------------------------------------
# route_repair.tcl
# Detailed routing continued on the routed database
# ----------------------------------------------------------------------
# Sourced before fill-cell placement (PRE_FILLCELL_TCL of the route_repair
# stage) on the routed database of the route stage. The route stage stops
# the detailed router after four iterations (20,835 violations in R23),
# and the router continues here from those wires: in run R25 the same
# continuation went from 21,892 to 3,557 violations in six iterations,
# the first three of which repeat the router's first passes and change
# little. Six iterations (0 to 5) take about 50 minutes at 12 threads, the
# later ones slowed by a long tail; more wait for a working session of
# their own. The router stops early once no violation is left.
set flow_dir [file dirname [info script]]
source $flow_dir/routing_layers.tcl

set iterations [expr {[info exists ::env(ROUTE_REPAIR_ITERATIONS)] ? $::env(ROUTE_REPAIR_ITERATIONS) : 5}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_repair.log \
    -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
