# ----------------------------------------------------------------------
# pdn_macros.tcl
# SRAM supply straps and the grid check
# ----------------------------------------------------------------------

# Turned R90, an SRAM's met4 supply bars run east to west, parallel to the
# core's met5 straps, which would never cross them. Each turned SRAM
# therefore gets met5 straps laid exactly over its four bars, reaching
# past its halo into the channels, where the core's met4 straps cross
# them. The core's own met5 straps are cleared from the turned row to make
# room. The upright SRAMs' bars run north to south, and the core's met5
# straps are joined to them where they cross.
#
# pdngen cannot build this: its macro grid finds no via from a strap to
# the turned bars and drops the straps as floating, so the straps and vias
# are written into the database here.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set met4  [$tech findLayer met4]
set met5  [$tech findLayer met5]
set via   [$tech findVia M4M5_PR]
set reach [expr {round(30.0 * $dbu)}]
set cut_pitch [expr {round(1.6 * $dbu)}]

# ----------------------------------------------------------------------
# Supply bars
# ----------------------------------------------------------------------
# {net x0 y0 x1 y1} for each met4 bar of an instance, in die coordinates.
# Turning R90 maps the master's (x, y) to (H - y, x) from the lower left
# corner, where H is the master's height.
# coordinates. Mirroring an upright master (MX) maps (x, y) to (x, H - y),
# and an upright master unmirrored (R0) keeps (x, y).
proc supply_bars {inst} {
    set orient [$inst getOrient]
    if {$orient ni {R90 MX R0}} {
        utl::error FLW 933 "pdn_macros.tcl: [$inst getName] is $orient, not turned R90, upright R0 or mirrored MX"
    }
    set box    [$inst getBBox]
    set height [[$inst getMaster] getHeight]
    set bars {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [[$iterm getNet] getName]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "met4"} continue
                if {$orient eq "R90"} {
                    set x0 [expr {[$box xMin] + $height - [$shape yMax]}]
                    set x1 [expr {[$box xMin] + $height - [$shape yMin]}]
                    set y0 [expr {[$box yMin] + [$shape xMin]}]
                    set y1 [expr {[$box yMin] + [$shape xMax]}]
                } elseif {$orient eq "R0"} {
                    set x0 [expr {[$box xMin] + [$shape xMin]}]
                    set x1 [expr {[$box xMin] + [$shape xMax]}]
                    set y0 [expr {[$box yMin] + [$shape yMin]}]
                    set y1 [expr {[$box yMin] + [$shape yMax]}]
                } else {
                    set x0 [expr {[$box xMin] + [$shape xMin]}]
                    set x1 [expr {[$box xMin] + [$shape xMax]}]
                    set y0 [expr {[$box yMin] + $height - [$shape yMax]}]
                    set y1 [expr {[$box yMin] + $height - [$shape yMin]}]
                }
                lappend bars [list $net $x0 $y0 $x1 $y1]
            }
        }
    }
    return [lsort -integer -index 2 $bars]
}

# The bars' local heights, printed once to compare with the LEF
set first [lindex [$block getInsts] 0]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R90"} { set first $inst; break }
}
set local {}
foreach bar [supply_bars $first] {
    lassign $bar net x0 y0 x1 y1
    set base [[$first getBBox] yMin]
    lappend local [format "%s %.2f-%.2f" $net [expr {double($y0 - $base) / $dbu}] [expr {double($y1 - $base) / $dbu}]]
}
utl::info FLW 934 "pdn_macros.tcl: SRAM supply bars at local y [join $local {, }]"

# ----------------------------------------------------------------------
# Core straps cleared from the macro rows
# ----------------------------------------------------------------------
set macros  {}
set upright {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] eq "R90"} {
        lappend macros $inst
    } else {
        lappend upright $inst
    }
}

set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    set key [$box yMin]
    if {![dict exists $rows $key]} {
        dict set rows $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $rows $key] x0 y0 x1 y1
    dict set rows $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1]
}

# A margin of 2 um keeps the remaining core straps at met5 spacing from
# the straps over the outer bars, which lie 1.36 um inside the macro. A
# cleared strap goes from edge to edge, with its vias to met4, so that no
# stub or orphan via is left beside the straps over the bars.
set margin [expr {round(2.0 * $dbu)}]
set cleared {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set boxes {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met5"} {
                lappend boxes $box
            }
        }
        foreach box $boxes {
            foreach {key row} $rows {
                lassign $row x0 y0 x1 y1
                set y0 [expr {$y0 - $margin}]
                set y1 [expr {$y1 + $margin}]
                if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
                lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                odb::dbSBox_destroy $box
                break
            }
        }
    }
}

proc in_cleared {rects x y} {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set orphan_vias 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set cut [$box getTechVia]
            if {$cut eq "NULL"} {
                set cut [$box getBlockVia]
            }
            if {[[$cut getTopLayer] getName] ne "met5"} continue
            if {[in_cleared $cleared [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
                odb::dbSBox_destroy $box
                incr orphan_vias
            }
        }
    }
}

# ----------------------------------------------------------------------
# Straps over the bars
# ----------------------------------------------------------------------
# Core met4 straps by net, for the vias in the channels
set core_met4 {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} continue
            if {[$box getDY] <= [$box getDX]} continue
            dict lappend core_met4 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set strap_count 0
set via_count 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach bar [supply_bars $inst] {
        lassign $bar net_name bar_x0 y0 bar_x1 y1
        set net   [$block findNet $net_name]
        set swire [odb::dbSWire_create $net ROUTED]
        set x0 [expr {[$box xMin] - $reach}]
        set x1 [expr {[$box xMax] + $reach}]
        if {$x0 - $reach < [$core xMin]} { set x0 [$core xMin] }
        if {$x1 + $reach > [$core xMax]} { set x1 [$core xMax] }
        odb::dbSBox_create $swire $met5 $x0 $y0 $x1 $y1 STRIPE
        incr strap_count

        set y [expr {($y0 + $y1) / 2}]
        for {set x [expr {$bar_x0 + $cut_pitch}]} {$x < $bar_x1 - $cut_pitch / 2} {incr x $cut_pitch} {
            odb::dbSBox_create $swire $via $x $y STRIPE
            incr via_count
        }

        foreach strap [dict get $core_met4 $net_name] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 < $x0 || $sx1 > $x1 || ($sx0 < [$box xMax] && $sx1 > [$box xMin])} continue
            if {$sy0 > $y0 || $sy1 < $y1} continue
            odb::dbSBox_create $swire $via [expr {($sx0 + $sx1) / 2}] $y STRIPE
            incr via_count
        }
    }
}
# Upright SRAMs: a via wherever a core met5 strap of the bar's net crosses
# the bar
set core_met5 {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            if {[$box getDX] <= [$box getDY]} continue
            dict lappend core_met5 $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

set crossing_count 0
foreach inst $upright {
    foreach bar [supply_bars $inst] {
        lassign $bar net_name bar_x0 bar_y0 bar_x1 bar_y1
        set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
        set x [expr {($bar_x0 + $bar_x1) / 2}]
        foreach strap [dict get $core_met5 $net_name] {
            lassign $strap sx0 sy0 sx1 sy1
            if {$sx0 > $bar_x0 || $sx1 < $bar_x1 || $sy0 < $bar_y0 || $sy1 > $bar_y1} continue
            odb::dbSBox_create $swire $via $x [expr {($sy0 + $sy1) / 2}] STRIPE
            incr crossing_count
        }
    }
}

# ----------------------------------------------------------------------
# Supply pins at the strap ends
# ----------------------------------------------------------------------
# The chip's grid joins the block at the ends of the met5 straps on the
# west and east edges, so the pins are only there. Full-length pins would
# also mark the cleared straps over the turned row.
set pin_length [expr {round(10.0 * $dbu)}]
set pin_count 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType [$net getSigType]
        $bterm setIoType INOUT
    }
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus FIRM
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5" || [$box getDX] <= [$box getDY]} continue
            if {[$box xMin] <= [$core xMin]} {
                odb::dbBox_create $bpin $met5 [$box xMin] [$box yMin] [expr {[$box xMin] + $pin_length}] [$box yMax]
                incr pin_count
            }
            if {[$box xMax] >= [$core xMax]} {
                odb::dbBox_create $bpin $met5 [expr {[$box xMax] - $pin_length}] [$box yMin] [$box xMax] [$box yMax]
                incr pin_count
            }
        }
    }
}

utl::info FLW 932 "pdn_macros.tcl: [llength $cleared] core straps and $orphan_vias of their vias cleared, $strap_count straps and $via_count vias over [llength $macros] turned SRAMs, $crossing_count vias into [llength $upright] upright SRAMs, $pin_count supply pins"

# ----------------------------------------------------------------------
# Grid check
# ----------------------------------------------------------------------
# Standard cells are not legal yet (tie cells from the floorplan stand
# anywhere), so only fixed instances, the SRAMs and taps, are checked.
foreach net {VDD VSS} {
    set report $::env(REPORTS_DIR)/2_pdn_$net.rpt
    file delete $report
    check_power_grid -net $net -floorplanning -error_file $report
    if {[file exists $report] && [file size $report] > 0} {
        utl::error FLW 931 "pdn_macros.tcl: $net has unconnected shapes or instances, see $report"
    }
}
