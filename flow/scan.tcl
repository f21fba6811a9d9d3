# ----------------------------------------------------------------------
# scan.tcl
# Scan flip-flops, enable and hold connections
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace

# ----------------------------------------------------------------------
# Every flip-flop scanned
# ----------------------------------------------------------------------
set scan_en [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[string match *__sdlclkp_* $name]} continue
    if {[$master findMTerm CLK] eq "NULL" && [$master findMTerm CLK_N] eq "NULL"} continue
    if {[$master findMTerm SCE] eq "NULL"} {
        utl::error FLW 921 "scan.tcl: [$inst getName] ($name) is not a scan flip-flop"
    }
    lappend flops $inst
}

# ----------------------------------------------------------------------
# Enable and scan data
# ----------------------------------------------------------------------
# Until the chains are stitched after placement, each flop's scan input
# takes its own output, so that no input floats and shift holds the state.
foreach inst $flops {
    [$inst findITerm SCE] connect $scan_en
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    [$inst findITerm SCD] connect $net
}

utl::info FLW 922 "scan.tcl: [llength $flops] scan flip-flops"
