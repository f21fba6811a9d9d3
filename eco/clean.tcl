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
