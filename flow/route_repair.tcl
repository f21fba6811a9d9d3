# ----------------------------------------------------------------------
# route_repair.tcl
# Face pins' access and detailed routing to the end
# ----------------------------------------------------------------------
# Sourced before fill-cell placement (PRE_FILLCELL_TCL of the route_repair
# stage), in a session of its own, on the route stage's database, which
# the detailed router left after ADE_FACE_FIRST_ITERATIONS iterations
# (flow/route_first.tcl gives the reason).
#
# 1. Antenna diodes (ADE_ANTENNA_MARGIN, default 30% of margin on the
#    ratio), inserted on the route stage's wires, before the face repair,
#    so that every net that takes a diode is routed again by the router's
#    continuation below, and no face net is marked FIXED when the repair
#    takes its wire (reason below).
# 2. flow/face_access.tcl lays the turned SRAMs' face pins' access again
#    and writes those nets FIXED, so that the router does not reroute
#    them (flow/face_access.tcl gives the reason).
# 3. The detailed router goes on from those wires to its own end. It reads
#    the database afresh at this first call, so the new access and the
#    diodes are kept.
# 4. flow/face_access.tcl once more, for any face net that the router
#    routed since, with every face net written ROUTED again, and the
#    antenna report.
#
# In R79 the flow's own loop ran after the continuation instead (repair,
# then the router again, five rounds of five iterations): it took the
# routing from the continuation's 10 violations to 633, and it left 13
# face nets with no wire, since the repair's diodes took their wires away
# and the router does not route a net that is marked FIXED
# (runs/route_r79.rst). Here the diodes come first, while every net is
# still ROUTED, and the router then runs to its own end, not five
# iterations a round. The margin follows the kit notes of the sign-off
# command's closing guide (a margin of 30 cleared the antenna faults of a
# block after global routing), since the router's continuation lays the
# repaired nets again and can lengthen them. The route_clean stage runs
# a second round on the nets that are still over the ratio.
set flow_dir [file dirname [info script]]
source $flow_dir/routing_layers.tcl

set ade_margin 30
if {[info exists ::env(ADE_ANTENNA_MARGIN)]} {
    set ade_margin $::env(ADE_ANTENNA_MARGIN)
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_before.log
repair_antennas -diode_only -allow_congestion -ratio_margin $ade_margin
utl::info FLW 949 "route_repair.tcl: antenna diodes inserted at a ratio margin of $ade_margin%"

# The hook is sourced inside a procedure; the face script keeps its state
# in global variables.
set ::fa_wire_type FIXED
uplevel #0 [list source $flow_dir/face_access.tcl]

# Pins without an access point (DRT-1231). Reason: in R91 the router
# stopped in its fourth iteration with DRT-1231 at a flip-flop's RESET_B
# pin, as route_clean passes did in R88 and R90 (eco/clean.tcl gives the
# remedy). With CLEAN_PINS set (a file), such a pin is appended to it before
# the error stands, and a run that starts with pins listed takes out the
# wires of every signal and clock net on their cells before the router
# (FLW-0817). eco/clean_pass.sh runs the stage again while each failed run
# added one pin, at most four times.
set listed_pins {}
if {[info exists ::env(CLEAN_PINS)] && [file exists $::env(CLEAN_PINS)]} {
    set file [open $::env(CLEAN_PINS)]
    set listed_pins [split [string trim [read $file]] "\n"]
    close $file
}
set block [ord::get_db_block]
foreach pin $listed_pins {
    set inst "NULL"
    if {[regexp {^(.*)/([^/]+)$} $pin - inst_name -]} {
        set inst [$block findInst $inst_name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 818 "route_repair.tcl: listed pin '$pin' has no cell in the database"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend nets [$net getName]
    }
    utl::info FLW 817 "route_repair.tcl: pin $pin without access point in an earlier run: wires of [llength $nets] nets on its cell taken out: $nets"
}

utl::teeStringBegin
set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5
} result options]
set text [utl::teeStringEnd]
if {$failed} {
    if {[string match *DRT-1231* $result] && [info exists ::env(CLEAN_PINS)]} {
        set pin ""
        foreach line [split $text "\n"] {
            regexp {DRT-1231\] Pin (\S+) does not have access point} $line - pin
        }
        if {$pin eq "" || $pin in $listed_pins} {
            utl::error FLW 819 "route_repair.tcl: DRT-1231 at '$pin', not read or listed already"
        }
        set file [open $::env(CLEAN_PINS) a]
        puts $file $pin
        close $file
    }
    return -options $options $result
}

set ::fa_wire_type ROUTED
uplevel #0 [list source $flow_dir/face_access.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
