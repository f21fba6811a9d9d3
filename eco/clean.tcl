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
# Pins without an access point (DRT-1231). Reason: on R88's route_fix
# round the first pass stopped in its router's first iteration with
# DRT-1231 at the RESET_B pin of a flip-flop that the round's setup repair
# had sized up and moved 0.46 um (runs/rebuild_r88.rst). The same pass
# with the wires of that cell's signal and clock nets taken out just
# before its router went through (3,023 and 524 violations after its
# first two iterations), while running the router again in the same
# session after the stop left it at about 1,410 violations for 60
# iterations. So the pass is run again from its input: with CLEAN_PINS
# set (a file), a DRT-1231 pin is appended to that file before the error
# stands (FLW-0808 instead when no pin is read or the pin is listed
# already), and a pass that starts with pins listed takes out the wires
# of every signal and clock net on their cells before its router
# (FLW-0807). The Makefile runs a pass again while each failed run added
# one pin, at most four times.
proc eco_clean_pins {} {
    if {![info exists ::env(CLEAN_PINS)] || ![file exists $::env(CLEAN_PINS)]} {
        return {}
    }
    set file [open $::env(CLEAN_PINS)]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    return $pins
}
rename ::detailed_route ::eco_detailed_route_once
proc ::detailed_route {args} {
    set block [ord::get_db_block]
    foreach pin [eco_clean_pins] {
        set inst "NULL"
        if {[regexp {^(.*)/([^/]+)$} $pin - inst_name -]} {
            set inst [$block findInst $inst_name]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 808 "clean.tcl: listed pin '$pin' has no cell in the database"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend nets [$net getName]
        }
        utl::info FLW 807 "clean.tcl: pin $pin without access point in an earlier run: wires of [llength $nets] nets on its cell taken out: $nets"
    }
    utl::teeStringBegin
    set failed [catch {uplevel 1 [list ::eco_detailed_route_once {*}$args]} result options]
    set text [utl::teeStringEnd]
    if {$failed && [string match *DRT-1231* $result] && [info exists ::env(CLEAN_PINS)]} {
        set pin ""
        foreach line [split $text "\n"] {
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line - name]} {
                set pin $name
            }
        }
        if {$pin eq "" || $pin in [eco_clean_pins]} {
            utl::error FLW 808 "clean.tcl: DRT-1231 at '$pin', not read or listed already"
        }
        set file [open $::env(CLEAN_PINS) a]
        puts $file $pin
        close $file
    }
    if {$failed} {
        return -options $options $result
    }
    return $result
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
