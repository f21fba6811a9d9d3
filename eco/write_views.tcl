# ----------------------------------------------------------------------
# write_views.tcl
# ECO database, netlist and DEF from the routed database
# ----------------------------------------------------------------------
# Reads the ECO router's database, or the route_clean passes' when they
# run (Makefile, ECO_CLEAN_PASSES).
set out    $::env(ECO_OUT)
set design shimoda_ade_eco

read_db $::env(ECO_VIEWS_DB)
set db [ord::get_db]
global_connect
write_db $out/$design.odb

set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v

source $::env(FLOW_HOME)/scripts/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $out/$design.def
report_design_area
