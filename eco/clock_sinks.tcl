# ----------------------------------------------------------------------
# clock_sinks.tcl
# Local clock buffers for sinks on slow clock nets
# ----------------------------------------------------------------------
# Defines ade_clock_sinks, which eco/eco.tcl calls in the block's repair
# round (ECO_CLOCK_SINK_SLEW). A register's or clock gate's clock pin whose
# slew at the loaded corners exceeds the threshold (ns) gets a local clock
# buffer: the sinks of one clock net over the threshold are grouped by
# place (within ECO_CLOCK_SINK_REACH um of a group's first sink, 100 by
# default), and each group gets a clkbuf_8 at its centre, driven from the
# sinks' net. The buffer is named clksink_N and its net clksinknet_N.
#
# Reason: sign-off's clock-pin slew check at typical (at most 150 ps)
# failed on R85 at 27 pins, 574.56 ps at worst: registers that the tree
# hangs on its trunk nets (u_push/push_valid and u_combine's csb registers
# on clknet_3_3__leaf_core_clk_root_regs, whose wire runs from x = 68 to
# 838 um; u_intake.snap_ready on clknet_3_6__leaf_core_clk_root_regs),
# and registers and clock gates on slow leaf nets (u_slice1's update_acc
# on its add_clk leaf at 170 to 177 ps). The trunk-hung registers come one
# leaf buffer early against their neighbours already; a local buffer
# moves them by its own delay towards them. The round's setup and hold
# repairs run after the insertion.
proc ade_clock_sinks {threshold {reach_um 100} {master sky130_fd_sc_hd__clkbuf_8}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    # sinks over the threshold, by net
    set by_net [dict create]
    set over 0
    foreach pin [get_pins -hierarchical */CLK] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $threshold} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend by_net [$net getName] [list $pin $x $y $slew]
        incr over
    }
    set inserted {}
    set count 0
    dict for {net_name sinks} $by_net {
        # greedy groups by place
        set groups {}
        foreach sink [lsort -real -decreasing -index 3 $sinks] {
            lassign $sink pin x y
            set placed 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex [lindex $groups $i] 0] - gx gy
                if {abs($x - $gx) + abs($y - $gy) <= $reach} {
                    lset groups $i [concat [lindex $groups $i] [list $sink]]
                    set placed 1
                    break
                }
            }
            if {!$placed} {
                lappend groups [list $sink]
            }
        }
        foreach group $groups {
            set pins {}
            set sx 0
            set sy 0
            foreach sink $group {
                lassign $sink pin x y
                lappend pins $pin
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set n [llength $group]
            set cx [expr {double($sx) / $n / $dbu}]
            set cy [expr {double($sy) / $n / $dbu}]
            set name clksink_$count
            set names {}
            foreach pin $pins { lappend names [get_full_name $pin] }
            if {$n == 1} {
                insert_buffer -buffer_cell $master -load_pins $pins -location [list $cx $cy] \
                    -buffer_name $name -net_name clksinknet_$count
            } else {
                insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
                    -location [list $cx $cy] -buffer_name $name -net_name clksinknet_$count
            }
            lappend inserted [list $name $net_name $names]
            incr count
        }
    }
    utl::info FLW 910 "clock_sinks.tcl: $over clock pins over [format %.3f $threshold] ns, $count local clock buffers inserted"
    foreach entry $inserted {
        lassign $entry name net_name names
        utl::info FLW 920 "clock_sinks.tcl: $name on $net_name for [join $names { }]"
    }
    return $inserted
}
