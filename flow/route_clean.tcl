# ----------------------------------------------------------------------
# route_clean.tcl
# The last detailed-route violations, rerouted on the routed database
# ----------------------------------------------------------------------
# The route_clean stage's script (Makefile), run by OpenROAD on the
# route_repair stage's database (its copy in build/route_repair, which
# no later stage writes) and writing the flow's 5_route.odb for the final
# stage.
#
# The nets that the route_repair stage's last detailed-route report names
# are taken out with their wires, the design is routed again globally for
# fresh guides, and the detailed router routes those nets from the wires
# of all the others, to its own end. Reason: the violations that the
# route_repair stage leaves are nets that the global route led over a
# macro, where its overflow lay, and that the detailed router keeps to
# those guides: in R79, ten shorts with the macros' obstructions on four
# nets (two clock nets over COEF0 and ACC1, two COEF1 data nets over
# COEF1) after 64 iterations. Taken out and routed again from fresh
# guides with every other wire in place, the four were routed with no
# violation (runs/route_r79.rst). The face nets are written FIXED for the
# router and ROUTED at the end, as in flow/route_repair.tcl, and the face
# pins that the repair leaves are led out by met3 in their own rows
# (flow/face_rows.tcl).
#
# Environment: CLEAN_IN, CLEAN_OUT (databases), CLEAN_REPORT (the
# route_repair stage's last detailed-route report), CLEAN_DRC (this
# stage's report), CLEAN_ANTENNA (antenna report), CLEAN_THREADS.
foreach name {CLEAN_IN CLEAN_OUT CLEAN_REPORT CLEAN_DRC CLEAN_ANTENNA} {
    if {![info exists ::env($name)]} {
        utl::error FLW 938 "route_clean.tcl: $name is not set"
    }
}
set flow_dir [file dirname [info script]]
read_db $::env(CLEAN_IN)
if {[info exists ::env(CLEAN_THREADS)]} {
    set_thread_count $::env(CLEAN_THREADS)
}
source $flow_dir/routing_layers.tcl

# The nets of the report's violations
if {![file exists $::env(CLEAN_REPORT)]} {
    utl::error FLW 939 "route_clean.tcl: no detailed-route report $::env(CLEAN_REPORT)"
}
set report [open $::env(CLEAN_REPORT)]
set text [read $report]
close $report
set markers [regexp -all {violation type:} $text]
set names {}
foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
        lappend names $name
    }
}
set block [ord::get_db_block]
set taken {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 940 "route_clean.tcl: the report names net $name, which the database does not hold"
    }
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend taken $net
}

# A second round of antenna diodes on the nets that are still over the
# ratio after the route_repair stage's round (flow/route_repair.tcl gives
# the margin's reason). It runs before the face nets are written FIXED,
# so that a face net whose wire the repair takes is routed again by the
# router, and the last face pass below lays its access.
set ade_margin 30
if {[info exists ::env(ADE_ANTENNA_MARGIN)]} {
    set ade_margin $::env(ADE_ANTENNA_MARGIN)
}
# CLEAN_DIODES = 0 (the stage's second pass) skips the round: in R80 the
# first pass's 742 diodes for 54 nets left the router at 77 violations
# after its 64 iterations, and the second pass routes only the nets of
# that report again, from fresh guides.
set ade_round [expr {![info exists ::env(CLEAN_DIODES)] || $::env(CLEAN_DIODES)}]
set ade_violations [check_antennas]
set ade_diodes 0
# The input is filled: the fill cells are taken out for the diodes and
# placed again at the end, with the fill masters that the input used.
set ade_fill_masters {}
if {$ade_violations > 0 && $ade_round} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $ade_fill_masters} {
            lappend ade_fill_masters [$master getName]
        }
    }
    remove_fillers
    set before [llength [$block getInsts]]
    global_route -allow_congestion -congestion_iterations 30
    repair_antennas -diode_only -allow_congestion -ratio_margin $ade_margin
    set ade_diodes [expr {[llength [$block getInsts]] - $before}]
}
utl::info FLW 950 "route_clean.tcl: $ade_violations antenna violations before the second round, $ade_diodes diodes inserted"

# Clock nets whose wire is more than twice the half perimeter of their
# pins are routed again too. Reason: in R81 the router led
# delaynet_95_core_clk (three sinks within 570 um) over 2,705 um, which
# gave the worst slew at slow (1.733 ns) and, through the SRAM branch of
# the tree, the worst hold miss (-1.190 ns into u_acc1's csb0); routed
# again from fresh guides in a sandbox it took 1,443 um.
proc ade_wire_length {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set last ""
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set last ""
        } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    rename $decoder ""
    return $length
}
set ade_detours 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || $net in $taken} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {$half > 50 * [$block getDbUnitsPerMicron] && [ade_wire_length $net] > 2 * $half} {
        lappend taken $net
        incr ade_detours
    }
}
utl::info FLW 977 "route_clean.tcl: $ade_detours clock nets with a wire over twice their pins' half perimeter taken out to route again"

set fa_wire_type FIXED
set fa_fix_all 1
source $flow_dir/face_access.tcl

foreach net $taken {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 948 "route_clean.tcl: $markers violations in the report, [llength $names] nets named, [llength $taken] signal nets taken out to route again"

if {[llength $taken] > 0 || $ade_diodes > 0} {
    if {$ade_diodes == 0} {
        global_route -allow_congestion -congestion_iterations 30
    }
    detailed_route -output_drc $::env(CLEAN_DRC) -verbose 1
} else {
    set drc [open $::env(CLEAN_DRC) w]
    close $drc
}

set fa_wire_type ROUTED
set fa_fix_all 1
source $flow_dir/face_access.tcl
source $flow_dir/face_rows.tcl
check_antennas -report_file $::env(CLEAN_ANTENNA)
if {[llength $ade_fill_masters] > 0} {
    filler_placement $ade_fill_masters
    check_placement
}

# Signal nets with two pins or more and no wire, reported by name
set open_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend open_nets [$net getName]
}
utl::info FLW 957 "route_clean.tcl: [llength $open_nets] signal nets with no wire"
foreach name $open_nets { utl::warn FLW 958 "route_clean.tcl: no wire on net $name" }
write_db $::env(CLEAN_OUT)
