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
source [file join $::env(ECO_FLOW_DIR) route_clean.tcl]
