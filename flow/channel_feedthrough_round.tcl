# ----------------------------------------------------------------------
# channel_feedthrough_round.tcl
# One round of column buffers, sourced by channel_feedthrough.tcl
# ----------------------------------------------------------------------

set crossing {}
set in_column 0
set reset_skipped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    if {[dict exists $reset_nets [$net getName]]} {
        incr reset_skipped
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $x $y]
        } else {
            lappend loads [list $iterm $x $y]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [list $bterm $x $y]
        } else {
            lappend loads [list $bterm $x $y]
        }
    }
    if {$driver eq "" || [llength $loads] == 0} continue
    set near [feedthrough_side [lindex $driver 1] [lindex $driver 2] $row_y0 $row_y1 $free_spans]
    if {$near eq "R"} continue
    set far {}
    foreach load $loads {
        set side [feedthrough_side [lindex $load 1] [lindex $load 2] $row_y0 $row_y1 $free_spans]
        if {$side ne "R" && $side ne $near} {
            lappend far $load
        }
    }
    if {[llength $far] == 0} continue
    # A net whose driver and far pins span a free column in x can run
    # through it within its own box, where the router looks first; it
    # gets no buffers, which would only add their delay (0.94 ns on the
    # scan-out path of R37).
    set xs [list [lindex $driver 1]]
    foreach load $far { lappend xs [lindex $load 1] }
    set own ""
    foreach column $columns {
        lassign $column name x0 x1
        if {[tcl::mathfunc::min {*}$xs] <= $x1 && [tcl::mathfunc::max {*}$xs] >= $x0} {
            set own $name
        }
    }
    if {$own ne ""} {
        incr in_column
        continue
    }
    set far_x 0.0
    foreach load $far { set far_x [expr {$far_x + [lindex $load 1]}] }
    set far_x [expr {$far_x / [llength $far]}]
    set costs {}
    foreach column $columns {
        lassign $column name x0 x1
        set cost 0.0
        foreach x [list [lindex $driver 1] $far_x] {
            if {$x < $x0} {
                set cost [expr {$cost + $x0 - $x}]
            } elseif {$x > $x1} {
                set cost [expr {$cost + $x - $x1}]
            }
        }
        lappend costs [list $name [expr {$cost / $dbu}]]
    }
    set costs [lsort -real -index 1 $costs]
    set regret [expr {[lindex $costs 1 1] - [lindex $costs 0 1]}]
    lappend crossing [list $net $near $driver $far $costs $regret]
}

set extra 0.0
set assigned {}
foreach entry [lsort -real -decreasing -index 5 $crossing] {
    lassign $entry net near driver far costs regret
    set choice ""
    foreach cost $costs {
        lassign $cost name wire
        if {$ft_left($name) > 0} {
            set choice $name
            set extra [expr {$extra + $wire - [lindex $costs 0 1]}]
            break
        }
    }
    if {$choice eq ""} {
        # Every column is at its share: the cheapest takes the rest.
        set choice [lindex $costs 0 0]
    }
    incr ft_left($choice) -1
    lappend assigned [list $net $near $driver $far $choice]
}

# ----------------------------------------------------------------------
# Buffers at both ends of the column
# ----------------------------------------------------------------------
set site_w [expr {round(0.46 * $dbu)}]
set row_h  [expr {round(2.72 * $dbu)}]
set cell_w [$master getWidth]
set count 0
foreach entry $assigned {
    lassign $entry net near driver far choice
    lassign $ft_span($choice) x0 x1
    # Buffers stand in rows outwards from each end of the column, 1 um
    # apart, over the column's width.
    set slot $ft_used($choice)
    incr ft_used($choice)
    set pitch [expr {$cell_w + round(1.0 * $dbu)}]
    set per_row [expr {max(1, ($x1 - $x0 - 2 * $site_w) / $pitch)}]
    if {$choice eq "west"} {
        # At most 60 um of the west column's width.
        set per_row [expr {min($per_row, round(60.0 * $dbu) / $pitch)}]
    }
    # In the west column they stand at its east side, beside ACC0, away
    # from the register file at the west pins.
    if {$choice eq "west"} {
        set x [expr {$x1 - $site_w - $cell_w - ($slot % $per_row) * $pitch}]
    } else {
        set x [expr {$x0 + $site_w + ($slot % $per_row) * $pitch}]
    }
    set depth [expr {($slot / $per_row) * $row_h * 2}]
    set top    [expr {$ft_row_above + $depth}]
    set bottom [expr {$ft_row_below - $depth}]
    if {$near eq "N"} {
        set near_y $top
        set far_y  $bottom
    } else {
        set near_y $bottom
        set far_y  $top
    }
    set name "feedthrough_${ft_round}_$count"
    set first  [odb::dbInst_create $block $master ${name}_near]
    set second [odb::dbInst_create $block $master ${name}_far]
    set column_net [odb::dbNet_create $block ${name}_column]
    set far_net    [odb::dbNet_create $block ${name}_out]
    if {$first eq "NULL" || $second eq "NULL" || $column_net eq "NULL" || $far_net eq "NULL"} {
        utl::error FLW 983 "channel_feedthrough.tcl: could not create $name"
    }
    foreach load $far {
        set term [lindex $load 0]
        $term disconnect
        $term connect $far_net
    }
    [$first findITerm A] connect $net
    [$first findITerm X] connect $column_net
    [$second findITerm A] connect $column_net
    [$second findITerm X] connect $far_net
    $column_net setDoNotTouch 1
    foreach {inst y} [list $first $near_y $second $far_y] {
        feedthrough_place $inst $x $y
    }
    incr count
}

# ----------------------------------------------------------------------
# Lower row: nets between its channels
# ----------------------------------------------------------------------
# In the lower row each channel holds the port registers of the macros on
# both sides, so some nets run from one channel to the next: a read
# capture register in one to a write register in the other, or a register
# of the middle band to pins in two channels. The router took 75 of them
# straight across the macro between, at the pins' height (R34, R35). Each
# group of loads in a channel other than the driver's gets a buffer at
# that channel's north mouth, in the middle band; a driver in a channel
# gets one at its own mouth as well, and the net between the mouths runs
# along the middle band and is not touched by the repairs.
set lower_boxes {}
foreach name {u_commit.u_macro u_coef0.u_macro u_coef1.u_macro u_coef2.u_macro} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 985 "channel_feedthrough.tcl: no instance $name"
    }
    lappend lower_boxes [$inst getBBox]
}
set lower_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lower_boxes]
set lower_y1 [[lindex $lower_boxes 0] yMax]
set lower_spans {}
set edge [$core xMin]
foreach box $lower_boxes {
    if {[$box xMin] - $ft_halo > $edge} {
        lappend lower_spans [list $edge [expr {[$box xMin] - $ft_halo}]]
    }
    set edge [expr {[$box xMax] + $ft_halo}]
}
if {[$core xMax] > $edge} {
    lappend lower_spans [list $edge [$core xMax]]
}
proc feedthrough_lower_column {x y y1 spans} {
    if {$y >= $y1} { return "" }
    set index 0
    foreach span $spans {
        lassign $span x0 x1
        if {$x >= $x0 && $x <= $x1} { return $index }
        incr index
    }
    return ""
}
set lower_count 0
set lower_nets 0
if {![info exists mouth_used]} {
    set mouth_used {}
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver ""
    set groups {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        set column [feedthrough_lower_column $x $y $lower_y1 $lower_spans]
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $column]
        } elseif {$column ne ""} {
            dict lappend groups $column $iterm
        }
    }
    if {$driver eq "" || [dict size $groups] == 0} continue
    set own [lindex $driver 1]
    set far_columns [lsearch -all -inline -not -exact [dict keys $groups] $own]
    if {[llength $far_columns] == 0} continue
    if {$own eq "" && [llength $far_columns] < 2} continue
    incr lower_nets
    set source $net
    if {$own ne ""} {
        # The driver's own mouth
        set slot [expr {[dict exists $mouth_used $own] ? [dict get $mouth_used $own] : 0}]
        dict set mouth_used $own [expr {$slot + 1}]
        lassign [lindex $lower_spans $own] x0 x1
        set pitch [expr {$cell_w + round(1.0 * $dbu)}]
        set per_row [expr {max(1, ($x1 - $x0 - 2 * $site_w) / $pitch)}]
        set inst [odb::dbInst_create $block $master "feedthrough_lower_${ft_round}_${lower_count}_near"]
        set source [odb::dbNet_create $block "feedthrough_lower_${ft_round}_${lower_count}_band"]
        if {$inst eq "NULL" || $source eq "NULL"} {
            utl::error FLW 989 "channel_feedthrough.tcl: could not create the mouth buffer of [$net getName]"
        }
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $source
        feedthrough_place $inst [expr {$x0 + $site_w + ($slot % $per_row) * $pitch}] \
            [expr {$ft_lower_above + ($slot / $per_row) * $row_h * 2}]
    }
    foreach column $far_columns {
        set slot [expr {[dict exists $mouth_used $column] ? [dict get $mouth_used $column] : 0}]
        dict set mouth_used $column [expr {$slot + 1}]
        lassign [lindex $lower_spans $column] x0 x1
        set pitch [expr {$cell_w + round(1.0 * $dbu)}]
        set per_row [expr {max(1, ($x1 - $x0 - 2 * $site_w) / $pitch)}]
        set inst [odb::dbInst_create $block $master "feedthrough_lower_${ft_round}_${lower_count}_far$column"]
        set out  [odb::dbNet_create $block "feedthrough_lower_${ft_round}_${lower_count}_out$column"]
        if {$inst eq "NULL" || $out eq "NULL"} {
            utl::error FLW 989 "channel_feedthrough.tcl: could not create the mouth buffer of [$net getName]"
        }
        foreach term [dict get $groups $column] {
            $term disconnect
            $term connect $out
        }
        [$inst findITerm A] connect $source
        [$inst findITerm X] connect $out
        feedthrough_place $inst [expr {$x0 + $site_w + ($slot % $per_row) * $pitch}] \
            [expr {$ft_lower_above + ($slot / $per_row) * $row_h * 2}]
    }
    if {$own ne ""} {
        $source setDoNotTouch 1
    }
    incr lower_count
}
utl::info FLW 986 [format "channel_feedthrough.tcl: round %d, %d nets between the lower row's channels led through the middle band" $ft_round $lower_nets]
global_connect

set report {}
foreach column $columns {
    set name [lindex $column 0]
    lappend report [format "%s %d of %d" $name $ft_used($name) [lindex $column 3]]
}
utl::info FLW 984 [format "channel_feedthrough.tcl: round %d, %d nets cross the upper row, %d of them with a free column within their span; %d led through columns (%s in all), %.0f um of detour over each net's cheapest column; %d reset-tree nets left out" \
    $ft_round [expr {[llength $crossing] + $in_column}] $in_column $count [join $report ", "] $extra [dict size $reset_nets]]

