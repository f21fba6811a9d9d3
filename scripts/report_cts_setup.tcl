# ----------------------------------------------------------------------
# report_cts_setup.tcl
# Setup after the post-tree repair, at the slow corner
# ----------------------------------------------------------------------
#
# SETUP_DB=DB SETUP_OUT=DIR BUILD=BUILD openroad -exit scripts/report_cts_setup.tcl
# Times the clock-tree database (after the repair in flow/post_cts.tcl)
# at the slow corner in mode func, with propagated clocks and placement
# parasitics, and writes DIR/setup_slow.rpt: the worst slack, the total
# negative slack, the ten worst endpoints of each path group and the
# worst path in full. The flow's own clock-tree
# report precedes that repair (SKIP_CTS_REPAIR_TIMING). A design that
# cannot be read, or a report without a slack, stops with status 1.

set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file   [expr {[info exists ::env(SETUP_DB)] ? $::env(SETUP_DB) : "$build/cts/4_cts.odb"}]
set out_dir   [expr {[info exists ::env(SETUP_OUT)] ? $::env(SETUP_OUT) : "$build/reports"}]
set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
file mkdir $out_dir
set report_file $out_dir/setup_slow.rpt

set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
set sdc_file $build/constraints/shimoda_ade.sdc
foreach file [list $db_file $cell_lib $sram_lib $sdc_file $flow_home/platforms/sky130hd/setRC.tcl] {
    if {![file exists $file]} {
        puts "FAIL report_cts_setup: missing $file"
        exit 1
    }
}
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $db_file
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    source $flow_home/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} message]} {
    puts "FAIL report_cts_setup: could not read the design: $message"
    exit 1
}
set worst [sta::worst_slack_cmd max]
set total [sta::total_negative_slack_cmd max]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
    puts "FAIL report_cts_setup: no setup slack in $db_file"
    exit 1
}
set report [open $report_file w]
puts $report "Setup of $db_file, corner slow, mode func, propagated clocks, placement parasitics"
puts $report [format "worst slack %.3f ns, total negative slack %.3f ns" [expr {$worst * 1e9}] [expr {$total * 1e9}]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -sort_by_slack >> $report_file
report_checks -path_delay max -digits 3 >> $report_file
puts [format "setup worst slack %.3f ns, total negative slack %.3f ns" [expr {$worst * 1e9}] [expr {$total * 1e9}]]
