# ----------------------------------------------------------------------
# scan_chains.tcl
# Scan chains stitched by global placement
# ----------------------------------------------------------------------

# The flow sources this file inside a procedure, so what the procedures
# below share is declared global.
global block dbu lane_height port_buffer

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(ADE_SCAN_CHAINS)
set core_chains [expr {$chains - 1}]

# ----------------------------------------------------------------------
# Flip-flops by clock
# ----------------------------------------------------------------------
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {core_clk {} apb_pclk {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] eq "NULL"} continue
    set clock [clock_source $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 971 "scan_chains.tcl: [$inst getName] is clocked from '$clock'"
    }
    lassign [centre $inst] x y
    dict lappend flops $clock [list $inst $x $y]
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------
# A group of flops is cut into an even number of lanes by height and
# walked east on one lane and west on the next, so that it starts and
# ends at the west edge, where the scan ports are.
set lane_height [expr {25 * $dbu}]

proc serpentine {group} {
    global lane_height
    set group [lsort -integer -decreasing -index 2 $group]
    set top    [lindex $group 0 2]
    set bottom [lindex $group end 2]
    set lanes  [expr {max(2, 2 * int(ceil(($top - $bottom) / (2.0 * $lane_height))))}]
    set per_lane [expr {int(ceil([llength $group] / double($lanes)))}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set members [lrange $group [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
        set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer $direction -index 1 $members] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

# Each synchronizer's second stage follows its first, so that the first
# stage feeds only the second and never ends a chain.
proc keep_synchronizers {order} {
    set seconds {}
    foreach inst $order {
        if {[string match *.stage2* [$inst getName]]} {
            dict set seconds [regsub {\.stage2.*$} [$inst getName] {}] $inst
        }
    }
    set result {}
    foreach inst $order {
        set name [$inst getName]
        if {[string match *.stage2* $name]} continue
        lappend result $inst
        set prefix [regsub {\.stage1.*$} $name {}]
        if {$prefix ne $name && [dict exists $seconds $prefix]} {
            lappend result [dict get $seconds $prefix]
            dict unset seconds $prefix
        }
    }
    return [concat $result [dict values $seconds]]
}

# Core flops in stripes of equal count, north to south, chain 0 first
set core [lsort -integer -decreasing -index 2 [dict get $flops core_clk]]
set count [llength $core]
set core_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $count) / $core_chains}]
    set last  [expr {(($chain + 1) * $count) / $core_chains - 1}]
    lappend core_order {*}[serpentine [lrange $core $first $last]]
}
set core_order [keep_synchronizers $core_order]

set order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {($chain * $count) / $core_chains}]
    set last  [expr {(($chain + 1) * $count) / $core_chains - 1}]
    set members [lrange $core_order $first $last]
    if {[string match *.stage1* [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend order $members
}
lappend order [keep_synchronizers [serpentine [dict get $flops apb_pclk]]]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------
# Each scan port gets a buffer of its own beside it. The tie cell that
# held a scan output low in the RTL is removed.
set port_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]

proc buffer_at_port {name port input output} {
    global block port_buffer
    set inst [odb::dbInst_create $block $port_buffer $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set box [$port getBBox]
    set core [$block getCoreArea]
    $inst setLocation [$core xMin] [expr {max([$core yMin], ([$box yMin] + [$box yMax]) / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set members  [lindex $order $chain]
    set in_port  [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL" || [llength $members] == 0} {
        utl::error FLW 972 "scan_chains.tcl: chain $chain has no ports or no flops"
    }

    set in_net [odb::dbNet_create $block "scan_chain${chain}_in"]
    buffer_at_port "scan_in${chain}_buffer" $in_port [$in_port getNet] $in_net
    set previous $in_net

    foreach inst $members {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $q connect $previous
        }
    }

    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie
        }
    }
    buffer_at_port "scan_out${chain}_buffer" $out_port $previous $out_net
    lappend lengths [llength $members]
}

# Self-loop nets left from the floorplan that now drive nothing
foreach net [$block getNets] {
    if {[string match *_scan_q [$net getName]] && [llength [$net getITerms]] < 2} {
        odb::dbNet_destroy $net
    }
}

utl::info FLW 973 "scan_chains.tcl: $chains chains of $lengths flops"
