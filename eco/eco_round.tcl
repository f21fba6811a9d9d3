# ----------------------------------------------------------------------
# eco_round.tcl
# The ECO round of eco/eco.tcl with three guards around its repairs
# ----------------------------------------------------------------------
# Runs eco/eco.tcl unchanged, with five of the commands that it calls
# wrapped (as eco/clean.tcl wraps the router), so that the block's
# route_fix stage, which runs eco/eco.tcl itself, keeps its result:
#
# - remove_fillers (before the round's snapshot): each signal net's pins
#   and, for each antenna diode, the input pin nearest to it on its net,
#   which it protects, are written down;
# - remove_buffers (the delay cells on paths that miss setup): a delay
#   cell whose removal would leave a hold or removal check through it
#   short of the hold repair's margin stays, and the others are taken
#   out here;
# - detailed_placement (after the repairs): each diode goes back on the
#   net of the pin that it protects, and with ECO_CAPTURE_SKEW = 1 a
#   flip-flop that still misses setup may get a clock buffer of its own;
# - global_route -end_incremental (after the round's own touched nets):
#   every net whose pins changed is touched too, and its wire removed;
# - repair_timing -setup: the margin ECO_SETUP_MARGIN (ns, 0 by default),
#   and no delay cell sized;
# - global_route -start_incremental, with ECO_FUNCTIONAL_PATCH = 1: the
#   functional patch (patch/functional_patch.tcl) once the incremental
#   route has started, so that its new cells and nets are the round's to
#   place and route;
# and, with ECO_FACE_BLOCKERS = 0, a face pin that the first face pass
# leaves for another net's wire is left to the route_edit stage.
#
# Reasons, from the kit-update ECO on R93's database (runs/eco_r93.rst):
# - The setup repair cloned u_push/_4825_ and moved the three antenna
#   diodes of its net u_push/_0891_ onto the clone's net, which reached a
#   clkbuf_16 500 um away. Net _0891_ kept its driver and loads, so the
#   round counted it untouched and attached its old wire again, still
#   reaching the diodes' pins, under the new guides that the incremental
#   global route gave it; the router stopped after its fourth iteration
#   with DRT-0206 (checkConnectivity error: two pins of u_push/_0891_
#   not reached), also with a seeded net order.
# - The round took out hold21259, the one delay cell between the reset
#   input core_rst_n and u_core_reset_sync.stage1 (the flow's
#   constraints count that path as missing setup), and its hold repair
#   did not lay it again; sign-off found hold -0.685 ns at slow on that
#   path, and removal -0.813 ns in shift from the same input.

set round_dir [file dirname [file normalize [info script]]]
set round_skew_done 0
set round_patch_done 0

proc round_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc round_signal_net {net} {
    expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}
}

proc round_pins_of {net} {
    set pins {}
    foreach term [$net getITerms] {
        lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    return [lsort $pins]
}

proc round_is_diode {inst} {
    string match "sky130_fd_sc_hd__diode*" [[$inst getMaster] getName]
}

proc round_center {term} {
    set box [[$term getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------
# Snapshot: pins of each net, and the pin that each diode protects
# ----------------------------------------------------------------------
rename ::remove_fillers ::round_remove_fillers
proc ::remove_fillers {args} {
    uplevel 1 [list ::round_remove_fillers {*}$args]
    set block [ord::get_db_block]
    array unset ::round_pins
    foreach net [$block getNets] {
        if {[round_signal_net $net]} {
            set ::round_pins([$net getName]) [round_pins_of $net]
        }
    }
    set ::round_guarded {}
    foreach inst [$block getInsts] {
        if {![round_is_diode $inst]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {![round_signal_net $net]} continue
            lassign [round_center $term] x y
            set best {}
            set best_distance 0
            foreach other [$net getITerms] {
                if {[round_is_diode [$other getInst]] || ![$other isInputSignal]} continue
                lassign [round_center $other] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {$best eq {} || $distance < $best_distance} {
                    set best [list [[$other getInst] getName] [[$other getMTerm] getName]]
                    set best_distance $distance
                }
            }
            if {$best ne {}} {
                lappend ::round_guarded [list [$inst getName] [[$term getMTerm] getName] {*}$best]
            }
        }
    }
    puts "eco_round: [array size ::round_pins] signal nets, [llength $::round_guarded] antenna diodes each with the pin that it protects"
}

# ----------------------------------------------------------------------
# Delay cells: kept where hold or removal needs them
# ----------------------------------------------------------------------
set round_hold_margin [round_env ECO_HOLD_MARGIN 0.05]

# The smallest min-path slack through the cell's output at a loaded
# corner, less the cell's own delay on that path.
proc round_hold_room {name} {
    set cell [get_cells $name]
    set room 1e9
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner \
                              -through [get_pins -of_objects $cell -filter "direction == output"] \
                              -group_path_count 1 -endpoint_path_count 1] {
            set in_arrival ""
            set out_arrival ""
            foreach point [get_property $path_end points] {
                set pin [get_property $point pin]
                if {[get_full_name [get_cells -of_objects $pin]] ne $name} continue
                if {[get_property $pin direction] eq "input"} {
                    set in_arrival [get_property $point arrival]
                } else {
                    set out_arrival [get_property $point arrival]
                }
            }
            if {$in_arrival eq "" || $out_arrival eq ""} {
                error "eco_round.tcl: no arrival at the pins of $name on its min path at $corner"
            }
            set room [expr {min($room, [get_property $path_end slack] - ($out_arrival - $in_arrival))}]
        }
    }
    return $room
}

# A search with -through keeps its pins among the timing exceptions, and
# remove_buffers then refuses those cells as constrained (RSZ-0097, also
# after a search without it), so each delay cell is taken out here: the
# pins of its output net go to its input net, and the cell and that net
# are deleted. A cell whose output net holds a port keeps that net.
proc round_take_out {block inst} {
    set keep [[$inst findITerm A] getNet]
    set drop [[$inst findITerm X] getNet]
    if {$keep eq "NULL" || $drop eq "NULL"} {
        error "eco_round.tcl: delay cell [$inst getName] has an unconnected pin"
    }
    if {[llength [$drop getBTerms]] > 0} {
        if {[llength [$keep getBTerms]] > 0} {
            error "eco_round.tcl: delay cell [$inst getName] lies between two ports"
        }
        lassign [list $drop $keep] keep drop
    }
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    foreach term [$drop getITerms] {
        $term disconnect
        $term connect $keep
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $drop
}

rename ::remove_buffers ::round_remove_buffers
proc ::remove_buffers {args} {
    if {[llength $args] == 0} {
        error "eco_round.tcl: remove_buffers with no cell named"
    }
    set block [ord::get_db_block]
    set rooms {}
    foreach name $args {
        dict set rooms $name [round_hold_room $name]
    }
    set taken 0
    dict for {name room} $rooms {
        if {$room < $::round_hold_margin} {
            puts "eco_round: delay cell $name kept, hold or removal slack less its delay [format %.3f $room] ns"
            continue
        }
        round_take_out $block [$block findInst $name]
        incr taken
        puts "eco_round: delay cell $name taken out, hold or removal slack less its delay [format %.3f $room] ns"
    }
    puts "eco_round: $taken of [llength $args] delay cells taken out"
}

# ----------------------------------------------------------------------
# Capture clock buffers at setup-missing flip-flops
# ----------------------------------------------------------------------
# With ECO_CAPTURE_SKEW = 1 (the route_trim and eco_trim stages), after
# the repairs each flip-flop whose D pin still misses setup at slow gets
# a clock buffer of its own in front of its clock pin, beside the pin.
# Of the masters ECO_CAPTURE_BUFFERS (clkbuf_2, clkdlybuf4s15_1,
# clkdlybuf4s18_1) the one with the largest setup slack stays, where the
# slack grows, the hold slack at the flip-flop's data pins stays at the
# hold repair's margin or more at both loaded corners, and the paths
# that it launches keep a setup slack at least as large as its own;
# otherwise the buffer is taken out again. Reason: on R93's route_fix
# database the setup repair's own moves left u_push/commit_din0[20] at
# -0.114 ns at slow (sizing alone -0.149 ns; R94 at sign-off -0.081 ns),
# from the input push_ready across the die, with the path's long-haul
# buffers at their largest sizes, while the flip-flop's clock comes
# 0.5 ns before the mean arrival. On R94's final database with
# sign-off's parasitics a clkbuf_2 gave that flip-flop +0.143 ns and a
# clkdlybuf4s18_1 +0.310 ns, with 0.128 ns of hold left
# (runs/route_r94.rst).
proc round_setup_slack {args} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}
proc round_hold_slack {pin} {
    set worst 1e9
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}
proc round_capture_skew {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set masters [round_env ECO_CAPTURE_BUFFERS "sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1"]
    unset_dont_use $masters
    set flops {}
    foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin is_port]} continue
        set cell [get_cells -of_objects $pin]
        if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] == 0 || [get_property $pin lib_pin_name] ne "D"} continue
        lappend flops [get_full_name $cell]
    }
    set kept 0
    set index 0
    foreach name [lsort -unique $flops] {
        set d [get_pins $name/D]
        set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set before [round_setup_slack -to $d]
        set clock_term [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
        set box [$clock_term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        # insert_buffer adds the cell's hierarchy and a number to the
        # names given, so the buffer is found as the clock pin's driver.
        insert_buffer -buffer_cell [lindex $masters 0] -load_pins [get_pins $name/CLK] \
            -location [list $x $y] -buffer_name capture_skew_$index -net_name capture_skew_net_$index
        incr index
        set clock_net [$clock_term getNet]
        set buffer NULL
        foreach term [$clock_net getITerms] {
            if {[$term isOutputSignal]} {
                set buffer [$term getInst]
            }
        }
        if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne [lindex $masters 0]} {
            error "eco_round.tcl: insert_buffer laid no [lindex $masters 0] at $name"
        }
        $clock_net setSigType CLOCK
        # each master in turn; the one with the largest setup slack that
        # keeps the hold margin and the launched paths' slack stays
        set best ""
        set best_setup $before
        set report {}
        foreach master $masters {
            if {[[$buffer getMaster] getName] ne $master} {
                replace_cell [$buffer getName] $master
            }
            set after [round_setup_slack -to $d]
            set hold [round_hold_slack $inputs]
            set launched [round_setup_slack -from [get_pins $name/CLK]]
            lappend report "[string map {sky130_fd_sc_hd__ {}} $master]: setup [format %.3f $after], hold [format %.3f $hold], launched [format %.3f $launched]"
            if {$after > $best_setup && $hold >= $::round_hold_margin && $launched >= $after} {
                set best $master
                set best_setup $after
            }
        }
        if {$best ne ""} {
            if {[[$buffer getMaster] getName] ne $best} {
                replace_cell [$buffer getName] $best
            }
            incr kept
            puts "eco_round: capture buffer [$buffer getName] ($best) at $name, setup [format %.3f $before] before; [join $report {; }]"
        } else {
            round_take_out $block $buffer
            puts "eco_round: no capture buffer at $name, setup [format %.3f $before] before; [join $report {; }]"
        }
    }
    if {[info exists ::weak_buffers]} {
        set_dont_use $::weak_buffers
    }
    puts "eco_round: [llength [lsort -unique $flops]] flip-flops missing setup after the repairs, $kept capture buffers kept"
}

# ----------------------------------------------------------------------
# Diodes back on the nets of the pins that they protect
# ----------------------------------------------------------------------
rename ::detailed_placement ::round_detailed_placement
proc ::detailed_placement {args} {
    set block [ord::get_db_block]
    set moved 0
    foreach entry $::round_guarded {
        lassign $entry diode_name diode_pin inst_name pin_name
        set diode [$block findInst $diode_name]
        set inst [$block findInst $inst_name]
        if {$diode eq "NULL" || $inst eq "NULL"} continue
        set pin [$inst findITerm $pin_name]
        set term [$diode findITerm $diode_pin]
        if {$pin eq "NULL" || $term eq "NULL" || [$pin getNet] eq "NULL"} continue
        if {[$term getNet] ne [$pin getNet]} {
            $term disconnect
            $term connect [$pin getNet]
            incr moved
        }
    }
    puts "eco_round: $moved antenna diodes put back on the net of the pin that they protect"
    if {[round_env ECO_CAPTURE_SKEW 0] && !$::round_skew_done} {
        set ::round_skew_done 1
        round_capture_skew
    }
    uplevel 1 [list ::round_detailed_placement {*}$args]
}

# ----------------------------------------------------------------------
# Nets whose pins changed count as touched
# ----------------------------------------------------------------------
rename ::global_route ::round_global_route
proc ::global_route {args} {
    if {"-start_incremental" in $args && [round_env ECO_FUNCTIONAL_PATCH 0] && !$::round_patch_done} {
        uplevel 1 [list ::round_global_route {*}$args]
        set ::round_patch_done 1
        uplevel #0 [list source [file join [file dirname $::round_dir] patch functional_patch.tcl]]
        return
    }
    if {"-end_incremental" in $args} {
        set block [ord::get_db_block]
        set repinned 0
        foreach net [$block getNets] {
            if {![round_signal_net $net]} continue
            set name [$net getName]
            if {[dict exists $::touched $name]} continue
            if {[info exists ::round_pins($name)] && $::round_pins($name) eq [round_pins_of $net]} continue
            dict set ::touched $name $net
            if {[dict exists $::detached $name]} {
                odb::dbWire_destroy [dict get $::detached $name]
                dict unset ::detached $name
            }
            incr repinned
        }
        puts "eco_round: $repinned nets whose pins changed while their cells stayed, touched as well"
        uplevel 1 [list ::round_global_route {*}$args]
        set ::round_face_window 1
        return
    }
    uplevel 1 [list ::round_global_route {*}$args]
}

# ----------------------------------------------------------------------
# Setup repair: its margin, and the delay cells left as they are
# ----------------------------------------------------------------------
# The delay cells are kept from the setup repair's sizing, since a delay
# cell sized up is a faster delay cell: a delay cell that a setup path
# can spare is taken out above, where its hold room allows. Reason: in
# the block's round on R93's route_fix database (route_trim stage) the
# setup repair took hold at slow from +0.223 to -0.262 ns at
# u_core_reset_sync.stage1, whose input path from core_rst_n runs
# through the delay cell hold21259, and the hold repair after it could
# not mend it.
proc round_is_delay_cell {inst} {
    regexp {^sky130_fd_sc_hd__(dlygate|clkdlybuf4s|dlymetal6s)} [[$inst getMaster] getName]
}
rename ::repair_timing ::round_repair_timing
proc ::repair_timing {args} {
    set index [lsearch -exact $args -setup_margin]
    if {"-setup" ni $args} {
        return [uplevel 1 [list ::round_repair_timing {*}$args]]
    }
    if {$index >= 0} {
        lset args [expr {$index + 1}] [round_env ECO_SETUP_MARGIN 0.0]
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[round_is_delay_cell $inst] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "eco_round: [llength $held] delay cells kept from the setup repair"
    set failed [catch {uplevel 1 [list ::round_repair_timing {*}$args]} result options]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    return -options $options $result
}

# ----------------------------------------------------------------------
# Face pins left to the route_edit stage
# ----------------------------------------------------------------------
# With ECO_FACE_BLOCKERS = 0 (the block's route_trim stage) a face pin
# that the round's first face pass cannot join for another net's wire
# within met4 spacing is left to the route_edit stage's face passes, and
# that wire stays: the pin's entry is taken off the face pass's list of
# pins left (fa_left) before the round reads it. Reason: on R93's
# route_fix database the round took out commit_addr1[5]'s wire, which
# blocked commit_addr1[6] at u_commit's east face (the pin that the
# route_edit stage joins by a met2 column); the router led
# commit_addr1[5] again onto commit_addr1[6]'s met4 at the face, and the
# route_edit stage stopped with that pin left (FLW-0809).
set round_face_window 0
if {![round_env ECO_FACE_BLOCKERS 1]} {
    proc round_drop_blockers {args} {
        if {!$::round_face_window || ![info exists ::fa_left]} return
        set kept {}
        foreach left $::fa_left {
            if {[string match "*within met4 spacing of net *" $left]} {
                puts "eco_round: face pin left to the route_edit stage, its blocker kept: $left"
            } else {
                lappend kept $left
            }
        }
        set ::fa_left $kept
    }
    proc round_close_face_window {args} {
        set ::round_face_window 0
    }
    trace add variable ::fa_left write round_drop_blockers
    trace add variable ::blockers write round_close_face_window
}

source $round_dir/eco.tcl
