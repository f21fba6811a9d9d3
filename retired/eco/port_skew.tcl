# ----------------------------------------------------------------------
# port_skew.tcl
# Clock edits that bring the port registers nearer the mean clock arrival
# ----------------------------------------------------------------------
# Sourced by eco/eco_round.tcl when ECO_PORT_SKEW = 1 (the block's
# route_trim stage), after the input's parasitics are read and before the
# round takes out delay cells, so that the round's repairs see the edited
# clock tree and the nets whose pins change are routed again as touched
# nets.
#
# The figure is the one that the specification bounds (port registers of
# core_clk against the mean clock arrival, limits 0.5 ns at each corner in
# mode func): for every register clock pin of core_clk, macros left out,
# the clock arrival at the slow corner; the mean over all of them; and
# the largest distance from that mean among the registers that a path
# from an input or to an output of the snap_, push_ and apb_ ports
# reaches.
#
# Edits, in this order (each one names instances of the clock tree that
# the cts stage built; a name not found stops the round):
#
# 1. delaybuf_101_core_clk is taken out, its loads joined to its input
#    net. Reason: every one of the 100 port registers below it (push_data
#    through the output clock gates, and the operand registers of lanes 7,
#    9, 10 and 11) stood 0.572 to 0.796 ns after the mean at slow on
#    R95's final database with sign-off's parasitics, where the limit is
#    0.5 ns; R95's figure was 0.796 ns at u_push/push_data[59]. With it
#    taken out they stood 0.14 to 0.37 ns after the mean in a trial on
#    that database (new nets without wires).
# 2. u_push/push_valid's clock pin goes from clkbuf_leaf_71_core_clk_root_regs
#    (0.674 ns after the mean, the SRAM-side tree's long branch) to the net
#    of clkbuf_leaf_28_core_clk_root, 99 um away, through a clock buffer
#    of its own. Reason: after edit 1 it was the latest port register;
#    on leaf_28's net alone it would come 0.72 ns before the mean (trial,
#    new nets without wires), with a clkbuf_2 0.55 ns before.
# 3. g_lane[19].u_lane/u_operand_gate's clock pin gets a clock buffer of
#    its own. Reason: its 17 operand registers stood 0.675 to 0.681 ns
#    before the mean, the earliest port registers; a clkbuf_2 gave
#    0.50 ns before in the trial.
# 4. The delay buffers in front of four clock gates are taken out, each
#    gate joined to the leaf net that fed its delay buffer:
#    delaybuf_100_core_clk (g_lane[6] operand gate, on the net of
#    clkbuf_leaf_25_core_clk_root), delaybuf_93_core_clk (u_push output
#    gate 4, leaf 28), u_push/delaybuf_88_core_clk (output gates 7 and 3,
#    leaf 29) and u_push/delaybuf_99_core_clk (output gate 2, leaf 26).
#    Reason: with edits 1 to 3 alone (R96, runs/route_r96.rst) delaybuf_102
#    drives the three leaves of delaybuf_101 as well, and its subtree came
#    about 0.22 ns later than the trial had it: sign-off found 0.673 ns at
#    g_lane[6].u_lane/first (+0.673 ns, below delaybuf_100), and the
#    push_data registers below the four output gates at +0.59 to
#    +0.64 ns. In a trial on R96's final database with sign-off's
#    parasitics (the edited nets estimated from the placement) the four
#    taken out gave 0.545 ns at u_intake.held_track[0], lane 6 and
#    push_data within 0.45 ns of the mean.
#
# For edits 2 and 3 each master of ECO_PORT_SKEW_BUFFERS (clkbuf_2,
# clkdlybuf4s15_1, clkdlybuf4s18_1) is tried in turn, and the one that
# gives the smallest figure stays, where the worst hold slack at each
# loaded corner stays at the hold repair's margin or at its value before
# the edit, whichever is smaller. Setup is left to the round's repairs
# that follow: edit 1 takes 0.4 ns from the paths into push_data[59],
# whose data path runs through the delay cell u_push/hold23486, which the
# round takes out where its hold room allows.

proc ps_fail {text} {
    error "port_skew.tcl: $text"
}

proc ps_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        ps_fail "no instance $name"
    }
    return $inst
}

# ----------------------------------------------------------------------
# The figure
# ----------------------------------------------------------------------
proc ps_port_registers {} {
    set ports [get_ports -quiet {snap_* push_* apb_*}]
    set inputs [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
        ps_fail "no snap_, push_ or apb_ ports"
    }
    set clock_pins {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -from $inputs \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
            dict set clock_pins [get_full_name $clock_pin] 1
        }
    }
    foreach path_end [find_timing_paths -path_delay max -scenes slow -to $outputs \
                          -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path_end startpoint]
        if {[get_property $pin is_port]} continue
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"] {
            dict set clock_pins [get_full_name $clock_pin] 1
        }
    }
    if {[dict size $clock_pins] == 0} {
        ps_fail "no port register found"
    }
    return [dict keys $clock_pins]
}

# Register clock pins of core_clk, macros left out, with their arrival.
proc ps_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
            ps_fail "no clock arrival at [get_full_name $pin]"
        }
        dict set arrivals [get_full_name $pin] $arrival
    }
    if {[dict size $arrivals] == 0} {
        ps_fail "no register clock pin of core_clk"
    }
    return $arrivals
}

# The figure and its register: {distance name offset}
proc ps_figure {} {
    set arrivals [ps_arrivals]
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set worst {-1 {} 0}
    foreach name $::ps_registers {
        # registers of apb_pclk and the macros' clock pins
        if {![dict exists $arrivals $name]} continue
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {abs($offset) > [lindex $worst 0]} {
            set worst [list [expr {abs($offset)}] $name $offset]
        }
    }
    return $worst
}

proc ps_report {label} {
    lassign [ps_figure] distance name offset
    puts "port_skew: $label, [format %.3f $distance] ns at $name ([format %+.3f $offset] ns against the mean)"
    return $distance
}

proc ps_worst {delay corner} {
    set path_end [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq ""} {
        return 1e9
    }
    return [get_property $path_end slack]
}

# ----------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------
proc ps_take_out {block name} {
    set inst [ps_inst $block $name]
    set keep [[$inst findITerm A] getNet]
    set drop [[$inst findITerm X] getNet]
    if {$keep eq "NULL" || $drop eq "NULL" || [llength [$drop getBTerms]] > 0} {
        ps_fail "clock buffer $name cannot be taken out"
    }
    set loads [llength [$drop getITerms]]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach term [$drop getITerms] {
        $term disconnect
        $term connect $keep
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $drop
    puts "port_skew: $name taken out, [expr {$loads - 1}] loads joined to [$keep getName]"
}

# A clock buffer of its own in front of pin (instance, pin name), on the
# net of source's output when source is given; the masters are tried in
# turn and the best kept.
proc ps_own_buffer {block inst_name pin_name source index} {
    set inst [ps_inst $block $inst_name]
    set term [$inst findITerm $pin_name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        ps_fail "no connected pin $pin_name on $inst_name"
    }
    if {$source ne ""} {
        set net [[[ps_inst $block $source] findITerm X] getNet]
        if {$net eq "NULL"} {
            ps_fail "$source drives no net"
        }
        $term disconnect
        $term connect $net
        puts "port_skew: $inst_name/$pin_name moved to net [$net getName] of $source"
    }
    set sta_pin [get_pins "[$inst getName]/$pin_name"]
    set box [$term getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set floor {}
    foreach corner {slow fast} {
        dict set floor $corner [expr {min([ps_worst min $corner], $::round_hold_margin)}]
    }
    set masters [round_env ECO_PORT_SKEW_BUFFERS "sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1"]
    unset_dont_use $masters
    # insert_buffer adds the cell's hierarchy and a number to the names
    # given, so the buffer is found as the pin's driver.
    insert_buffer -buffer_cell [lindex $masters 0] -load_pins $sta_pin -location [list $x $y] \
        -buffer_name port_skew_$index -net_name port_skew_net_$index
    set net [$term getNet]
    set buffer NULL
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set buffer [$other getInst]
        }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne [lindex $masters 0]} {
        ps_fail "insert_buffer laid no [lindex $masters 0] at $inst_name/$pin_name"
    }
    $net setSigType CLOCK
    set best ""
    set best_figure 1e9
    set report {}
    foreach master $masters {
        if {[[$buffer getMaster] getName] ne $master} {
            replace_cell [$buffer getName] $master
        }
        set figure [lindex [ps_figure] 0]
        set holds {}
        set fits 1
        foreach corner {slow fast} {
            set hold [ps_worst min $corner]
            lappend holds [format %.3f $hold]
            if {$hold < [dict get $floor $corner]} {
                set fits 0
            }
        }
        lappend report "[string map {sky130_fd_sc_hd__ {}} $master]: [format %.3f $figure] ns, worst hold [join $holds /]"
        if {$fits && $figure < $best_figure} {
            set best $master
            set best_figure $figure
        }
    }
    if {[info exists ::weak_buffers]} {
        set_dont_use $::weak_buffers
    }
    if {[info exists ::delay_masters]} {
        set_dont_use $::delay_masters
    }
    if {$best eq ""} {
        ps_fail "no clock buffer at $inst_name/$pin_name keeps the hold slack ([join $report {; }])"
    }
    if {[[$buffer getMaster] getName] ne $best} {
        replace_cell [$buffer getName] $best
    }
    puts "port_skew: [$buffer getName] ($best) at $inst_name/$pin_name; [join $report {; }]"
}

proc ps_run {} {
    set block [ord::get_db_block]
    set ::ps_registers [ps_port_registers]
    set arrivals [ps_arrivals]
    set counted [llength [lmap name $::ps_registers {expr {[dict exists $arrivals $name] ? $name : [continue]}}]]
    if {$counted == 0} {
        ps_fail "no port register of core_clk"
    }
    puts "port_skew: $counted port registers of core_clk, [dict size $arrivals] register clock pins"
    set start [ps_report "input"]
    ps_take_out $block delaybuf_101_core_clk
    ps_report "delaybuf_101_core_clk taken out"
    ps_own_buffer $block {u_push/push_valid$_DFFE_PN0P_} CLK clkbuf_leaf_28_core_clk_root 0
    ps_report "push_valid on its own clock buffer"
    ps_own_buffer $block {g_lane\[19\].u_lane/u_operand_gate.u_cell} CLK "" 1
    ps_report "lane 19 operand gate on its own clock buffer"
    foreach name {delaybuf_100_core_clk delaybuf_93_core_clk u_push/delaybuf_88_core_clk u_push/delaybuf_99_core_clk} {
        ps_take_out $block $name
    }
    set end [ps_report "the delay buffers of four clock gates taken out"]
    if {$end >= $start} {
        ps_fail "the edits leave [format %.3f $end] ns, no better than [format %.3f $start] ns"
    }
    foreach corner {slow fast} {
        puts "port_skew: worst setup [format %.3f [ps_worst max $corner]] ns and hold [format %.3f [ps_worst min $corner]] ns at $corner after the edits"
    }
}

ps_run
