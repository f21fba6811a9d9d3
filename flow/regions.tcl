# ----------------------------------------------------------------------
# regions.tcl
# Registers beside block pins
# ----------------------------------------------------------------------

# Sourced after sram_registers.tcl, whose nearest_spot and used it reuses.
# The global placer's hard regions were tried for the set buffers and the
# west column and did not converge (run record of the revision's first
# placement), so the units are steered by the registers fixed beside the
# pins they serve.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# The push output registers beside the north pins, and the reset
# synchronizers beside the west-edge reset pins. They are fixed only to
# steer global placement, as the SRAM port registers are.
proc port_register {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 964 "regions.tcl: no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master findMTerm CLK] ne "NULL"} {
            return [list [$iterm getInst] [$bterm getBBox]]
        }
    }
    utl::error FLW 965 "regions.tcl: $port has no register on its net"
}

set pinned 0
set pin_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^push_(valid|data|track|beat|commit)} [$bterm getName]]} {
        lappend pin_ports [$bterm getName]
    }
}
foreach port $pin_ports {
    lassign [port_register $port] inst box
    set width [[$inst getMaster] getWidth]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$core yMax] - [[$inst getMaster] getHeight]}]
    set spot [nearest_spot $x $y $width]
    if {$spot eq ""} {
        utl::error FLW 966 "regions.tcl: no free site beside $port"
    }
    lassign $spot sx sy orient
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    dict lappend used $sy [list $sx [expr {$sx + $width}]]
    incr pinned
}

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
