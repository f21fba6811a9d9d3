# ----------------------------------------------------------------------
# channel_feedthrough.tcl
# Nets between the north and the middle band led through the upper
# row's free columns
# ----------------------------------------------------------------------

# The ACC macros block met1 to met4 over their whole area, so a net with
# pins both north and south of the upper row must pass through the west
# column, one of the two channels or the east strip. The global placer
# sees none of this: it puts such a net's pins at the same x, above and
# below a macro, and the resizer's buffers follow the straight line. In
# R32 the global router then took 576 of them straight over the macros,
# where the capacity is zero, instead of the detour through a column,
# which lies outside the net's box.
#
# After global placement each such net gets two buffers in the column
# that costs it the least wire, within that column's share of the
# vertical tracks: one just beyond the column's end on the driver's side,
# one just beyond its far end, which drives the pins beyond the row. Both
# stand outside the row, so that the nets that the resizer buffers later
# lie in one band each. The net between the
# two lies in the column alone; it is marked do-not-touch, so that no
# repair buffers it again along a straight line. The two buffers are
# placed, not fixed, and legalized with the rest.
#
# Sourced from release_registers.tcl ahead of the resizer, so that the
# resizer repairs the new nets in the bands. Buffers are logically
# transparent: the netlist stays equivalent to the synthesized one.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
if {$master eq "NULL"} {
    utl::error FLW 980 "channel_feedthrough.tcl: no sky130_fd_sc_hd__buf_4"
}
set halo [expr {round(10.0 * $dbu)}]

# Vertical tracks a micrometre of free column gives to the nets that
# cross it: met2 at a 0.46 um pitch with a 0.35 reduction and met4 at a
# 0.92 um pitch with a 0.10 reduction give 2.39; the column's own cells,
# pin access and the met4 supply straps take about a third of that.
set tracks_per_um 1.6
# The west column's register file and bridge take about half of what
# remains there.
set west_share 0.5

# ----------------------------------------------------------------------
# Columns of the upper row
# ----------------------------------------------------------------------
set boxes {}
foreach name {u_acc0.u_macro u_acc1.u_macro u_acc2.u_macro} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 981 "channel_feedthrough.tcl: no instance $name"
    }
    lappend boxes [$inst getBBox]
}
set row_y0 [[lindex $boxes 0] yMin]
set row_y1 [[lindex $boxes 0] yMax]
# {name x0 x1 capacity}: x0 and x1 bound the sites outside the halos.
set columns {}
set edges [list [$core xMin]]
foreach box $boxes {
    lappend edges [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]
}
lappend edges [$core xMax]
set index 0
foreach {x0 x1} $edges {
    set width [expr {double($x1 - $x0) / $dbu}]
    set name [lindex {west channel1 channel2 east} $index]
    incr index
    if {$width < 10.0} continue
    set capacity [expr {int($width * $tracks_per_um * ($name eq "west" ? $west_share : 1.0))}]
    lappend columns [list $name $x0 $x1 $capacity]
}
set free_spans {}
foreach column $columns {
    lappend free_spans [lindex $column 1] [lindex $column 2]
}
if {[llength $columns] < 2} {
    utl::error FLW 982 "channel_feedthrough.tcl: fewer than two free columns in the upper row"
}

# ----------------------------------------------------------------------
# Nets that cross the row
# ----------------------------------------------------------------------
# Hooks are sourced inside a procedure, so the row's bounds are passed.
# A pin within the row's height is in the row (R) only over a free
# column; over a macro it belongs to the face it is nearer, where
# legalization will put its cell (the global placer's timing repair
# leaves a few buffers over the macros).
proc feedthrough_side {x y y0 y1 spans} {
    if {$y >= $y1} { return N }
    if {$y <= $y0} { return S }
    foreach {x0 x1} $spans {
        if {$x >= $x0 && $x <= $x1} { return R }
    }
    return [expr {2 * $y > $y0 + $y1 ? "N" : "S"}]
}

set crossing {}
set in_column 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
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
    # A net whose driver and far pins lie over one free column already
    # runs through it.
    set xs [list [lindex $driver 1]]
    foreach load $far { lappend xs [lindex $load 1] }
    set own ""
    foreach column $columns {
        lassign $column name x0 x1
        if {[tcl::mathfunc::min {*}$xs] >= $x0 && [tcl::mathfunc::max {*}$xs] <= $x1} {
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

# ----------------------------------------------------------------------
# Columns by regret: the nets that lose most by a second choice go first
# ----------------------------------------------------------------------
foreach column $columns {
    lassign $column name x0 x1 capacity
    set left($name) $capacity
    set used($name) 0
    set span($name) [list $x0 $x1]
}
set extra 0.0
set assigned {}
foreach entry [lsort -real -decreasing -index 5 $crossing] {
    lassign $entry net near driver far costs regret
    set choice ""
    foreach cost $costs {
        lassign $cost name wire
        if {$left($name) > 0} {
            set choice $name
            set extra [expr {$extra + $wire - [lindex $costs 0 1]}]
            break
        }
    }
    if {$choice eq ""} {
        # Every column is at its share: the cheapest takes the rest.
        set choice [lindex $costs 0 0]
    }
    incr left($choice) -1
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
    lassign $span($choice) x0 x1
    # Buffers stand in rows outwards from each end of the column, 1 um
    # apart, over the column's width.
    set slot $used($choice)
    incr used($choice)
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
    set top    [expr {$row_y1 + $depth}]
    set bottom [expr {$row_y0 - $row_h - $depth}]
    if {$near eq "N"} {
        set near_y $top
        set far_y  $bottom
    } else {
        set near_y $bottom
        set far_y  $top
    }
    set name "feedthrough_$count"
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
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    incr count
}

global_connect

set report {}
foreach column $columns {
    set name [lindex $column 0]
    lappend report [format "%s %d of %d" $name $used($name) [lindex $column 3]]
}
utl::info FLW 984 [format "channel_feedthrough.tcl: %d nets cross the upper row, %d of them within one column; %d led through columns (%s), %.0f um of detour over each net's cheapest column" \
    [expr {[llength $crossing] + $in_column}] $in_column $count [join $report ", "] $extra]
