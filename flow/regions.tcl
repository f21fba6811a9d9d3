# ----------------------------------------------------------------------
# regions.tcl
# Registers beside block pins
# ----------------------------------------------------------------------

# Sourced after sram_registers.tcl, whose nearest_spot and used it reuses.
# The global placer's hard regions were tried for the set buffers and the
# west column and did not converge (run record R27), so the units are
# steered by the registers fixed beside the pins they serve.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# The reset synchronizers beside the west-edge reset pins. They are fixed
# only to steer global placement, as the SRAM port registers are. The push
# output registers are left to the placer: fixed at the north pins in R27,
# they drew a quarter of the set buffers into the north band.
set pinned 0
foreach {sync port} {u_core_reset_sync core_rst_n u_apb_reset_sync apb_presetn} {
    set box [[$block findBTerm $port] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [$core xMin]
    foreach inst [$block getInsts] {
        if {![string match "$sync*" [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
        set width [[$inst getMaster] getWidth]
        set spot [nearest_spot [expr {$x + $width}] $y $width]
        if {$spot eq ""} {
            utl::error FLW 967 "regions.tcl: no free site for [$inst getName]"
        }
        lassign $spot sx sy orient
        $inst setOrient $orient
        $inst setLocation $sx $sy
        $inst setPlacementStatus FIRM
        dict lappend used $sy [list $sx [expr {$sx + $width}]]
        incr pinned
    }
}
utl::info FLW 968 "regions.tcl: $pinned registers fixed beside block pins"

# ----------------------------------------------------------------------
# Accumulator results below their ACC columns
# ----------------------------------------------------------------------
# A slice's update_acc register feeds both its own update, in the middle
# band, and the ACC write register fixed at the macro's north face. Left
# to the placer in R27, many drifted into the channels and the north band,
# so the row crossed the macro row twice. Each is fixed 30 um below the
# macro's south face, under the read pin of the same bit, where its slice
# stands.
set below [expr {round(30.0 * [$block getDbUnitsPerMicron])}]
set anchored 0
foreach inst [$block getInsts] {
    if {![regexp {^u_slice([0-3])/update_acc\\?\[(\d+)\\?\]} [$inst getName] -> slot bit]} continue
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    set row_bit [expr {24 * $slot + $bit}]
    set macro [$block findInst u_acc[expr {$row_bit / 32}].u_macro]
    set pin [$macro findITerm dout1\[[expr {$row_bit % 32}]\]]
    if {$macro eq "NULL" || $pin eq "NULL"} {
        utl::error FLW 969 "regions.tcl: no ACC read pin for [$inst getName]"
    }
    lassign [$pin getAvgXY] found x y
    set width [[$inst getMaster] getWidth]
    set spot [nearest_spot $x [expr {[[$macro getBBox] yMin] - $below}] $width]
    if {$spot eq ""} {
        utl::error FLW 970 "regions.tcl: no free site below [$macro getName]/dout1 for [$inst getName]"
    }
    lassign $spot sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    dict lappend used $sy [list $sx [expr {$sx + $width}]]
    incr anchored
}
if {$anchored != 96} {
    utl::error FLW 971 "regions.tcl: $anchored accumulator result registers found, 96 expected"
}
utl::info FLW 972 "regions.tcl: $anchored accumulator result registers fixed below their ACC columns"
