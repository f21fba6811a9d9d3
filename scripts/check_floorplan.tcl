# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets on the placed database
# ----------------------------------------------------------------------
#
# openroad -exit scripts/check_floorplan.tcl
# CHECK_DB and CHECK_CONFIG name another database or flow configuration.

set build       [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file     [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/3_place.odb"}]
set config_file [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set failures 0

proc result {ok name detail} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

proc um {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# A check that cannot run fails, and so does the whole script.
proc run {name body} {
    if {[catch {uplevel 1 $body} message]} {
        result 0 $name "could not run: $message"
    }
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
set target_util   45.0
set halo          10.0
set channel       60.0
# The upper row's settings of flow/floorplan.mk, which make exports
foreach name {ADE_UPPER_ORIENT ADE_UPPER_CHANNEL ADE_UPPER_EAST} {
    if {![info exists ::env($name)]} {
        puts "FAIL inputs $name is not set (run through make, which reads flow/floorplan.mk)"
        exit 1
    }
}
set upper_orient  $::env(ADE_UPPER_ORIENT)
set upper_channel $::env(ADE_UPPER_CHANNEL)
set upper_east    $::env(ADE_UPPER_EAST)
set upper_row     {u_acc0.u_macro u_acc1.u_macro u_acc2.u_macro}
set lower_row     {u_commit.u_macro u_coef0.u_macro u_coef1.u_macro u_coef2.u_macro}
set orientations  [list upper $upper_orient lower R90]
set gcell         6.9
set signal_layers {met1 met2 met3 met4}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
if {![file exists $db_file] || ![file exists $config_file]} {
    result 0 inputs "missing $db_file or $config_file"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set settings {}
set config [open $config_file]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------
# Standard cells over the core less the macros with their halos. Filler
# cells are left out.
run utilization {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set free_area [expr {double([$core dx]) * [$core dy]}]
    set halo_dbu  [expr {round($halo * $dbu)}]
    dict for {name inst} $macros {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
        set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
        set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
        set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
        set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
    }
    set util [expr {100.0 * $cell_area / $free_area}]
    if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"} {
        puts [format "%-4s %-28s %s" SKIP utilization \
            [format "%.1f%% after the tree and repairs, judged on the placed database only" $util]]
    } else {
        result [expr {$util <= $target_util}] utilization \
            [format "%.1f%% of %.0f um2 left by macros and halos (target %.0f%%)" $util [expr {$free_area / $dbu / $dbu}] $target_util]
    }
}

# ----------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------
# Global placement leaves cells anywhere, legal or not. On its database
# (CHECK_STAGE global) the halos are judged by their rows and the fixed
# cells, which is what keeps legalized cells out of them later.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {global placed routed}} {
    result 0 inputs "unknown CHECK_STAGE $stage"
    exit 1
}

run halos {
    set halo_dbu [expr {round($halo * $dbu)}]
    proc in_halo {box} {
        upvar halo_dbu halo_dbu macros macros
        dict for {name macro} $macros {
            set edge [$macro getBBox]
            if {[$box xMax] > [$edge xMin] - $halo_dbu && [$box xMin] < [$edge xMax] + $halo_dbu
                && [$box yMax] > [$edge yMin] - $halo_dbu && [$box yMin] < [$edge yMax] + $halo_dbu} {
                return 1
            }
        }
        return 0
    }
    set inside 0
    set example ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        if {$stage eq "global" && ![$inst isFixed]} continue
        if {[in_halo [$inst getBBox]]} {
            incr inside
            set example [$inst getName]
        }
    }
    set rows 0
    foreach row [$block getRows] {
        if {[in_halo [$row getBBox]]} {
            incr rows
        }
    }
    set judged [expr {$stage eq "global" ? "fixed cells" : "cells"}]
    result [expr {$inside == 0 && $rows == 0}] halos "$inside $judged and $rows rows within $halo um of an SRAM $example"
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
run macro_orientation {
    set wrong {}
    # The specification keeps the ACC macros upright: R0 or mirrored MX.
    if {$upper_orient ni {R0 MX}} {
        lappend wrong "ACC orientation setting $upper_orient is not upright"
    }
    foreach row [list $upper_row $lower_row] label {upper lower} {
        foreach name $row {
            if {![dict exists $macros $name]} {
                lappend wrong "$name missing"
            } elseif {[[dict get $macros $name] getOrient] ne [dict get $orientations $label]} {
                lappend wrong "$name [[dict get $macros $name] getOrient]"
            }
        }
    }
    if {[dict size $macros] != 7} {
        lappend wrong "[dict size $macros] macros"
    }
    result [expr {[llength $wrong] == 0}] macro_orientation \
        [expr {[llength $wrong] ? [join $wrong ", "] : "seven SRAMs, ACC upright ($upper_orient), COMMIT and COEF turned R90"}]
}

# Offset of a face inside its routing cell, in um
proc cell_offset {value} {
    global gcell dbu
    set offset [expr {fmod(double($value) / $dbu, $gcell)}]
    return [expr {$offset > $gcell - 0.005 ? $offset - $gcell : $offset}]
}

run macro_rows {
    set wrong {}
    foreach row [list $upper_row $lower_row] label {upper lower} {
        set boxes {}
        foreach name $row {
            lappend boxes [[dict get $macros $name] getBBox]
        }
        set y [[lindex $boxes 0] yMin]
        foreach name $row box $boxes {
            if {[$box yMin] != $y} {
                lappend wrong "$name off the $label row"
            }
            if {$label eq "upper" && abs([cell_offset [$box yMax]] - 0.8) > 0.005} {
                lappend wrong "$name top [cell_offset [$box yMax]] um inside its routing cell"
            }
            if {$label eq "lower" && abs([cell_offset [$box xMin]] - ($gcell - 0.8)) > 0.005} {
                lappend wrong "$name west face [cell_offset [$box xMin]] um past a routing cell edge"
            }
        }
        foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] name [lrange $row 1 end] {
            set gap [expr {double([$east xMin] - [$west xMax]) / $dbu}]
            if {$label eq "upper" ? abs($gap - $upper_channel) > 0.005 : ($gap < $channel - $gcell / 2 || $gap > $channel + $gcell)} {
                lappend wrong "channel west of $name [format %.2f $gap] um"
            }
        }
    }
    set upper_box [[dict get $macros u_acc2.u_macro] getBBox]
    set lower_box [[dict get $macros u_coef0.u_macro] getBBox]
    if {[$lower_box yMax] + round(2 * ($halo + $channel) * $dbu) > [$upper_box yMin]} {
        lappend wrong "middle band under [expr {2 * ($halo + $channel)}] um"
    }
    # The lower row stands at the core's south edge, raised by less than
    # one met3 pitch so that its pins lie on met3 tracks (flow/macros.tcl).
    if {[$lower_box yMin] < [$core yMin] || [$lower_box yMin] >= [$core yMin] + round(0.68 * $dbu)} {
        lappend wrong "lower row not at the core's south edge"
    }
    if {[$upper_box xMax] != [$core xMax] - round($upper_east * $dbu)} {
        lappend wrong "ACC2 not [format %.0f $upper_east] um from the core's east edge"
    }
    result [expr {[llength $wrong] == 0}] macro_rows \
        [expr {[llength $wrong] ? [join $wrong ", "] : "ACC0 ACC1 ACC2 above COMMIT COEF0 COEF1 COEF2, faces on the routing grid"}]
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
proc byte_names {bus byte} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "$bus\[[expr {8 * $byte + $bit}]\]"
    }
    return $names
}

run pin_sides {
    set sides {north {} west {}}
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set name [$bterm getName]
        if {[$box yMax] == [$die yMax]} {
            dict lappend sides north [list [$box xMin] $name]
        } elseif {[$box xMin] == [$die xMin]} {
            dict lappend sides west [list [$box yMin] $name]
        } else {
            lappend wrong $name
        }
    }
    foreach name [dict get $sides north] {
        if {![regexp {^(snap_|push_)} [lindex $name 1]]} {
            lappend wrong "[lindex $name 1] on the north edge"
        }
    }
    foreach name [dict get $sides west] {
        if {[regexp {^(snap_|push_)} [lindex $name 1]]} {
            lappend wrong "[lindex $name 1] on the west edge"
        }
    }
    result [expr {[llength $wrong] == 0}] pin_sides \
        [expr {[llength $wrong] ? "misplaced: [lrange $wrong 0 5]" : "[llength [dict get $sides north]] north, [llength [dict get $sides west]] west"}]

    set expected {}
    for {set group 0} {$group < 8} {incr group} {
        for {set byte [expr {3 * $group}]} {$byte < min(3 * $group + 3, 23)} {incr byte} {
            lappend expected {*}[byte_names snap_data $byte]
        }
        lappend expected {*}[byte_names push_data $group]
        if {$group == 3} {
            lappend expected snap_valid snap_ready push_valid push_ready
            lappend expected push_track\[0\] push_track\[1\] push_track\[2\] push_track\[3\] push_track\[4\]
            lappend expected push_beat\[0\] push_beat\[1\] push_commit
        }
    }
    set actual {}
    foreach entry [lsort -integer -index 0 [dict get $sides north]] {
        lappend actual [lindex $entry 1]
    }
    set first ""
    foreach want $expected have $actual {
        if {$want ne $have} {
            set first "expected $want, found $have"
            break
        }
    }
    result [expr {$first eq ""}] north_pin_order \
        [expr {$first eq "" ? "[llength $expected] pins in the frozen order" : $first}]
}

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------
run routing_layers {
    set wrong {}
    foreach {key want} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
        if {![dict exists $settings $key] || [dict get $settings $key] ne $want} {
            lappend wrong "$key is [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]"
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $signal_layers} {
                    lappend wrong "[$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr wired
        # The router reaches some pins on li1 inside their cells.
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} continue
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] ni [concat li1 $signal_layers]} {
                lappend wrong "[$net getName] on [$layer getName]"
                break
            }
        }
    }
    result [expr {[llength $wrong] == 0}] routing_layers \
        [expr {[llength $wrong] ? [lrange $wrong 0 5] : "signals on met1 to met4, $wired nets routed so far"}]
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
# Follows a net through buffers and inverters back to its source port.
proc source_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        # The hold repair puts delay cells into the scan enable's tree
        # (a dlygate4sd3 in R80's lane 10 branch).
        if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate[0-9a-z]+|clkdlybuf[0-9a-z]+|dlymetal[0-9a-z]+)_} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

run scan_flops {
    set flops 0
    set plain {}
    set loose {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *__sdlclkp_* [$master getName]]} continue
        if {[$master findMTerm CLK] eq "NULL" && [$master findMTerm CLK_N] eq "NULL"} continue
        incr flops
        if {[$master findMTerm SCE] eq "NULL"} {
            lappend plain [$inst getName]
            continue
        }
        set net [[$inst findITerm SCE] getNet]
        if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
            lappend loose [$inst getName]
        }
    }
    result [expr {[llength $plain] == 0 && $flops > 0}] scan_flops \
        [expr {[llength $plain] ? "[llength $plain] of $flops flip-flops not scanned: [lrange $plain 0 3]" : "$flops flip-flops, all scan"}]
    result [expr {[llength $loose] == 0}] scan_enable \
        [expr {[llength $loose] ? "[llength $loose] scan enables not from scan_en: [lrange $loose 0 3]" : "every scan enable from scan_en"}]
}

# The instance and pin that drive a net, looking through buffers.
proc driver_through_buffers {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Follows a net through buffers to the scan inputs and ports it feeds.
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend loads $inst
        } elseif {$pin eq "A" && [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
            lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
        }
    }
    # Functional outputs that share a buffered Q net are not scan loads.
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

# The clock port behind a register, through buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Chains are stitched after global placement. Until the flow's setting
# ADE_SCAN_CHAINS gives their number, every scan input holds its own output.
run scan_chains {
    set chains [expr {[dict exists $settings ADE_SCAN_CHAINS] ? [dict get $settings ADE_SCAN_CHAINS] : 0}]
    if {$chains == 0} {
        set self 0
        set other 0
        foreach inst [$block getInsts] {
            if {[$inst findITerm SCD] eq "NULL"} continue
            if {[driver_through_buffers [[$inst findITerm SCD] getNet]] eq "[$inst getName]/Q"} {
                incr self
            } else {
                incr other
            }
        }
        result [expr {$other == 0}] scan_chains "not stitched by the flow's setting, $self scan inputs hold their own output, $other others"
    } else {
        set wrong {}
        set lengths {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            set want  [expr {$chain < 8 ? "core_clk" : "apb_pclk"}]
            set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
            set last  ""
            set count 0
            while {1} {
                set loads [scan_loads $net]
                if {[llength $loads] != 1} {
                    lappend wrong "chain $chain forks or breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
                    break
                }
                set next [lindex $loads 0]
                if {$next eq "scan_out\[$chain\]"} break
                if {[catch {$next getName}]} {
                    lappend wrong "chain $chain ends on $next"
                    break
                }
                if {[clock_port $next] ne $want} {
                    lappend wrong "chain $chain mixes in [$next getName] on [clock_port $next]"
                }
                set last $next
                incr count
                set net [[$next findITerm Q] getNet]
            }
            if {$last ne "" && [string match *.stage1* [$last getName]]} {
                lappend wrong "chain $chain ends on the synchronizer stage [$last getName]"
            }
            lappend lengths $count
        }
        set core_lengths [lrange $lengths 0 7]
        set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
        if {$spread > 1} {
            lappend wrong "core chains differ by $spread flops"
        }
        result [expr {[llength $wrong] == 0}] scan_chains \
            [expr {[llength $wrong] ? [lrange $wrong 0 3] : "$chains chains of $lengths flops"}]
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------
puts [expr {$failures ? "check_floorplan: $failures failed" : "check_floorplan: all passed"}]
exit [expr {$failures ? 1 : 0}]
