# ----------------------------------------------------------------------
# pre_cts.tcl
# Clock root buffers and tree builder options
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] padding.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Root buffers
# ----------------------------------------------------------------------
# The constraints drive every input with buf_2, clocks too. On its own
# the core_clk port drove 0.28 pF of wire to the two roots of the tree
# with a slew of 2.1 ns at the slow corner. A clkbuf_16 at each clock
# port takes that load, and the tree is built below it.
set root_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach port {core_clk apb_pclk} {
    set bterm [$block findBTerm $port]
    set net   [$bterm getNet]
    set tree  [odb::dbNet_create $block ${port}_root]
    $tree setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $tree
    }
    set buffer [odb::dbInst_create $block $root_master ${port}_root_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tree
    set box [$bterm getBBox]
    $buffer setLocation [$core xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# ----------------------------------------------------------------------
# Tree builder options
# ----------------------------------------------------------------------
# The trees are built and balanced here alone, and nothing is added after
# them. Each option and its reason:
#   -sink_clustering_enable, size 20, diameter 50 um
#       leaf nets of at most 20 sinks within 50 um, so that a clkbuf_4
#       leaf meets the 150 ps clock-pin slew at the typical corner
#   -repair_clock_nets
#       buffers the long trunk wires between the regions
#   -root_buf clkbuf_16, -buf_list clkbuf_4 to clkbuf_16
#       the clock buffers of the library; the root drives the trunks
#   -apply_ndr none
#       no wide-spacing rule on the clock nets: with the builder's rule on
#       300 clock nets, the trial global route of R27 overflowed by 53,342,
#       and without it by 9,376, while the clock-pin slew stays within its
#       limit
# The tree builder balances the SRAMs by their insertion delay and adds
# its own delay buffers where a subtree is early.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list $::env(CTS_BUF_LIST)]
