# ----------------------------------------------------------------------
# face_edits.tcl
# The face joins that the route_fix stage leaves, repaired on its database
# ----------------------------------------------------------------------
# The route_edit stage's script (Makefile), run by OpenROAD on the
# route_fix stage's database (its copy in build/route_fix) and writing the
# flow's 5_route.odb for the final stage.
#
# The route_fix stage's passes leave a few face pins whose join the face
# repair (flow/face_access.tcl) and the row exits (flow/face_rows.tcl)
# find blocked by another face net's wire: in R85's round coef_addr1[7]
# at COEF0's east face, whose router wire ran up into the row of
# net21610 (addr1[4]) and met that net's met4 run there (a met4 short at
# sign-off), and commit_addr1[5] at u_commit's east face; in R88's round
# coef_addr1[7] again, coef_addr1[23] at COEF2's east face in the same
# form with net21680, and commit_addr1[5] and [7]. R87 drew R85's four
# joins by edits written for that route alone, which stopped on R88's
# (FLW-0805). The joins are now laid by rule on any route: the face
# passes as the route_clean passes end them, then the exits to a met4
# column (flow/face_columns.tcl), which lay the pin's join in met3 along
# its own row and, where the column crosses a neighbour's met4 run in the
# neighbour's row, that run in met3 too, as the hand-placed edits did.
# The face pins' met4 stubs that form a notch with their via pad are then
# widened to the pin's height (flow/face_notches.tcl). No router runs
# after this stage, so every new shape is checked against the other nets'
# shapes by the scripts that lay it.
#
# The stage stops with an error and writes no database when any face pin
# is left (FLW-0809). The ECO runs the same script after its route_clean
# passes with EDIT_STRICT=0: a pin left is then reported (FLW-0814) and
# the database written, so that the ECO's sign-off shows the miss.
#
# Environment: EDIT_IN, EDIT_OUT (databases), EDIT_LOG (the passes'
# counts and the pins that they laid, one line each), EDIT_STRICT (1 by
# default).
foreach name {EDIT_IN EDIT_OUT EDIT_LOG} {
    if {![info exists ::env($name)]} {
        utl::error FLW 801 "face_edits.tcl: $name is not set"
    }
}
set flow_dir [file dirname [info script]]
read_db $::env(EDIT_IN)
source $flow_dir/routing_layers.tcl

# Every face net is written ROUTED, as the route_clean passes end.
set fa_wire_type ROUTED
set fa_fix_all 1
source $flow_dir/face_access.tcl
source $flow_dir/face_rows.tcl
source $flow_dir/face_columns.tcl
source $flow_dir/wire_tjoin.tcl
source $flow_dir/face_notches.tcl

set log [open $::env(EDIT_LOG) w]
puts $log "face pins: $fa_pins; joined again by the face repair: $fa_repaired; left by it: [llength $fa_left]"
foreach l $fa_left { puts $log "  face repair left: $l" }
puts $log "row exits laid: $fr_laid; left: [llength $fr_left]"
foreach l $fr_left { puts $log "  row exit left: $l" }
puts $log "column exits laid: $fc_laid (neighbours' runs laid in met3: $fc_converted); left: [llength $fc_left]"
foreach l $fc_left { puts $log "  column exit left: $l" }
puts $log "stubs widened to the pin's height: $fn_laid; left: [llength $fn_left]"
foreach l $fn_left { puts $log "  stub left: $l" }
close $log
set strict [expr {[info exists ::env(EDIT_STRICT)] ? $::env(EDIT_STRICT) : 1}]
if {[llength $fc_left] > 0 && !$strict} {
    utl::warn FLW 814 "face_edits.tcl: [llength $fc_left] face pins left after the face passes (EDIT_STRICT=0)"
} elseif {[llength $fc_left] > 0} {
    utl::error FLW 809 "face_edits.tcl: [llength $fc_left] face pins left after the face passes; no database written"
}
write_db $::env(EDIT_OUT)
