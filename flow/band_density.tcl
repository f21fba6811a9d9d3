# ----------------------------------------------------------------------
# band_density.tcl
# Density caps over the bands for the global placer
# ----------------------------------------------------------------------

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set dbu      [$block getDbUnitsPerMicron]
set halo_dbu [expr {round(10.0 * $dbu)}]

# After its repairs, the placer's timing mode raises its target density
# to between 0.65 and 0.73. With 85% of the north band's sites open, its
# densest 50 um bin still reached 68.9% at placement in R27, and the west
# column and the middle band, with no cap, reached 84.6% and 79.3%, against
# the specification's 65% and 70%. Partial blockages open a share of the
# sites of each band to the global placer (ADE_BAND_KEEP of
# flow/floorplan.mk): at 80% it holds a band between 0.80 x 0.65 = 52% and
# 0.80 x 0.73 = 58% before legalization, at 70% between 46% and 51%. With
# the column buffers, 70% took the global route's overflow from 11,637
# (80%, R40) to 6,437 (R41), and 60% over the middle band alone (with
# 105 um channels) to 5,268 (R43); with the taller middle band of R51
# on, 55% there left 1,143 (R54). They are soft, so legalization, the
# resizer and the tree builder ignore them.
# They are laid just before global placement, because the macro placer of
# the floorplan stage counts them against its area and stops.
set band_keep   [expr {double($::env(ADE_BAND_KEEP))}]
set middle_keep [expr {double($::env(ADE_MIDDLE_KEEP))}]
set acc0_box [[$block findInst u_acc0.u_macro] getBBox]
set coef0_box [[$block findInst u_coef0.u_macro] getBBox]
set north_y0 [expr {[$acc0_box yMax] + $halo_dbu}]
set bands [list \
    north       [list [$core xMin] $north_y0 [$core xMax] [$core yMax]] \
    west_column [list [$core xMin] [$acc0_box yMin] [expr {[$acc0_box xMin] - $halo_dbu}] [$acc0_box yMax]] \
    middle      [list [$core xMin] [expr {[$coef0_box yMax] + $halo_dbu}] [$core xMax] [expr {[$acc0_box yMin] - $halo_dbu}]]]
foreach {name box} $bands {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
    $blockage setMaxDensity [expr {$name eq "middle" ? $middle_keep : $band_keep}]
}
utl::info FLW 917 [format "band_density.tcl: north band from %.2f um; the placer fills at most %.0f%% of the sites of the north band and the west column and %.0f%% of the middle band" \
    [expr {double($north_y0) / $dbu}] $band_keep $middle_keep]
