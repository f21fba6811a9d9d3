# ----------------------------------------------------------------------
# write_netlist.tcl
# A database's netlist as Verilog
# ----------------------------------------------------------------------
# Environment: PROOF_DB (the database), PROOF_V (the netlist written).
foreach name {PROOF_DB PROOF_V} {
    if {![info exists ::env($name)]} {
        utl::error FLW 847 "write_netlist.tcl: $name is not set"
    }
}
read_db $::env(PROOF_DB)
write_verilog $::env(PROOF_V)
