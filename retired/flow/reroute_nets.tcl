# ----------------------------------------------------------------------
# reroute_nets.tcl
# Nets routed again along guides laid by hand
# ----------------------------------------------------------------------
# The route_edit stage's first script (Makefile), run on the route_fix
# stage's database before the face passes (flow/face_edits.tcl).
#
# Each net below is taken out with its wire and guides and routed again
# by the detailed router along the guides given here, with every other
# wire in place and the macros' interiors closed on met3 and met4
# (flow/macro_keepout.tcl). Reason: R92's route_fix round buffered
# net20764 (load_slew20765 in the middle band above COEF0 to place15739
# in the channel between COEF0 and COEF1). Both of its route_clean passes
# routed the net from fresh guides that the global route, allowed to
# congest, laid across COEF0 on met1 and met2, and the router left 14
# shorts with the macro. Along the middle band above COEF0 and down the
# channel the router leaves no violation (runs/route_r92.rst).
#
# A net that does not exist, or a pin outside the net's guides, stops the
# stage, so that the boxes are never applied to another route, and so
# does a signal net left without a wire.
#
# Environment: REROUTE_IN, REROUTE_OUT (databases), REROUTE_DRC (the
# router's report).
foreach name {REROUTE_IN REROUTE_OUT REROUTE_DRC} {
    if {![info exists ::env($name)]} {
        utl::error FLW 820 "reroute_nets.tcl: $name is not set"
    }
}
set flow_dir [file dirname [info script]]

read_db $::env(REROUTE_IN)
source $flow_dir/routing_layers.tcl
source $flow_dir/macro_keepout.tcl

# Guides: net, then layers and box (um) for each guide
set reroute_guides {
    net20764 {
        {li1 met1 met2 met3 met4}  745.2 510.6 752.1 517.5
        {met2 met3 met4}           745.2 496.8 752.1 510.6
        {met3}                     745.2 496.8 931.5 503.7
        {met2 met3 met4}           917.7 496.8 931.5 503.7
        {met4}                     917.7 103.5 931.5 503.7
        {met3}                     917.7 103.5 931.5 110.4
        {li1 met1 met2 met3 met4}  924.6 103.5 931.5 110.4
    }
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

foreach {name guides} $reroute_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 821 "reroute_nets.tcl: no net $name"
    }
    set boxes {}
    foreach {layers x0 y0 x1 y1} $guides {
        set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        foreach layer $layers {
            lappend boxes $layer $box
        }
    }

    # every pin of the net inside a guide
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set inside 0
        foreach {layer box} $boxes {
            lassign $box x0 y0 x1 y1
            if {[$pin xMin] >= $x0 && [$pin xMax] <= $x1 && [$pin yMin] >= $y0 && [$pin yMax] <= $y1} {
                set inside 1
            }
        }
        if {!$inside} {
            utl::error FLW 822 "reroute_nets.tcl: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name lies outside its guides"
        }
    }

    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
    foreach {layer box} $boxes {
        set rect [odb::Rect]
        $rect init {*}$box
        set tech_layer [$tech findLayer $layer]
        odb::dbGuide_create $net $tech_layer $tech_layer $rect 0
    }
    utl::info FLW 823 "reroute_nets.tcl: $name taken out, [expr {[llength $boxes] / 2}] guides laid"
}

# Route with the face nets written FIXED, as in flow/route_clean.tcl,
# since the router otherwise drops the wires of some of them (a first run
# left u_coef1.dout1[23] and [24] without a wire)
set fa_wire_type FIXED
set fa_fix_all 1
source $flow_dir/face_access.tcl
ade_macro_keepout_create
detailed_route -output_drc $::env(REROUTE_DRC) -verbose 1
ade_macro_keepout_remove
set fa_wire_type ROUTED
source $flow_dir/face_access.tcl

set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    utl::warn FLW 825 "reroute_nets.tcl: no wire on net [$net getName]"
    incr open_nets
}
if {$open_nets > 0} {
    utl::error FLW 826 "reroute_nets.tcl: $open_nets signal nets without a wire after the router"
}

set markers 0
set report [open $::env(REROUTE_DRC)]
foreach line [split [read $report] "\n"] {
    if {[string match "violation type*" [string trim $line]]} { incr markers }
}
close $report
utl::info FLW 824 "reroute_nets.tcl: $markers violations in the router's report"

write_db $::env(REROUTE_OUT)
