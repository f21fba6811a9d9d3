# ----------------------------------------------------------------------
# port_skew_run.tcl
# eco/port_skew.tcl on a database of its own, for its negative test
# ----------------------------------------------------------------------
# Reads PORT_SKEW_DB and PORT_SKEW_SDC with the released kit at the
# round's two corners, without parasitics, and sources eco/port_skew.tcl
# as eco/eco_round.tcl does.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd
set sram  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
define_corners slow fast
read_liberty -corner slow ${cells}__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast ${cells}__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $::env(PORT_SKEW_DB)
read_sdc $::env(PORT_SKEW_SDC)
set_propagated_clock [all_clocks]

proc round_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set round_hold_margin 0.05
source eco/port_skew.tcl
