# ----------------------------------------------------------------------
# row_edges.tcl
# The north band's and the upper macro row's south edges, in um
# ----------------------------------------------------------------------
# EDGE_DB=DB openroad -exit scripts/row_edges.tcl prints
# "row_edges NORTH_Y UPPER_Y": one 10 um halo above ACC0's north face, and
# ACC0's south face, and "row_budgets NORTH MIDDLE": each band's crossing
# budget, 60% of its met3 tracks at a 0.68 um pitch (specification
# section 9.2), with the north band from ACC0's north face to the core's
# top and the middle band from the lower row's top to ACC0's south face.
# A database without ACC0 or COMMIT stops with an error.
read_db $::env(EDGE_DB)
set block [ord::get_db_block]
set acc0 [$block findInst u_acc0.u_macro]
if {$acc0 eq "NULL"} {
    puts "row_edges.tcl: no u_acc0.u_macro in $::env(EDGE_DB)"
    exit 1
}
set commit [$block findInst u_commit.u_macro]
if {$commit eq "NULL"} {
    puts "row_edges.tcl: no u_commit.u_macro in $::env(EDGE_DB)"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set box [$acc0 getBBox]
puts [format "row_edges %.2f %.2f" [expr {double([$box yMax]) / $dbu + 10.0}] [expr {double([$box yMin]) / $dbu - 1.0}]]
set north  [expr {double([[$block getCoreArea] yMax] - [$box yMax]) / $dbu}]
set middle [expr {double([$box yMin] - [[$commit getBBox] yMax]) / $dbu}]
puts [format "row_budgets %d %d" [expr {int(0.6 * floor($north / 0.68))}] [expr {int(0.6 * floor($middle / 0.68))}]]
