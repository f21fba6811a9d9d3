# ----------------------------------------------------------------------
# row_edges.tcl
# The north band's and the upper macro row's south edges, in um
# ----------------------------------------------------------------------
# EDGE_DB=DB openroad -exit scripts/row_edges.tcl prints
# "row_edges NORTH_Y UPPER_Y": one 10 um halo above ACC0's north face, and
# ACC0's south face. A database without ACC0 stops with an error.
read_db $::env(EDGE_DB)
set block [ord::get_db_block]
set acc0 [$block findInst u_acc0.u_macro]
if {$acc0 eq "NULL"} {
    puts "row_edges.tcl: no u_acc0.u_macro in $::env(EDGE_DB)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set box [$acc0 getBBox]
puts [format "row_edges %.2f %.2f" [expr {double([$box yMax]) / $dbu + 10.0}] [expr {double([$box yMin]) / $dbu - 1.0}]]
