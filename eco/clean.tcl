# ----------------------------------------------------------------------
# clean.tcl
# The flow's route_clean pass on the ECO database
# ----------------------------------------------------------------------
# Runs flow/route_clean.tcl as it stands, with the detailed router held
# to ECO_CLEAN_ITERATIONS iterations when that is set. Reason: on R80's
# ECO database a first pass fell from 7,370 violations to 405 in 32
# iterations of about three minutes each, while on R81's the iterations
# grew to six and ten minutes after the 18th (runs/eco_r81.rst).
if {[info exists ::env(ECO_CLEAN_ITERATIONS)]} {
    rename ::detailed_route ::eco_detailed_route
    proc ::detailed_route {args} {
        lappend args -droute_end_iter $::env(ECO_CLEAN_ITERATIONS)
        uplevel 1 [list ::eco_detailed_route {*}$args]
    }
}
# The macros' interiors are closed on met3 and met4 from the pass's first
# global route until its router has finished, as in eco/eco.tcl
# (flow/macro_keepout.tcl gives the reason).
source [file join $::env(ECO_FLOW_DIR) macro_keepout.tcl]
rename ::global_route ::eco_global_route
proc ::global_route {args} {
    if {[llength $::ade_macro_keepouts] == 0} {
        ade_macro_keepout_create
    }
    uplevel 1 [list ::eco_global_route {*}$args]
}
rename ::detailed_route ::eco_detailed_route_keepout
proc ::detailed_route {args} {
    uplevel 1 [list ::eco_detailed_route_keepout {*}$args]
    ade_macro_keepout_remove
}
# A router run that stops with DRT-1231 (a pin without an access point)
# is run again once the wires of every signal and clock net on that pin's
# cell are taken out; the router then routes those nets from the pass's
# guides. Reason: on R88's route_fix round the first pass stopped in its
# router's first iteration with DRT-1231 at the RESET_B pin of a
# flip-flop that the round's setup repair had sized up and moved 0.46 um
# (runs/rebuild_r88.rst); the same pass with those nets' wires taken out
# before the router went through that iteration. The pin is read from the
# DRT-1231 line of the run's own messages (captured with utl::teeString);
# with no such line or no such cell, or the same pin again, the pass
# stops (FLW-0808). At most CLEAN_PIN_RETRIES runs again (default 4).
rename ::detailed_route ::eco_detailed_route_once
proc ::detailed_route {args} {
    set retries 4
    if {[info exists ::env(CLEAN_PIN_RETRIES)]} {
        set retries $::env(CLEAN_PIN_RETRIES)
    }
    set done {}
    while 1 {
        utl::teeStringBegin
        set failed [catch {uplevel 1 [list ::eco_detailed_route_once {*}$args]} result options]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return $result
        }
        if {![string match *DRT-1231* $result] || [llength $done] >= $retries} {
            return -options $options $result
        }
        set pin ""
        foreach line [split $text "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - name]} {
                set pin $name
            }
        }
        set block [ord::get_db_block]
        set inst "NULL"
        if {[regexp {^(.*)/([^/]+)$} $pin - inst_name -]} {
            set inst [$block findInst $inst_name]
        }
        if {$inst eq "NULL" || $pin in $done} {
            utl::error FLW 808 "clean.tcl: DRT-1231 at '$pin', whose cell was not found or was retried already"
        }
        lappend done $pin
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend nets [$net getName]
        }
        utl::info FLW 807 "clean.tcl: DRT-1231 at $pin: wires of [llength $nets] nets on its cell taken out, the router runs again: $nets"
    }
}
# Before the database is written, eco/finish.tcl repairs the antenna
# violations and the blocked face pins that the pass leaves (its header
# gives the reason; ECO_FINISH_ROUNDS = 0 leaves it out), and the face
# nets' T joints are split (flow/wire_tjoin.tcl gives the reason);
# route_clean.tcl's face passes have sourced flow/face_access.tcl by then.
rename ::write_db ::eco_write_db
proc ::write_db {args} {
    global fa_wire_type
    uplevel #0 [list source [file join [file dirname $::eco_clean_script] finish.tcl]]
    set fa_wire_type ROUTED
    uplevel #0 [list source [file join $::env(ECO_FLOW_DIR) wire_tjoin.tcl]]
    uplevel 1 [list ::eco_write_db {*}$args]
}
set ::eco_clean_script [file normalize [info script]]
source [file join $::env(ECO_FLOW_DIR) route_clean.tcl]
