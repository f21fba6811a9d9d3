# ----------------------------------------------------------------------
# eco.tcl
# Kit-update ECO on the final database
# ----------------------------------------------------------------------
set kit     $::env(ECO_KIT)
set out     $::env(ECO_OUT)
set flow    $::env(ECO_FLOW_DIR)
set cells   $::env(ECO_SC_LIB_DIR)/sky130_fd_sc_hd
set sram    $::env(ECO_SRAM_LIB)
set design  shimoda_ade_eco
file mkdir $out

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
source $kit/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set banned [lines $kit/banned_cells.txt]
set_dont_use [concat $banned {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}]

# ----------------------------------------------------------------------
# Snapshot of the input placement
# ----------------------------------------------------------------------
proc place_of {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

remove_fillers

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [place_of $inst]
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
    read_spef -corner $corner $out/input_updated_$corner.spef
}
report_slack "input, updated kit"

source $flow/routing_layers.tcl
global_route -start_incremental -allow_congestion

# ----------------------------------------------------------------------
# Swap of banned cells
# ----------------------------------------------------------------------
array set swap {}
foreach line [lines $kit/swap_cells.txt] {
    lassign $line old new
    set swap($old) $new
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
repair_design -verbose
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -verbose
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
    if {[info exists before($name)] && $before($name) eq [place_of $inst]} continue
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
        incr moved
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: [dict size $touched] touched nets, $destroyed wires removed, $moved cells moved unchanged"

# The input's guides overflow where its routing is unfinished, so the
# incremental route is allowed congestion, as the flow's global route is.
global_route -end_incremental -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $out/congestion_eco.rpt

# ----------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------
# The router keeps the wires that it reads: its first iterations route
# only the nets without wires, and the later ones repair around the
# violations left. It stops after nine iterations (ECO_ROUTE_ITERATIONS
# counts from zero). Reason: on R80's database the router to its own end
# took two to three minutes an iteration while the count fell by about 4%
# an iteration from 3,163 after the ninth. Most of those violations were
# shorts with the ACC macros' obstructions on about a hundred long nets
# that the incremental global route led over the macros. The route_clean
# passes that the Makefile can run after this script (ECO_CLEAN_PASSES)
# route those nets again from fresh guides (runs/eco_r81.rst).
#
# The turned SRAMs' face pins are reached by the access that the flow's
# flow/face_access.tcl lays, which the router cannot make itself. Their
# nets are written FIXED for the router, so that it routes around them,
# and after it the face script lays the access of the touched face nets
# that it routed and writes every face net ROUTED again.
set iterations [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 8}]
set fa_wire_type FIXED
set fa_fix_all 1
source $flow/face_access.tcl
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter $iterations -verbose 1
set fa_wire_type ROUTED
set fa_fix_all 1
source $flow/face_access.tcl
source $flow/face_rows.tcl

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
