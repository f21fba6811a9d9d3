# ----------------------------------------------------------------------
# timing_model.tcl
# Liberty timing view of the block at one corner
# ----------------------------------------------------------------------
#
# openroad -threads 1 -exit handoff/timing_model.tcl
# Reads HANDOFF_DB with HANDOFF_SPEF at HANDOFF_CORNER, the SRAM view in
# HANDOFF_KIT and the SDC files HANDOFF_SDC in mode func, and writes
# HANDOFF_LIB. Every corner runs in a session of its own, because with
# several corners loaded the fast view takes the slow corner's delays.

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_KIT HANDOFF_SDC HANDOFF_LIB} {
    if {![info exists ::env($name)]} {
        puts "FAIL timing_model: $name is not set"
        exit 1
    }
}
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set corner   $::env(HANDOFF_CORNER)
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set sram_lib $::env(HANDOFF_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

foreach file [list $cell_lib $sram_lib $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) {*}$::env(HANDOFF_SDC)] {
    if {![file exists $file]} {
        puts "FAIL timing_model: missing $file"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The clock tree is built, so the port budgets count from the mean
# register arrival, as in sign-off.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
foreach file $::env(HANDOFF_SDC) {
    source $file
}

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------
report_checks -path_delay min_max -format end -group_path_count 3
write_timing_model -library_name shimoda_ade_$corner -cell_name shimoda_ade $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)] || [file size $::env(HANDOFF_LIB)] == 0} {
    puts "FAIL timing_model: no view written"
    exit 1
}
