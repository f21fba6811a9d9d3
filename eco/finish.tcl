# ----------------------------------------------------------------------
# finish.tcl
# Antenna diodes and blocked face pins after a route_clean pass
# ----------------------------------------------------------------------
# Sourced at global level by eco/clean.tcl before the pass writes its
# database, once route_clean.tcl's last face passes (flow/face_access.tcl,
# flow/face_rows.tcl) have run and the fill is placed again. It reads
# their settings and lists (fa_left, fr_left).
#
# Up to ECO_FINISH_ROUNDS rounds (2 by default), each while antenna
# violations or face pins are left:
# - in the first round, nets over the antenna ratio get diodes
#   (repair_antennas on the routed wires, with the route_clean stage's
#   margin);
# - a face pin that face_rows.tcl could not lead out either, and whose
#   join the face repair found blocked within met4 spacing of another
#   net's wire, gets that wire taken out when the other net is not a
#   face net, or its own wire taken out when it is (the router then ends
#   the net elsewhere, and the face repair joins it); a pin left again in
#   a later round gets both wires taken out;
# - the face nets are written FIXED and the face repair lays the joins it
#   can, the detailed router routes the nets without wires and the diodes
#   (ECO_FINISH_ITERATIONS iterations at most, 10 by default), and the
#   face passes run again on the routed wires.
# Reason: R85's route_fix stage left three antenna nets (u_push/net15685,
# net20692 at u_acc2, u_slice3/net23352), which the second pass's diode
# round, run before its reroute, did not see, and three face pins whose
# join the router's wire of another net blocked: coef_addr1[7] at COEF0
# by net21610 (a met4 short at sign-off), commit_addr1[5] and [7] at
# u_commit by commit_addr1[4] (two spacing markers); the block's round in
# eco/eco.tcl takes out such wires before its router, and in R83 left no
# face pin.
#
# The router's report of each round is appended to CLEAN_DRC, so that a
# later pass takes the nets it names; the antenna report CLEAN_ANTENNA is
# written again at the end.
set fx_rounds     [expr {[info exists ::env(ECO_FINISH_ROUNDS)] ? $::env(ECO_FINISH_ROUNDS) : 2}]
set fx_iterations [expr {[info exists ::env(ECO_FINISH_ITERATIONS)] ? $::env(ECO_FINISH_ITERATIONS) : 10}]
set fx_flow       $::env(ECO_FLOW_DIR)
set fx_block      [ord::get_db_block]

# Nets on the pins of the turned SRAMs (the face nets)
set fx_face_nets {}
foreach inst [$fx_block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] eq "R0"} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} { lappend fx_face_nets [$net getName] }
    }
}

set fx_fill_masters {}
foreach inst [$fx_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fx_fill_masters} {
        lappend fx_fill_masters [$master getName]
    }
}

set fx_tried {}
for {set fx_round 1} {$fx_round <= $fx_rounds} {incr fx_round} {
    set fx_antennas [check_antennas -report_file $::env(CLEAN_ANTENNA).finish$fx_round]
    # face pins left by both face passes, with the net that blocks them
    set fx_taken {}
    set fx_unresolved {}
    if {[info exists fr_left]} {
        foreach entry $fr_left {
            set name [string range $entry 0 [expr {[string first " " $entry] - 1}]]
            set blocker ""
            foreach l $fa_left {
                if {[string first "$name " $l] == 0 && [regexp {within met4 spacing of net (\S+)} $l - b]} {
                    set blocker $b
                }
            }
            if {$blocker eq ""} {
                lappend fx_unresolved $entry
                continue
            }
            # a pin left again after a round takes both wires out
            if {$name in $fx_tried} {
                set takes [list $name $blocker]
            } elseif {$blocker in $fx_face_nets} {
                set takes [list $name]
            } else {
                set takes [list $blocker]
            }
            lappend fx_tried $name
            foreach take $takes {
                set net [$fx_block findNet $take]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
                if {$take ni $fx_taken} { lappend fx_taken $take }
            }
        }
    }
    utl::info FLW 904 "finish.tcl: round $fx_round, $fx_antennas antenna violations, [llength $fx_taken] wires taken out at blocked face pins ([join $fx_taken { }]), [llength $fx_unresolved] face pins left without a cause to take out"
    foreach entry $fx_unresolved { utl::warn FLW 905 "finish.tcl: face pin left: $entry" }
    if {($fx_antennas == 0 || $fx_round > 1) && [llength $fx_taken] == 0} break

    if {[llength $fx_fill_masters] > 0} { remove_fillers }
    set fx_before [llength [$fx_block getInsts]]
    # Diodes in the first round only: in a trial on R85's route_fix
    # output, a second round's 47 diodes left the same three nets over
    # the ratio as the first round's 48.
    if {$fx_antennas > 0 && $fx_round == 1} {
        repair_antennas -diode_only -ratio_margin $ade_margin
    }
    utl::info FLW 906 "finish.tcl: round $fx_round, [expr {[llength [$fx_block getInsts]] - $fx_before}] diodes inserted"
    foreach name $fx_taken {
        set net [$fx_block findNet $name]
        odb::dbWire_destroy [$net getWire]
    }

    set fa_wire_type FIXED
    set fa_fix_all 1
    source $fx_flow/face_access.tcl
    ade_macro_keepout_create
    set fx_report $::env(CLEAN_DRC).finish$fx_round
    # eco/clean.tcl's wrapper takes the keepouts out after the router
    detailed_route -output_drc $fx_report -droute_end_iter $fx_iterations -verbose 1
    if {[file exists $fx_report]} {
        set in [open $fx_report]
        set text [read $in]
        close $in
        set drc [open $::env(CLEAN_DRC) a]
        puts -nonewline $drc $text
        close $drc
        utl::info FLW 907 "finish.tcl: round $fx_round, router left [regexp -all {violation type:} $text] violations"
    }

    set fa_wire_type ROUTED
    set fa_fix_all 1
    source $fx_flow/face_access.tcl
    source $fx_flow/face_rows.tcl
    if {[llength $fx_fill_masters] > 0} {
        filler_placement $fx_fill_masters
        check_placement
    }
}

check_antennas -report_file $::env(CLEAN_ANTENNA)
set fx_open 0
foreach net [$fx_block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    utl::warn FLW 908 "finish.tcl: no wire on net [$net getName]"
    incr fx_open
}
utl::info FLW 909 "finish.tcl: $fx_open signal nets with no wire"
