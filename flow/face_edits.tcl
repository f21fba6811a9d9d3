# ----------------------------------------------------------------------
# face_edits.tcl
# Scripted wire edits at the turned SRAMs' faces, on the routed database
# ----------------------------------------------------------------------
# The route_edit stage's script (Makefile), run by OpenROAD on the
# route_fix stage's database (its copy in build/route_fix) and writing the
# flow's 5_route.odb for the final stage.
#
# The route_fix stage's passes leave two face pins whose join the face
# repair (flow/face_access.tcl) finds blocked by the router's wire of
# another face net (R85, runs/route_r85.rst):
# - coef_addr1[7] at COEF0's east face (pin row y = 426.02 um): the
#   router led it from its pin up along the face into the row of the
#   pin above it (net21610, addr1[4], y = 426.70 um), where both nets'
#   met4 runs overlap: a met4 short at sign-off and the block's LVS miss;
# - commit_addr1[5] at u_commit's east face (pin row y = 424.66 um): the
#   router led commit_addr1[4] (pin row y = 426.70 um) east along met3
#   in commit_addr1[5]'s row, because a VDD met3 strap at x = 470.7 um
#   lies within met3 spacing of its own row, and commit_addr1[5] reached
#   its pin by a met4 jog along the face inside the macro's met4
#   obstruction spacing: two met4 spacing markers at sign-off.
# The router and the face passes (route_clean, eco/finish.tcl) route the
# same joins again in every run (R81 to R86, the ECO on R85), so the joins
# are drawn here as the face repair draws them for the neighbouring pins:
# a met3-met4 via on the pin (u_commit) or a met4 stub out of the pin and
# a via past the face (COEF0), then met3 in the pin's own row, and a met4
# jog on a free track to the rest of the net's wire:
# - coef_addr1[7]: met4 stub and via at x = 914.25 um, met3 in its row to
#   x = 914.94 um, then met4 up to its wire at y = 431.46 um;
# - net21610: met4 stub and via at x = 914.25 um, met3 in its row to its
#   met2-met3 via at x = 915.63 um (its met4 run in the row is taken out);
# - commit_addr1[4]: via on its pin, met3 in its own row to x = 460.46 um,
#   met4 down to commit_addr1[5]'s row and met3 on to its met2-met3 via
#   at x = 479.09 um, as before;
# - commit_addr1[5]: via on its pin, met3 in its row to x = 459.54 um and
#   its met4 wire there extended up from y = 423.30 um to its row.
# The shapes between the old and the new wire were read from the R85
# database: the met4 tracks at x = 460.46 and 914.94 um and the met3 rows
# are free over the new runs, and each new shape keeps the spacing of the
# neighbouring face joins, which sign-off passes.
#
# Each edit names the items it takes out of the net's wire; the stage
# stops with an error when one of them is not in the wire, so that the
# edits are never laid on a route other than the one they were drawn for.
# New shapes get route guides (flow/face_access.tcl's fa_add_guides), so
# that a later reroute of the net (the ECO) keeps to them.
#
# Environment: EDIT_IN, EDIT_OUT (databases), EDIT_LOG (a list of the
# edits made, one line each).
foreach name {EDIT_IN EDIT_OUT EDIT_LOG} {
    if {![info exists ::env($name)]} {
        utl::error FLW 801 "face_edits.tcl: $name is not set"
    }
}
set flow_dir [file dirname [info script]]
read_db $::env(EDIT_IN)
source $flow_dir/routing_layers.tcl
# face_access.tcl's procedures alone: the pass itself runs on the final
# lines of this script, as a check that no face pin is left.
set fa_wire_type ROUTED

# {net {items taken out} {items laid}}; items as fa_decode writes them:
# {seg layer x1 y1 x2 y2 e1 e2} with -1 for the default extension,
# {via name layer x y} from layer.
set edits {
    {{coef_addr1\[7\]}
        {{seg met4 914020 426020 914020 426700 0 -1}
         {seg met4 914020 426700 914940 426700 -1 -1}
         {seg met4 914940 426700 914940 431460 -1 -1}}
        {{seg met4 914250 426020 913670 426020 -1 -1}
         {via M3M4_PR met3 914250 426020}
         {seg met3 914250 426020 914940 426020 -1 -1}
         {via M3M4_PR met3 914940 426020}
         {seg met4 914940 426020 914940 431460 -1 -1}}}
    {net21610
        {{seg met4 914020 426700 915630 426700 0 -1}
         {via M3M4_PR met3 915630 426700}}
        {{seg met4 914250 426700 913670 426700 -1 -1}
         {via M3M4_PR met3 914250 426700}
         {seg met3 914250 426700 915630 426700 -1 -1}}}
    {{commit_addr1\[4\]}
        {{seg met4 458620 426700 459540 426700 0 -1}
         {seg met4 459540 424660 459540 426700 -1 -1}
         {via M3M4_PR met3 459540 424660}
         {seg met3 459540 424660 479090 424660 -1 -1}}
        {{via M3M4_PR met3 458670 426700}
         {seg met3 458670 426700 460460 426700 -1 -1}
         {via M3M4_PR met3 460460 426700}
         {seg met4 460460 424660 460460 426700 -1 -1}
         {via M3M4_PR met3 460460 424660}
         {seg met3 460460 424660 479090 424660 -1 -1}}}
    {{commit_addr1\[5\]}
        {{seg met4 458620 423300 458620 424660 -1 0}
         {seg met4 458620 423300 459540 423300 -1 -1}
         {seg met4 459540 417860 459540 423300 -1 -1}}
        {{via M3M4_PR met3 458670 424660}
         {seg met3 458670 424660 459540 424660 -1 -1}
         {via M3M4_PR met3 459540 424660}
         {seg met4 459540 417860 459540 424660 -1 -1}}}
}

# The decoding and encoding procedures of the face repair
set fa_block [ord::get_db_block]
set fa_source [open $flow_dir/face_access.tcl]
set fa_lines [split [read $fa_source] "\n"]
close $fa_source
foreach proc_name {fa_decode fa_encode fa_item_rects fa_grid_span fa_add_guides} {
    set start [lsearch -glob $fa_lines "proc $proc_name \{*"]
    set end [lsearch -exact -start [expr {$start + 1}] $fa_lines "\}"]
    if {$start < 0 || $end < 0} {
        utl::error FLW 802 "face_edits.tcl: procedure $proc_name not found in face_access.tcl"
    }
    eval [join [lrange $fa_lines $start $end] "\n"]
}
set fa_gcell [$fa_block getGCellGrid]
set fa_gx [lsort -integer [$fa_gcell getGridX]]
set fa_gy [lsort -integer [$fa_gcell getGridY]]
set fa_tech [ord::get_db_tech]
set fa_pads34 {}

set log [open $::env(EDIT_LOG) w]
foreach edit $edits {
    lassign $edit name taken laid
    set net [$fa_block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 803 "face_edits.tcl: net $name or its wire is not in the database"
    }
    set wire [$net getWire]
    set items [fa_decode $wire]
    if {$items eq ""} {
        utl::error FLW 804 "face_edits.tcl: the wire of $name holds an operation that is not written back"
    }
    foreach item $taken {
        set k [lsearch -exact $items $item]
        if {$k < 0} {
            utl::error FLW 805 "face_edits.tcl: $name has no item {$item}: the route is not the one the edit was drawn for"
        }
        set items [lreplace $items $k $k]
    }
    foreach item $laid { lappend items $item }
    fa_encode $wire $items
    fa_add_guides $net $laid
    puts $log "$name: [llength $taken] items taken out, [llength $laid] laid"
    utl::info FLW 806 "face_edits.tcl: $name: [llength $taken] items taken out, [llength $laid] laid"
}
close $log

# The face repair's pass on the edited wires, as the route_clean passes
# end; it reports any face pin left.
set fa_fix_all 1
source $flow_dir/face_access.tcl
source $flow_dir/face_rows.tcl
source $flow_dir/wire_tjoin.tcl
write_db $::env(EDIT_OUT)
