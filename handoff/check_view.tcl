# ----------------------------------------------------------------------
# check_view.tcl
# Port slacks of the flat block or of its Liberty view
# ----------------------------------------------------------------------
#
# openroad -threads 1 -exit handoff/check_view.tcl (flat)
# sta -threads 1 -exit handoff/check_view.tcl (view)
# HANDOFF_SIDE flat reads HANDOFF_DB with HANDOFF_SPEF at HANDOFF_CORNER;
# HANDOFF_SIDE view reads the view HANDOFF_LIB into the wrapper
# HANDOFF_WRAPPER. Both read handoff/boundary.sdc and write one line a
# port to HANDOFF_SLACKS: port, direction, setup and hold slack in ns.

foreach name {HANDOFF_SIDE HANDOFF_CORNER HANDOFF_SLACKS} {
    if {![info exists ::env($name)]} {
        puts "FAIL check_view: $name is not set"
        exit 1
    }
}
set side   $::env(HANDOFF_SIDE)
set corner $::env(HANDOFF_CORNER)
set here   [file dirname [info script]]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
if {$side eq "flat"} {
    set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
    set files [list $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib \
        $::env(HANDOFF_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
        $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)]
} elseif {$side eq "view"} {
    set files [list $::env(HANDOFF_LIB) $::env(HANDOFF_WRAPPER)]
} else {
    puts "FAIL check_view: HANDOFF_SIDE is $side, neither flat nor view"
    exit 1
}
foreach file $files {
    if {![file exists $file]} {
        puts "FAIL check_view: missing $file"
        exit 1
    }
}

if {$side eq "flat"} {
    lassign $files cell_lib sram_lib db_file spef_file
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $db_file
    read_spef $spef_file
} else {
    lassign $files view_lib wrapper
    read_liberty $view_lib
    read_verilog $wrapper
    link_design shimoda_ade_wrapper
}
source $here/boundary.sdc

# ----------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------
# A port that no path reaches, such as an unread input or one held by
# case analysis, has no slack and is written as a dash.
proc slack {port direction side} {
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $from $port -path_delay $side]
    if {[llength $paths] == 0} {
        return -
    }
    return [format %.4f [get_property [lindex $paths 0] slack]]
}

set channel [open $::env(HANDOFF_SLACKS) w]
set count 0
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    puts $channel [join [list [get_full_name $port] $direction [slack $port $direction max] [slack $port $direction min]] "\t"]
    incr count
}
close $channel
puts "check_view: $count ports of the $side block at $corner"
