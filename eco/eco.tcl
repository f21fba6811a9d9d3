# ----------------------------------------------------------------------
# eco.tcl
# Kit-update ECO on the final database
# ----------------------------------------------------------------------
set kit     $::env(ECO_KIT)
set out     $::env(ECO_OUT)
set flow    $::env(ECO_FLOW_DIR)
set cells   $::env(ECO_SC_LIB_DIR)/sky130_fd_sc_hd
set sram    $::env(ECO_SRAM_LIB)
file mkdir $out

# The same round serves the block's own repair after routing (the
# Makefile's route_fix stage) with the released kit: ECO_LABEL names the
# input's parasitics that eco/extract.tcl wrote (updated or released),
# ECO_RC_TCL the layer RC, ECO_SWAP = 0 leaves out the banned cells'
# swap, and ECO_DESIGN names the SDC that the round writes.
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set label   [env_or ECO_LABEL updated]
set rc_tcl  [env_or ECO_RC_TCL $kit/setRC.tcl]
set swap_on [env_or ECO_SWAP 1]
set design  [env_or ECO_DESIGN shimoda_ade_eco]

proc lines {path} {
    set file [open $path]
    set text [string trim [read $file]]
    close $file
    split $text \n
}

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------
# Corners and Liberty as the flow's configuration gives them, with the
# SRAM's typical view at both.
define_corners slow fast
read_liberty -corner slow ${cells}__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast ${cells}__ff_n40C_1v95.lib
read_liberty -corner fast $sram

read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
set_propagated_clock [all_clocks]
source $rc_tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set banned {}
if {$swap_on} {
    set banned [lines $kit/banned_cells.txt]
}
# The round's repairs use no buffer of drive 1 or 2. Reason: they see the
# touched nets' wires only as estimates, and in the block's repair round
# on R82 (R83) repair_design led long nets by clkbuf_1 and clkbuf_2 that
# the routed wires then loaded to 2.06 ns of slew and 228.7 fF against
# 181.3 at slow, with a setup miss of -0.505 ns through one of them.
# Nor does the slew and setup repair use the delay cells: with the weak
# buffers barred, R84's repair_design led long nets by
# clkdlybuf4s18_1 (0.70 and 0.74 ns each on the worst setup path at
# sign-off, -0.618 ns). The hold repair gets the delay cells back.
set weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set delay_masters {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal6s*}
set_dont_use [concat $banned $weak_buffers $delay_masters {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}]

# ----------------------------------------------------------------------
# Snapshot of the input placement
# ----------------------------------------------------------------------
proc place_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

remove_fillers

# The nets on each instance's pins, so that a change of connection with
# the cell in place (a pin swap of the setup repair) counts as a touch.
# Reason: in the block's repair round R84 a swap of two input pins of
# u_push/_6153_ left its wires on the old pins, an open at sign-off.
proc conn_of {inst} {
    set conn {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        lappend conn [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $conn
}

array set before {}
array set before_conn {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [place_of $inst]
    set before_conn([$inst getName]) [conn_of $inst]
}

# Wire of a net as a sorted list of its points and vias, each with its
# layer, so that a rewritten encoding of the same shapes compares equal.
proc wire_text {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set text {}
    set layer {}
    set point {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            lappend text [list $layer {*}$point]
        } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
            lappend text [list [[$decoder getTechVia] getName] {*}[lrange $point 0 1]]
        } elseif {$op == $::odb::dbWireDecoder_VIA} {
            lappend text [list [[$decoder getVia] getName] {*}[lrange $point 0 1]]
        }
    }
    rename $decoder ""
    return [lsort -unique $text]
}

proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

array set wires {}
set wired 0
foreach net [signal_nets $block] {
    set wires([$net getName]) [wire_text $net]
    if {$wires([$net getName]) ne {}} {
        incr wired
    }
}
puts "eco: input, [array size wires] signal nets, $wired with wires"

proc report_slack {label} {
    foreach corner {slow fast} {
        puts "eco: $label, $corner corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 3
        report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    }
}

# ----------------------------------------------------------------------
# Parasitics of the input
# ----------------------------------------------------------------------
# Extracted with the updated rules by eco/extract.tcl in a session of its
# own, because extraction rewrites the wires of this database.
foreach corner {slow fast} {
    read_spef -corner $corner $out/input_${label}_$corner.spef
}
report_slack "input, $label kit"

# ----------------------------------------------------------------------
# Delay cells on paths that miss setup
# ----------------------------------------------------------------------
# The delay cells of the flow's hold repair that lie on the worst path of
# an endpoint missing setup at the slow corner are taken out before the
# repair. Reason: R82's worst setup paths (-1.270 ns, u_push/push_valid
# to u_push/push_data[25]) ran through three dlygate4sd3_1 of 1.28 to
# 1.43 ns each, laid when the capture clock came later than the reroute
# of the clock tree left it. In a trial on R82's database, taking out the
# 36 delay cells of the 38 failing endpoints' worst paths gave -0.759 ns,
# and sizing up +0.016 ns, with the hold repair below putting ten buffers
# back (runs/route_r83.rst). The nets that the removal joins are routed
# again with the touched nets. The removal runs before the incremental
# global route starts, which cannot follow it (GRT-0703).
set delay_cells {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        if {[string match "sky130_fd_sc_hd__dlygate*" [get_property $cell ref_name]]} {
            set name [get_full_name $cell]
            if {$name ni $delay_cells} {
                lappend delay_cells $name
            }
        }
    }
}
set joined_nets {}
foreach name $delay_cells {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend joined_nets [$net getName]
        }
    }
}
# remove_buffers with no argument would take out every buffer.
if {[llength $delay_cells] > 0} {
    remove_buffers {*}$delay_cells
}
puts "eco: [llength $delay_cells] delay cells taken out of paths that miss setup"
report_slack "delay cells taken out"

source $flow/routing_layers.tcl
# The macros' interiors are closed to the reroute on met3 and met4 while
# it runs (flow/macro_keepout.tcl gives the reason).
source $flow/macro_keepout.tcl
ade_macro_keepout_create

# Every signal wire is detached from its net while the incremental global
# route runs, and attached again after it, so that the router leads the
# touched nets over an empty grid, around the macros, and leaves the
# congestion to the detailed router. Reason: with the wires in place the
# global router counts them as used tracks, found the channels full and
# led the touched nets over the macros instead (on R82's database 226 of
# 4,269 touched nets had guides over a macro's interior, 146 with no
# capacity reduction at all), and 99% of the detailed router's 2,268
# violations after nine iterations lay inside the macros. With the wires
# detached, 23 nets had guides over a macro's interior, those at face
# pins, and the router fell to 27 violations in nine iterations
# (runs/eco_r83.rst).
set detached [dict create]
foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wire detach
        dict set detached [$net getName] $wire
    }
}
puts "eco: [dict size $detached] signal wires detached for the global route"
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------
# Swap of banned cells
# ----------------------------------------------------------------------
array set swap {}
if {$swap_on} {
    foreach line [lines $kit/swap_cells.txt] {
        lassign $line old new
        set swap($old) $new
    }
}

set swapped {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists swap($master)]} continue
    replace_cell [$inst getName] $swap($master)
    lappend swapped "[$inst getName] $master $swap($master)"
}
set file [open $out/swapped.txt w]
puts $file [join $swapped \n]
close $file
puts "eco: [llength $swapped] banned instances swapped"
report_slack "swapped"

# ----------------------------------------------------------------------
# Repair under the updated RC
# ----------------------------------------------------------------------
# The nets on the turned SRAMs' face pins are kept from buffering. Reason:
# a buffer on such a net gives the face pin a new net whose access the
# face repair must lay again, and in the block's first repair round on
# R82 the hold repair's buffers on two COEF address nets (net23324 at
# COEF0, net23287 at COEF2) left router markers that neither the face
# repair nor two route_clean passes cleared. Their drivers can still be
# sized.
set face_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] eq "R0"} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend face_nets $net
        }
    }
}
puts "eco: [llength $face_nets] nets of the turned SRAMs' pins kept from buffering"

# In the block's round (ECO_CLOCK_SINK_SLEW, in ns at the loaded
# corners), clock sinks whose pin slew exceeds the threshold get a local
# clock buffer ahead of the repairs (eco/clock_sinks.tcl gives the
# reason).
set sink_slew [env_or ECO_CLOCK_SINK_SLEW ""]
if {$sink_slew ne ""} {
    source [file join [file dirname [info script]] clock_sinks.tcl]
    set sinks [ade_clock_sinks $sink_slew]
    puts "eco: [llength $sinks] local clock buffers for sinks over $sink_slew ns"
    report_slack "clock sinks buffered"
}

# ECO_REPAIR_DESIGN = 0 leaves out the slew and capacitance repair.
# The repair keeps a margin on slew and capacitance for the detours of
# the routed wires (R83, above): ECO_SLEW_MARGIN and ECO_CAP_MARGIN, 20%
# each by default. R86's block round gave 40% on slew. Reason: on R85's
# final database sign-off found 476 pins over 0.5 ns at slow, most of
# them on nets that the round's repair_design had led by buf_4 and buf_6
# ("wire" buffers, up to 18 loads) whose routed wires gave 0.55 to
# 1.0 ns (runs/route_r86.rst).
set slew_margin [env_or ECO_SLEW_MARGIN 20]
set cap_margin  [env_or ECO_CAP_MARGIN 20]
if {[env_or ECO_REPAIR_DESIGN 1]} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
}
# ECO_SETUP_SEQUENCE names the setup repair's moves (the tool's default
# when unset). The block's repair gives sizeup,swap: the buffer removal
# move needs global routes of every net, which a routed database lacks
# (RSZ-0074 in a trial on R82's database).
set sequence [env_or ECO_SETUP_SEQUENCE ""]
if {$sequence eq ""} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
} else {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose -sequence $sequence
}
unset_dont_use $delay_masters
if {[llength $banned] > 0} {
    set_dont_use $banned
}
repair_timing -hold -hold_margin 0.05 -verbose
# With ECO_REPAIR_AFTER_HOLD = 1 (0 by default) the slew and capacitance
# repair runs again after the hold repair, with the delay cells barred
# again, for the nets that the hold repair's cells drive. Reason: on
# R85's final database a dlygate4sd3_1 of the round's hold repair
# (hold23638) drove its net to 1.655 ns at slow, the worst slew at
# sign-off. The ECO gives it (Makefile); the block's round R86 ran with
# it (runs/route_r86.rst) and did not finish.
if {[env_or ECO_REPAIR_DESIGN 1] && [env_or ECO_REPAIR_AFTER_HOLD 0]} {
    set_dont_use $delay_masters
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
    unset_dont_use $delay_masters
    if {[llength $banned] > 0} {
        set_dont_use $banned
    }
}
foreach net $face_nets {
    $net setDoNotTouch 0
}
report_slack "repaired"

# ----------------------------------------------------------------------
# Legalization of the touched cells
# ----------------------------------------------------------------------
# Every cell that the ECO left as it was is locked, so that the legalizer
# moves only swapped, resized and new cells. Macros, taps and pins are
# fixed already.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[info exists before($name)] && $before($name) eq [place_of $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $flow/padding.tcl
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
# The padding steers the legalizer only. The input's antenna diodes were
# placed beside six tie cells without it (R80's route stages), and those
# locked cells then fail the padding part of the check (DPL-0011), so the
# check runs with the padding taken off again; sign-off's DRC judges the
# cells' neighbourhood (npc.2).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# ----------------------------------------------------------------------
# Touched nets
# ----------------------------------------------------------------------
set touched {}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [place_of $inst]
        && $before_conn($name) eq [conn_of $inst]} continue
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && $before($name) ne [place_of $inst]} {
        incr moved
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
foreach name $joined_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
set destroyed 0
dict for {name net} $touched {
    if {[dict exists $detached $name]} {
        odb::dbWire_destroy [dict get $detached $name]
        dict unset detached $name
        incr destroyed
    }
}
puts "eco: [dict size $touched] touched nets, $destroyed wires removed, $moved cells moved unchanged"

# The input's guides overflow where its routing is unfinished, so the
# incremental route is allowed congestion, as the flow's global route is.
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $out/congestion_eco.rpt -verbose

# The wires of the untouched nets back on their nets; a wire whose net
# the repair removed is destroyed.
set attached 0
set orphans 0
dict for {name wire} $detached {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        odb::dbWire_destroy $wire
        incr orphans
    } else {
        $wire attach $net
        incr attached
    }
}
puts "eco: $attached wires attached again, $orphans of removed nets destroyed"

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# The router keeps the wires that it reads: its first iterations route
# only the nets without wires, and the later ones repair around the
# violations left. It stops after twenty iterations at most
# (ECO_ROUTE_ITERATIONS counts from zero) or with no violation. Reason:
# with the touched nets' guides laid over an empty grid (above), the ECO
# on R82's database fell to 27 violations in nine iterations, while on
# R81's, with the guides over the macros, it stood at 3,058 after nine
# and fell about 4% an iteration. The route_clean passes that the
# Makefile runs after this script (ECO_CLEAN_PASSES) take the report's
# nets again from fresh guides and repair antennas.
#
# The turned SRAMs' face pins are reached by the access that the flow's
# flow/face_access.tcl lays, which the router cannot make itself. Their
# nets are written FIXED for the router, so that it routes around them,
# and after it the face script lays the access of the touched face nets
# that it routed and writes every face net ROUTED again.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 19}]
set fa_wire_type FIXED
set fa_fix_all 1
source $flow/face_access.tcl

# A face pin whose join the face repair could not lay because another
# net's wire lies within met4 spacing of it: that net's wire is taken out
# for the router, and the face pass runs again. Reason: net21324's pin on
# COEF1's east face, which net21378's met4 wire blocked, gave sign-off's
# router check two markers in R81 and R82 and in the block's first repair
# round on R82.
set blockers {}
foreach left $fa_left {
    if {[regexp {within met4 spacing of net (\S+)} $left - blocker_name]} {
        set blocker [$block findNet $blocker_name]
        if {$blocker ne "NULL" && [$blocker getSigType] in {SIGNAL CLOCK} && [$blocker getWire] ne "NULL"} {
            odb::dbWire_destroy [$blocker getWire]
            lappend blockers $blocker_name
        }
    }
}
puts "eco: [llength $blockers] blocking wires taken out at face pins: $blockers"
if {[llength $blockers] > 0} {
    source $flow/face_access.tcl
}
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $iterations -verbose 1
ade_macro_keepout_remove
set fa_wire_type ROUTED
set fa_fix_all 1
source $flow/face_access.tcl
source $flow/face_rows.tcl
source $flow/wire_tjoin.tcl

# Wires against the input
set kept 0
set rerouted {}
set open {}
foreach net [signal_nets $block] {
    set name [$net getName]
    set text [wire_text $net]
    if {$text eq {} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $name
    }
    if {[dict exists $touched $name] || ![info exists wires($name)] || $wires($name) eq {}} continue
    if {$text eq $wires($name)} {
        incr kept
    } else {
        lappend rerouted $name
    }
}
set file [open $out/rerouted_untouched.txt w]
puts $file [join $rerouted \n]
close $file
puts "eco: untouched nets with wires, $kept kept and [llength $rerouted] rerouted"
puts "eco: [llength $open] nets with more than one pin and no wire"

check_antennas -report_file $out/eco_antennas.rpt

# ----------------------------------------------------------------------
# Fill and routed database
# ----------------------------------------------------------------------
# The views are written by eco/write_views.tcl from the database that the
# route_clean passes leave.
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
check_placement
global_connect

write_db $out/eco_routed.odb
write_sdc $out/$design.sdc
