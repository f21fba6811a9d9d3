# ----------------------------------------------------------------------
# post_cts.tcl
# Leaf balancing, constraints again, repair
# ----------------------------------------------------------------------

set ::block [ord::get_db_block]
set block $::block
set ::clock_tree_built 1
source $::env(ADE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------
# The tree builder balances the clock pins of the clock gates against the
# ungated registers, so the registers behind a gate arrive up to 1.3 ns
# after the others at the slow corner, and the SRAMs on the gates' side
# of the tree spread as well. Port budgets count from the mean arrival,
# and the registers on port paths must stay near it. The registers and
# SRAMs of each clock net get clock buffers in front of them while the
# latest of them arrives well before the late leaves of their clock: one
# for each 0.4 ns it is early, then one more a round while it still is.
# Judging a net by its latest sink keeps every sink at or before them.
set ::leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set window      0.25e-9
set step        0.4e-9
set inserted    0

proc leaf_arrivals {} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} continue
            dict lappend arrivals $clock [$net getName] [tcl::mathfunc::max {*}[dict values $corners]]
        }
    }
    return $arrivals
}

# Register and SRAM clock pins, not the buffers and gates on the same net
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && ![string match *__sdlclkp_* [$master getName]]}]
}

proc delay_leaf {net name} {
    global block leaf_master
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return $net
    }
    set sinks [odb::dbNet_create $block $name]
    $sinks setSigType CLOCK
    set sum_x 0
    set sum_y 0
    set moved 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![is_sink $iterm]} continue
        $iterm disconnect
        $iterm connect $sinks
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr moved
    }
    # The buffer stands among its sinks, since a sink on an upper level
    # of the tree can lie far from the net's driver.
    set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $sinks
    $buffer setLocation [expr {$sum_x / max(1, $moved)}] [expr {$sum_y / max(1, $moved)}]
    $buffer setPlacementStatus PLACED
    return $sinks
}

for {set round 0} {$round < 6} {incr round} {
    set count 0
    dict for {clock nets} [leaf_arrivals] {
        set leaves {}
        dict for {name times} $nets {
            dict set leaves $name [tcl::mathfunc::max {*}$times]
        }
        set ordered [lsort -real [dict values $leaves]]
        set target  [lindex $ordered [expr {int(0.9 * ([llength $ordered] - 1))}]]
        dict for {name time} $leaves {
            set early [expr {$target - $time}]
            if {$early < $window} continue
            set net [$block findNet $name]
            set buffers [expr {$round == 0 ? max(1, min(6, int($early / $step))) : 1}]
            for {set index 0} {$index < $buffers} {incr index} {
                set net [delay_leaf $net ${name}_delay${round}_$index]
                incr count
            }
        }
        utl::info FLW 984 [format "post_cts.tcl: %s round %d, late leaves at %.3f ns" $clock $round [expr {$target * 1e9}]]
    }
    incr inserted $count
    if {$count == 0} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
utl::info FLW 985 "post_cts.tcl: $inserted leaf delay buffers"

# ----------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# has moved with the leaves. The flow has unset SDC_FILE by now.
source $::env(ADE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
