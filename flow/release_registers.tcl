# ----------------------------------------------------------------------
# release_registers.tcl
# SRAM port registers released after global placement
# ----------------------------------------------------------------------

# The port registers are fixed only to steer global placement. The
# placer's timing mode resizes them in place, which can leave a wider cell
# over a tap, so they are released here and legalized with the rest. Taps
# stay LOCKED, so only the registers and the column buffers of
# channel_feedthrough.tcl are FIRM standard cells.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "FIRM"} continue
    $inst setPlacementStatus PLACED
    incr released
}
utl::info FLW 956 "release_registers.tcl: $released port registers released for legalization"
