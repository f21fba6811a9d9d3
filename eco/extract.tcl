# ----------------------------------------------------------------------
# extract.tcl
# Input parasitics and slack for the kit-update ECO
# ----------------------------------------------------------------------
# Runs in a session of its own, ahead of eco.tcl. OpenRCX rewrites every
# net's wire in the database it extracts (one path from the driver, with
# the layer changed by vias), and the detailed router of this OpenROAD
# misreads such wires: it takes a via down as a via up, so met1 wires
# come back on met2, and it joins a turn to the next extended point
# (DRT-1010). The ECO's own session therefore only reads the SPEF.
set kit     $::env(ECO_KIT)
set out     $::env(ECO_OUT)
set cells   $::env(ECO_SC_LIB_DIR)/sky130_fd_sc_hd
set sram    $::env(ECO_SRAM_LIB)
file mkdir $out

define_corners slow fast
read_liberty -corner slow ${cells}__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast ${cells}__ff_n40C_1v95.lib
read_liberty -corner fast $sram

read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Extraction with the released and the updated rules
# ----------------------------------------------------------------------
# Maximum RC at the slow corner and minimum at the fast one, as sign-off
# extracts.
define_process_corner -ext_model_index 0 X

# ECO_LABELS = released alone serves the block's own repair after
# routing (the Makefile's route_fix stage).
set labels {released updated}
if {[info exists ::env(ECO_LABELS)]} {
    set labels $::env(ECO_LABELS)
}
set rules [dict create released $::env(ECO_RULES_DIR) updated $kit]
foreach label $labels {
    set rules_dir [dict get $rules $label]
    foreach {corner rc} {slow max fast min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
        write_spef $out/input_${label}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $out/input_${label}_$corner.spef
        puts "eco: input, $label kit, $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 3
        report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    }
}
