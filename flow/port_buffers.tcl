# ----------------------------------------------------------------------
# port_buffers.tcl
# A buffer beside each output pin whose driver stands far from it
# ----------------------------------------------------------------------
# The eco_trim stage's last layout step (Makefile), on its routed
# database before the views are written. For each output port whose
# driving cell stands more than PORT_BUFFER_DISTANCE um (Manhattan) from
# the pin, a buffer (PORT_BUFFER_MASTER) is placed beside the pin: the
# driver and the net's other loads move to a new net that the buffer
# takes in, and the port's own net keeps its name and holds the buffer's
# output and the pin. Both nets are routed again by the detailed router
# with every other wire in place.
#
# Reason: the hand-off view of the ECO on R95 modelled push_data[59]'s
# own wire (0.276 pF from place8770, 1,059 um from the pin, to the pin)
# as pin capacitance, and linear interpolation between its arc's load
# points 0.181 and 0.792 pF read the arc 18.0 ps short of flat timing at
# slow, against the view check's 15 ps (runs/eco_r95.rst). Every other
# output's driver stands within 388 um of its pin.
#
# Environment: PORT_IN, PORT_OUT (databases), PORT_DRC (the router's
# report); PORT_BUFFER_DISTANCE (600 by default), PORT_BUFFER_MASTER
# (sky130_fd_sc_hd__buf_8 by default).
foreach name {PORT_IN PORT_OUT PORT_DRC} {
    if {![info exists ::env($name)]} {
        utl::error FLW 830 "port_buffers.tcl: $name is not set"
    }
}
set flow_dir [file dirname [info script]]
set pb_limit  [expr {[info exists ::env(PORT_BUFFER_DISTANCE)] ? $::env(PORT_BUFFER_DISTANCE) : 600}]
set pb_master_name [expr {[info exists ::env(PORT_BUFFER_MASTER)] ? $::env(PORT_BUFFER_MASTER) : "sky130_fd_sc_hd__buf_8"}]

read_db $::env(PORT_IN)
source $flow_dir/routing_layers.tcl
source $flow_dir/macro_keepout.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pb_master [[ord::get_db] findMaster $pb_master_name]
if {$pb_master eq "NULL"} {
    utl::error FLW 831 "port_buffers.tcl: no master $pb_master_name"
}

proc pb_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Outputs whose driver stands beyond the limit
set pb_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set net [$bterm getNet]
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lappend drivers $term
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 832 "port_buffers.tcl: output [$bterm getName] has [llength $drivers] drivers"
    }
    lassign [pb_center [$bterm getBBox]] px py
    lassign [pb_center [[[lindex $drivers 0] getInst] getBBox]] dx dy
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    if {$distance > $pb_limit} {
        lappend pb_ports [list $bterm $net $distance]
    }
}
utl::info FLW 833 "port_buffers.tcl: [llength $pb_ports] output ports with their driver over $pb_limit um from the pin"

if {[llength $pb_ports] > 0} {
    # fill cells out, placed again at the end with the masters the input used
    set pb_fill_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $pb_fill_masters} {
            lappend pb_fill_masters [$master getName]
        }
    }
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set core [$block getCoreArea]
    set index 0
    set pb_nets {}
    foreach entry $pb_ports {
        lassign $entry bterm net distance
        set inner [odb::dbNet_create $block port_buffer_net_$index]
        foreach term [$net getITerms] {
            $term disconnect
            $term connect $inner
        }
        set buffer [odb::dbInst_create $block $pb_master port_buffer_$index]
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
        # beside the pin, inside the core
        lassign [pb_center [$bterm getBBox]] px py
        set x [expr {min(max($px, [$core xMin]), [$core xMax] - [$pb_master getWidth])}]
        set y [expr {min(max($py, [$core yMin]), [$core yMax] - [$pb_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend pb_nets $net $inner
        utl::info FLW 834 "port_buffers.tcl: [$bterm getName], driver [format %.1f $distance] um away: [$buffer getName] beside the pin"
        incr index
    }
    source $flow_dir/padding.tcl
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    global_connect

    # Route with the face nets written FIXED, as in flow/route_clean.tcl
    set fa_wire_type FIXED
    set fa_fix_all 1
    source $flow_dir/face_access.tcl
    ade_macro_keepout_create
    global_route -allow_congestion -congestion_iterations 30
    detailed_route -output_drc $::env(PORT_DRC) -verbose 1
    ade_macro_keepout_remove
    set fa_wire_type ROUTED
    source $flow_dir/face_access.tcl
    source $flow_dir/face_rows.tcl
    filler_placement $pb_fill_masters
    check_placement

    foreach net $pb_nets {
        if {[$net getWire] eq "NULL"} {
            utl::error FLW 835 "port_buffers.tcl: no wire on net [$net getName] after the router"
        }
    }
    set markers 0
    set report [open $::env(PORT_DRC)]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type*" [string trim $line]]} { incr markers }
    }
    close $report
    utl::info FLW 836 "port_buffers.tcl: $markers violations in the router's report"
    check_antennas
}
write_db $::env(PORT_OUT)
