# ----------------------------------------------------------------------
# cut_report_edit.tcl
# Bad placements for the crossing report's negative test
# ----------------------------------------------------------------------
# EDIT_IN=DB EDIT_OUT=DB EDIT_CASE=low_core|no_acc0 openroad -exit tests/cut_report_edit.tcl
read_db $::env(EDIT_IN)
set block [ord::get_db_block]

switch $::env(EDIT_CASE) {
    low_core {
        # North band cut to 20 um above ACC0, a budget of 17 nets
        set top [expr {[[[$block findInst u_acc0.u_macro] getBBox] yMax] + 20 * [$block getDbUnitsPerMicron]}]
        set core [$block getCoreArea]
        $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] $top]
    }
    no_acc0 {
        odb::dbInst_destroy [$block findInst u_acc0.u_macro]
    }
    default {
        puts "cut_report_edit.tcl: unknown case $::env(EDIT_CASE)"
        exit 1
    }
}
write_db $::env(EDIT_OUT)
