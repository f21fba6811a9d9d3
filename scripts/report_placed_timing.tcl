# ----------------------------------------------------------------------
# report_placed_timing.tcl
# Slow-corner timing and SRAM dout nets at placement
# ----------------------------------------------------------------------
#
# openroad -exit scripts/report_placed_timing.tcl
# Writes BUILD/reports/placed_timing.rpt (BUILD defaults to build).
# PLACED_DB names another database.

set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/place/3_place.odb"}]
set out_dir [expr {[info exists ::env(PLACED_OUT)] ? $::env(PLACED_OUT) : "$build/reports"}]
file mkdir $out_dir
set report_file $out_dir/placed_timing.rpt

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set rc_file   $flow_home/platforms/sky130hd/setRC.tcl

set dout_length_limit [expr {[info exists ::env(DOUT_LENGTH_UM)] ? $::env(DOUT_LENGTH_UM) : 150.0}]
set dout_load_limit   [expr {[info exists ::env(DOUT_LOAD_FF)] ? $::env(DOUT_LOAD_FF) : 15.0}]

# ----------------------------------------------------------------------
# Design, slow corner, func mode
# ----------------------------------------------------------------------
read_liberty $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $db_file
set ::env(SIGNOFF_MODE) func
read_sdc $build/constraints/shimoda_ade.sdc

set report [open $report_file w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

# ----------------------------------------------------------------------
# Wire capacitance
# ----------------------------------------------------------------------
# The kit's layer RC as the flow reads it, with the kit update's scaling
# of capacitance: +15% on met1 and met2, +10% on met3 to met5.
proc layer_rc {file scale} {
    set source [open $file]
    set text [read $source]
    close $source
    set applied {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)} $line -> layer cap res]} continue
        set factor [expr {[dict exists $scale $layer] ? [dict get $scale $layer] : 1.0}]
        set_layer_rc -layer $layer -capacitance [expr {$cap * $factor}] -resistance $res
        lappend applied $layer
    }
    if {[llength $applied] < 6} {
        error "layer_rc: only [llength $applied] layers found in $file"
    }
    set_wire_rc -signal -layer met1
    set_wire_rc -clock -layer met3
}

proc timing_summary {label} {
    estimate_parasitics -placement
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    out [format "%-24s WNS %8.3f ns   TNS %10.3f ns   hold WNS %7.3f ns" $label \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    return [sta::time_sta_ui $wns]
}

set kit_scale     {li1 1.0}
set updated_scale {met1 1.15 met2 1.15 met3 1.10 met4 1.10 met5 1.10}

out "Placed timing of $db_file, ss_100C_1v60, mode func, ideal clocks"
out ""
layer_rc $rc_file $kit_scale
set base_wns [timing_summary "kit RC"]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/placed_paths_kit.rpt

layer_rc $rc_file $updated_scale
set scaled_wns [timing_summary "kit update RC"]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/placed_paths_update.rpt
out [format "%-24s %.3f ns of WNS" "kit update cost" [expr {$base_wns - $scaled_wns}]]

# ----------------------------------------------------------------------
# SRAM dout nets
# ----------------------------------------------------------------------
# Length is the half perimeter of the net's pins, load is the pins plus
# the estimated wire, both with the kit update's capacitance.
out ""
out [format "%-32s %9s %9s  %s" "dout net" "length um" "load fF" "result"]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set worst_length 0.0
set worst_load   0.0
set misses 0
set count 0
set unused 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
            incr unused
            continue
        }
        set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
        foreach pin [$net getITerms] {
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
        }
        set length [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
        set sta_net [sta::find_net [$net getName]]
        set load [expr {[$sta_net capacitance $scene max] * 1e15}]
        set ok [expr {$length <= $dout_length_limit && $load <= $dout_load_limit}]
        if {!$ok} {
            incr misses
        }
        incr count
        set worst_length [expr {max($worst_length, $length)}]
        set worst_load   [expr {max($worst_load, $load)}]
        out [format "%-32s %9.1f %9.2f  %s" "[$inst getName]/[[$iterm getMTerm] getName]" $length $load [expr {$ok ? "" : "over"}]]
    }
}
out ""
out [format "dout nets: %d, over %s um or %s fF: %d, longest %.1f um, largest %.2f fF, unread dout pins: %d" \
    $count $dout_length_limit $dout_load_limit $misses $worst_length $worst_load $unused]
close $report

# A miss, or no dout net found, fails the run.
exit [expr {$misses > 0 || $count == 0}]
