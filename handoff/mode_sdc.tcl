# ----------------------------------------------------------------------
# mode_sdc.tcl
# Block constraints of one mode, as read on the layout
# ----------------------------------------------------------------------
#
# openroad -threads 1 -exit handoff/mode_sdc.tcl
# Reads HANDOFF_DB with the SPEF of each corner in HANDOFF_SPEF (corner=file
# pairs) and the SDC files HANDOFF_SDC in mode HANDOFF_MODE, and writes
# the constraints with every port budget resolved to HANDOFF_SDC_OUT.

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_KIT HANDOFF_SDC HANDOFF_MODE HANDOFF_SDC_OUT} {
    if {![info exists ::env($name)]} {
        puts "FAIL mode_sdc: $name is not set"
        exit 1
    }
}
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set sram_lib $::env(HANDOFF_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

set corners {}
set files [list $sram_lib $::env(HANDOFF_DB) {*}$::env(HANDOFF_SDC)]
foreach pair $::env(HANDOFF_SPEF) {
    lassign [split $pair =] corner spef
    dict set corners $corner $spef
    lappend files $spef $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
}
foreach file $files {
    if {![file exists $file]} {
        puts "FAIL mode_sdc: missing $file"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------
# All corners are loaded, so that each port budget refers to the
# register nearest the mean clock arrival at every corner.
define_corners {*}[dict keys $corners]
dict for {corner spef} $corners {
    read_liberty -corner $corner $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
    read_liberty -corner $corner $sram_lib
}
read_db $::env(HANDOFF_DB)
dict for {corner spef} $corners {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
foreach file $::env(HANDOFF_SDC) {
    source $file
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
if {![file exists $::env(HANDOFF_SDC_OUT)]} {
    puts "FAIL mode_sdc: no SDC written"
    exit 1
}
