# ----------------------------------------------------------------------
# functional_patch.tcl
# The COEF window mend laid on the routed database of the layout's RTL
# ----------------------------------------------------------------------
# Sourced in an OpenROAD session with the database loaded: by the
# block's route_trim round (eco/eco_round.tcl, ECO_FUNCTIONAL_PATCH),
# right after its incremental global route starts, so that the round's
# repairs, legalization and routing take the new cells and nets in.
#
# PATCH_NETLIST_TCL names the patch logic's lists (patch/patch_netlist.py
# from the synthesized patch/coef_window.sv). The script
# - lays the eight coef_wait flip-flops (scan flip-flops, as every
#   flip-flop of the block), named as synthesis of rtl/ names them, on
#   snap_hold's clock, reset and scan enable nets, one in each of the
#   eight core scan chains, before the chain's flip-flop nearest to
#   snap_hold;
# - lays the patch's cells and nets, on the nets of the registers and
#   signals that patch/coef_window.sv names, each found by its name and
#   checked for its driver;
# - moves snap_hold's D input onto the patch's output (hold_d), with the
#   old next state as the patch's input hold_acc.
# New flip-flops stand at snap_hold's place, and each logic cell at the
# mean place of the other pins on its nets, for the round's legalizer.
#
# With PATCH_PARASITICS = 1 (the route_trim round) the patch's nets and
# the nets whose pins it changed get placement estimates, while every
# other net keeps the round's extracted parasitics (read again without
# those nets, patch/spef_drop.py), and repair_design runs on those nets
# alone (every other signal net is held by dont_touch meanwhile). Reason:
# without it the round's repairs saw the patch's nets with no wire at
# all, and R98's first sign-off found setup -0.856 ns at slow into
# coef_wait (17 endpoints: the issue net's nand2_1 driving the patch
# 300 um away, 1.17 ns of slew) and 196 fF on win_req's flip-flop
# output against 163 fF.
#
# A net or cell that is missing, a driver of the wrong kind, or a patch
# already laid stops the script with an error (FLW-0840 to FLW-0845).
if {![info exists ::env(PATCH_NETLIST_TCL)] || ![file exists $::env(PATCH_NETLIST_TCL)]} {
    utl::error FLW 840 "functional_patch.tcl: PATCH_NETLIST_TCL is not set or does not exist"
}
source $::env(PATCH_NETLIST_TCL)

namespace eval fpatch {
    variable block [ord::get_db_block]
    variable db    [ord::get_db]

    proc master {name} {
        set m [$::fpatch::db findMaster $name]
        if {$m eq "NULL"} {
            utl::error FLW 841 "functional_patch.tcl: no master $name"
        }
        return $m
    }

    proc net {name} {
        set n [$::fpatch::block findNet $name]
        if {$n eq "NULL"} {
            utl::error FLW 842 "functional_patch.tcl: no net $name"
        }
        return $n
    }

    proc driver {net} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                return $term
            }
        }
        return "NULL"
    }

    # A net that a flip-flop's Q output drives
    proc register_net {name} {
        set n [net $name]
        set term [driver $n]
        if {$term eq "NULL" || [[$term getMTerm] getName] ni {Q Q_N}
            || [[[$term getInst] getMaster] findMTerm CLK] eq "NULL"} {
            utl::error FLW 843 "functional_patch.tcl: net $name is not driven by a flip-flop"
        }
        if {[[$term getMTerm] getName] ne "Q"} {
            utl::error FLW 843 "functional_patch.tcl: net $name is driven by an inverted output"
        }
        return $n
    }

    # A net that a combinational cell drives
    proc logic_net {name} {
        set n [net $name]
        set term [driver $n]
        if {$term eq "NULL" || [[[$term getInst] getMaster] findMTerm CLK] ne "NULL"} {
            utl::error FLW 843 "functional_patch.tcl: net $name is not driven by a logic cell"
        }
        return $n
    }

    proc connect {inst pin net} {
        set term [$inst findITerm $pin]
        if {$term eq "NULL"} {
            utl::error FLW 844 "functional_patch.tcl: [$inst getName] has no pin $pin"
        }
        if {[$term getNet] ne "NULL"} {
            $term disconnect
        }
        $term connect $net
    }

    proc supply {inst} {
        foreach {pin name} {VPWR VDD VPB VDD VGND VSS VNB VSS} {
            set term [$inst findITerm $pin]
            if {$term ne "NULL"} {
                $term connect [net $name]
            }
        }
    }
}

set fp_block $fpatch::block
set fp_hold_name {u_sched.snap_hold$_DFF_PN0_}
set fp_hold [$fp_block findInst $fp_hold_name]
if {$fp_hold eq "NULL"} {
    utl::error FLW 842 "functional_patch.tcl: no cell $fp_hold_name"
}
if {[$fp_block findInst {u_sched.coef_wait\[0\]$_DFFE_PN0P_}] ne "NULL"} {
    utl::error FLW 845 "functional_patch.tcl: the patch is laid already"
}
foreach pin {D CLK RESET_B SCE SCD} {
    set term [$fp_hold findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        utl::error FLW 844 "functional_patch.tcl: $fp_hold_name has no net on $pin"
    }
    set fp_hold_net($pin) [$term getNet]
}
lassign [$fp_hold getLocation] fp_x fp_y

# The flip-flops of a core scan chain (scan_in[chain]), in order, through
# the buffers on its links
proc fpatch::chain_flops {chain} {
    set bterm [$::fpatch::block findBTerm "scan_in\\\[$chain\\\]"]
    if {$bterm eq "NULL"} {
        set bterm [$::fpatch::block findBTerm "scan_in\[$chain\]"]
    }
    if {$bterm eq "NULL"} {
        utl::error FLW 842 "functional_patch.tcl: no port scan_in\[$chain\]"
    }
    set flops {}
    set nets [list [$bterm getNet]]
    for {set guard 0} {[llength $nets] > 0 && $guard < 100000} {incr guard} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend flops $inst
                lappend nets [[$inst findITerm Q] getNet]
            } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $flops
}

# Flip-flops, one in each of the eight core chains, each before its
# chain's flip-flop nearest to snap_hold, so that the chains' lengths stay
# within one flip-flop of each other (scripts/check_floorplan.tcl)
set fp_flop_master [fpatch::master sky130_fd_sc_hd__sdfrtp_1]
set fp_flops {}
for {set i 0} {$i < 8} {incr i} {
    set best ""
    set best_distance 0
    foreach flop [fpatch::chain_flops $i] {
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $fp_x) + abs($y - $fp_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 842 "functional_patch.tcl: core scan chain $i has no flip-flop"
    }
    set scan_term [$best findITerm SCD]
    set scan_net [$scan_term getNet]
    set inst [odb::dbInst_create $fp_block $fp_flop_master "u_sched.coef_wait\\\[$i\\\]\$_DFFE_PN0P_"]
    set q [odb::dbNet_create $fp_block "u_sched.coef_wait\\\[$i\\\]"]
    fpatch::connect $inst Q $q
    fpatch::connect $inst CLK $fp_hold_net(CLK)
    fpatch::connect $inst RESET_B $fp_hold_net(RESET_B)
    fpatch::connect $inst SCE $fp_hold_net(SCE)
    fpatch::connect $inst SCD $scan_net
    fpatch::connect $best SCD $q
    fpatch::supply $inst
    $inst setLocation $fp_x $fp_y
    $inst setPlacementStatus PLACED
    lappend fp_flops $inst
    lappend fp_scan_nets $scan_net
    set fp_coef_wait($i) $q
    utl::info FLW 851 "functional_patch.tcl: coef_wait\[$i\] in core scan chain $i before [$best getName] ([expr {$best_distance / 1000.0}] um from snap_hold)"
}

# The patch's ports on the database's nets
set fp_inputs [dict create \
    coef_wait,0 $fp_coef_wait(0) coef_wait,1 $fp_coef_wait(1) coef_wait,2 $fp_coef_wait(2) \
    coef_wait,3 $fp_coef_wait(3) coef_wait,4 $fp_coef_wait(4) coef_wait,5 $fp_coef_wait(5) \
    coef_wait,6 $fp_coef_wait(6) coef_wait,7 $fp_coef_wait(7) \
    win_req,0    [fpatch::register_net u_sched.win_req] \
    armed,0      [fpatch::register_net u_sched.armed] \
    sweep_done,0 [fpatch::register_net sweep_done] \
    win_group,0  [fpatch::register_net {u_sched.win_group\[0\]}] \
    win_group,1  [fpatch::register_net {u_sched.win_group\[1\]}] \
    issue,0      [fpatch::logic_net u_sched.issue] \
    hold_acc,0   $fp_hold_net(D)]
set fp_nets [dict create]
set fp_outputs {}
foreach port $patch_ports {
    lassign $port name index direction bit
    if {[dict exists $fp_nets $bit]} {
        utl::error FLW 844 "functional_patch.tcl: patch net $bit is on two ports"
    }
    if {$direction eq "input"} {
        if {![dict exists $fp_inputs $name,$index]} {
            utl::error FLW 844 "functional_patch.tcl: patch input $name\[$index\] has no net"
        }
        dict set fp_nets $bit [dict get $fp_inputs $name,$index]
    } else {
        dict set fp_nets $bit [odb::dbNet_create $fp_block "patch_coef_window_${name}_$index"]
        lappend fp_outputs $name $index [dict get $fp_nets $bit]
    }
}

# Cells
set fp_cells {}
foreach cell $patch_cells {
    lassign $cell name master_name pins
    set inst [odb::dbInst_create $fp_block [fpatch::master $master_name] $name]
    foreach {pin bit} $pins {
        if {![dict exists $fp_nets $bit]} {
            dict set fp_nets $bit [odb::dbNet_create $fp_block "patch_coef_window_$bit"]
        }
        fpatch::connect $inst $pin [dict get $fp_nets $bit]
    }
    fpatch::supply $inst
    $inst setLocation $fp_x $fp_y
    $inst setPlacementStatus PLACED
    lappend fp_cells $inst
}

# Outputs: the flip-flops' D inputs and snap_hold's
foreach {name index net} $fp_outputs {
    if {$name eq "coef_wait_d"} {
        fpatch::connect [lindex $fp_flops $index] D $net
    } elseif {$name eq "hold_d"} {
        fpatch::connect $fp_hold D $net
    } else {
        utl::error FLW 844 "functional_patch.tcl: patch output $name has no place"
    }
}
# Logic cells at the mean place of the other pins on their nets (three
# passes, since the patch's cells meet on their own nets)
proc fpatch::pin_place {term} {
    set inst [$term getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $fp_cells {
        set xs 0
        set ys 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set place [fpatch::pin_place $other]
                if {$place eq ""} continue
                incr xs [lindex $place 0]
                incr ys [lindex $place 1]
                incr count
            }
        }
        if {$count > 0} {
            $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
        }
    }
}

foreach inst [concat $fp_flops [list $fp_hold]] {
    set term [$inst findITerm D]
    if {[$term getNet] eq "NULL" || [fpatch::driver [$term getNet]] eq "NULL"} {
        utl::error FLW 844 "functional_patch.tcl: [$inst getName] has no driver on D"
    }
}
utl::info FLW 846 "functional_patch.tcl: [llength $fp_flops] flip-flops and [llength $fp_cells] cells laid near snap_hold ([expr {$fp_x / 1000.0}], [expr {$fp_y / 1000.0}] um); snap_hold's D on the patch"

# ----------------------------------------------------------------------
# Parasitics and repair of the patch's nets (PATCH_PARASITICS = 1)
# ----------------------------------------------------------------------
if {[info exists ::env(PATCH_PARASITICS)] && $::env(PATCH_PARASITICS)} {
    if {![info exists ::out] || ![info exists ::label]} {
        utl::error FLW 848 "functional_patch.tcl: PATCH_PARASITICS needs the round's out and label"
    }
    # The patch's nets: its own and those whose pins it changed
    set fp_patch_nets [dict create]
    foreach inst [concat $fp_flops $fp_cells [list $fp_hold]] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set fp_patch_nets [$net getName] $net
            }
        }
    }
    dict set fp_patch_nets [$fp_hold_net(D) getName] $fp_hold_net(D)
    foreach net $fp_scan_nets {
        dict set fp_patch_nets [$net getName] $net
    }
    set fp_list [file join $::out patch_nets.txt]
    set file [open $fp_list w]
    puts $file [join [dict keys $fp_patch_nets] \n]
    close $file

    estimate_parasitics -placement
    foreach corner {slow fast} {
        set spef [file join $::out input_${::label}_$corner.spef]
        set kept [file join $::out patch_kept_$corner.spef]
        puts [exec python3 [file join [file dirname [info script]] spef_drop.py] $spef $kept $fp_list]
        read_spef -corner $corner $kept
    }
    utl::info FLW 849 "functional_patch.tcl: [dict size $fp_patch_nets] nets of the patch estimated, every other net extracted"

    set fp_held {}
    foreach net [$fp_block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {[dict exists $fp_patch_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend fp_held $net
    }
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    foreach net $fp_held {
        $net setDoNotTouch 0
    }
    utl::info FLW 850 "functional_patch.tcl: repair_design on the patch's nets ([llength $fp_held] other nets held)"
}
