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
#   snap_hold's clock, reset and scan enable nets, and links them into
#   snap_hold's scan chain just before it;
# - lays the patch's cells and nets, on the nets of the registers and
#   signals that patch/coef_window.sv names, each found by its name and
#   checked for its driver;
# - moves snap_hold's D input onto the patch's output (hold_d), with the
#   old next state as the patch's input hold_acc.
# New cells stand at snap_hold's place, for the round's legalizer.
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

# Flip-flops, linked into the scan chain before snap_hold
set fp_flop_master [fpatch::master sky130_fd_sc_hd__sdfrtp_1]
set fp_scan_in $fp_hold_net(SCD)
set fp_flops {}
for {set i 0} {$i < 8} {incr i} {
    set inst [odb::dbInst_create $fp_block $fp_flop_master "u_sched.coef_wait\\\[$i\\\]\$_DFFE_PN0P_"]
    set q [odb::dbNet_create $fp_block "u_sched.coef_wait\\\[$i\\\]"]
    fpatch::connect $inst Q $q
    fpatch::connect $inst CLK $fp_hold_net(CLK)
    fpatch::connect $inst RESET_B $fp_hold_net(RESET_B)
    fpatch::connect $inst SCE $fp_hold_net(SCE)
    fpatch::connect $inst SCD $fp_scan_in
    fpatch::supply $inst
    $inst setLocation $fp_x $fp_y
    $inst setPlacementStatus PLACED
    set fp_scan_in $q
    lappend fp_flops $inst
    set fp_coef_wait($i) $q
}
fpatch::connect $fp_hold SCD $fp_scan_in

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
foreach inst [concat $fp_flops [list $fp_hold]] {
    set term [$inst findITerm D]
    if {[$term getNet] eq "NULL" || [fpatch::driver [$term getNet]] eq "NULL"} {
        utl::error FLW 844 "functional_patch.tcl: [$inst getName] has no driver on D"
    }
}
utl::info FLW 846 "functional_patch.tcl: [llength $fp_flops] flip-flops and [llength $fp_cells] cells laid at snap_hold ([expr {$fp_x / 1000.0}], [expr {$fp_y / 1000.0}] um); snap_hold's D on the patch, its scan input after coef_wait\[7\]"
