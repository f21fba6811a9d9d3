# ----------------------------------------------------------------------
# capacity_route.tcl
# Global routing of a stored database with given layer capacities
# ----------------------------------------------------------------------
# usage: CAP_DB=DB CAP_ADJ="a1 a2 a3 a4" CAP_CLOCK=met1-met4 CAP_OUT=DIR \
#        [CAP_SDC=SDC CAP_KIT=KITDIR] openroad -threads 1 -exit scripts/capacity_route.tcl
#
# Routes every net of CAP_DB globally with the capacity reductions CAP_ADJ
# on met1 to met4 and the clock nets on the CAP_CLOCK layers, and writes
# the router's congestion reports (every fifth extra iteration) to
# CAP_OUT. Without CAP_SDC the clock nets are not known to the router and
# are routed as signals on met1 to met4. Used for the capacity runs R16 to
# R22 (runs/global_route_capacity.rst); it judges a placement and changes
# nothing in the flow.
foreach name {CAP_DB CAP_ADJ CAP_CLOCK CAP_OUT} {
    if {![info exists ::env($name)]} {
        puts stderr "capacity_route.tcl: $name is not set"
        exit 1
    }
}
if {[info exists ::env(CAP_SDC)]} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    read_liberty $::env(CAP_KIT)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
}
read_db $::env(CAP_DB)
if {[info exists ::env(CAP_SDC)]} {
    read_sdc $::env(CAP_SDC)
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
}
if {[llength $::env(CAP_ADJ)] != 4} {
    puts stderr "capacity_route.tcl: CAP_ADJ needs four values, met1 to met4"
    exit 1
}
set_routing_layers -signal met1-met4 -clock $::env(CAP_CLOCK)
foreach layer {met1 met2 met3 met4} adjustment $::env(CAP_ADJ) {
    set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $::env(CAP_OUT)
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion \
    -congestion_report_file $::env(CAP_OUT)/congestion.rpt
