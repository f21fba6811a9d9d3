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
# Markers at the turned SRAMs' faces left to the face passes: with
# CLEAN_FACE_MARKERS = 0 (the second passes of route_fix and of the ECO),
# the report's markers that lie within a turned SRAM's face strip (1.5 um
# inside the face to 2 um outside it) are dropped from the copy of the
# report that route_clean.tcl reads, so that a net named by them alone
# keeps its wire, and the face passes after the router lay its joins.
# Reason: R89's route_fix second pass routed again the nets of the
# first pass's 26 markers, all at faces; it led coef_addr1[7] across
# COEF0's corner on met1 and met2 (six shorts with the macro at
# sign-off's router check, one LVS fault), while the first pass's wire
# with the route_edit stage's joins passes sign-off's router check
# (runs/route_r89.rst). A marker whose box is not read stops the pass
# (FLW-0815).
proc eco_face_filter {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set faces {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R90"} continue
        set b [$inst getBBox]
        lappend faces [list [expr {[$b xMin] / double($dbu)}] [expr {[$b yMin] / double($dbu)}] \
                           [expr {[$b xMax] / double($dbu)}] [expr {[$b yMax] / double($dbu)}]]
    }
    set file [open $::env(CLEAN_REPORT)]
    set text [read $file]
    close $file
    set starts [regexp -all -indices -inline {violation type:} $text]
    set kept ""
    set dropped 0
    set total [llength $starts]
    for {set k 0} {$k < $total} {incr k} {
        set from [lindex $starts $k 0]
        set to [expr {$k + 1 < $total ? [lindex $starts [expr {$k + 1}] 0] - 1 : [string length $text] - 1}]
        set marker [string range $text $from $to]
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker - x0 y0 x1 y1]} {
            utl::error FLW 815 "clean.tcl: a marker of $::env(CLEAN_REPORT) has no box that could be read: [string range $marker 0 80]"
        }
        set at_face 0
        foreach f $faces {
            lassign $f fx0 fy0 fx1 fy1
            if {$y0 < $fy0 - 1.0 || $y1 > $fy1 + 1.0} continue
            if {$x0 >= $fx1 - 1.5 && $x1 <= $fx1 + 2.0} { set at_face 1 }
            if {$x0 >= $fx0 - 2.0 && $x1 <= $fx0 + 1.5} { set at_face 1 }
        }
        if {$at_face} {
            incr dropped
        } else {
            append kept $marker
        }
    }
    set copy [file rootname $::env(CLEAN_DRC)]_input.rpt
    set file [open $copy w]
    puts -nonewline $file $kept
    close $file
    utl::info FLW 816 "clean.tcl: $dropped of $total markers of the report lie at turned SRAM faces and are left to the face passes; the pass reads the other [expr {$total - $dropped}] ($copy)"
    set ::env(CLEAN_REPORT) $copy
}
if {[info exists ::env(CLEAN_FACE_MARKERS)] && !$::env(CLEAN_FACE_MARKERS)} {
    rename ::read_db ::eco_read_db
    proc ::read_db {args} {
        uplevel 1 [list ::eco_read_db {*}$args]
        eco_face_filter
    }
}
set ::eco_clean_script [file normalize [info script]]
source [file join $::env(ECO_FLOW_DIR) route_clean.tcl]
