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

# ----------------------------------------------------------------------
# Per-macro port controls beside their macro
# ----------------------------------------------------------------------
# Each ACC and COEF macro has its own write select, clear and sweep
# registers and its own clock gate for each port. They drive the port
# registers fixed at that macro's face but no macro pin, so the placer put
# them in the middle band in R31, and their fanout crossed the macro row.
# Each is fixed beside its macro's address pin of the same port.
set controls 0
foreach inst [$block getInsts] {
    if {![regexp {^u_(combine|update)\.g_port([01])\\?\[(\d)\\?\]\.} [$inst getName] -> unit port macro_index]} continue
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL"} continue
    set group [expr {$unit eq "combine" ? "u_acc" : "u_coef"}]
    set macro [$block findInst $group$macro_index.u_macro]
    set pin [$macro findITerm addr${port}\[0\]]
    if {$macro eq "NULL" || $pin eq "NULL"} {
        utl::error FLW 973 "regions.tcl: no address pin for [$inst getName]"
    }
    lassign [pin_target $pin [$master getWidth] [$master getHeight]] x y
    set spot [nearest_spot $x $y [$master getWidth]]
    if {$spot eq ""} {
        utl::error FLW 974 "regions.tcl: no free site beside [$macro getName] for [$inst getName]"
    }
    lassign $spot sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    dict lappend used $sy [list $sx [expr {$sx + [$master getWidth]}]]
    incr controls
}
if {$controls == 0} {
    utl::error FLW 975 "regions.tcl: no per-macro port control found"
}
utl::info FLW 976 "regions.tcl: $controls per-macro port controls fixed beside their macros"
