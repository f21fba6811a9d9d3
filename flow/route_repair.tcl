# ----------------------------------------------------------------------
# route_repair.tcl
# Detailed routing continued on the routed database
# ----------------------------------------------------------------------
# Sourced before fill-cell placement (PRE_FILLCELL_TCL of the route_repair
# stage) on the routed database of the route stage. The route stage stops
# the detailed router after four iterations (20,835 violations in R23),
# and the router continues here from those wires: in run R25 the same
# continuation went from 21,892 to 5,992 violations in five iterations.
# The router stops early once no violation is left.
set flow_dir [file dirname [info script]]
source $flow_dir/routing_layers.tcl

set iterations [expr {[info exists ::env(ROUTE_REPAIR_ITERATIONS)] ? $::env(ROUTE_REPAIR_ITERATIONS) : 20}]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_repair.log \
    -droute_end_iter $iterations -verbose 1 -drc_report_iter_step 5
check_antennas -report_file $::env(REPORTS_DIR)/route_repair_antennas.log
