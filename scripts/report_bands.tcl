# ----------------------------------------------------------------------
# report_bands.tcl
# Area and cell density of each floorplan band
# ----------------------------------------------------------------------
#
# openroad -exit scripts/report_bands.tcl
# Reads BAND_DB (default BUILD/place/3_place.odb) and writes
# BUILD/reports/bands.rpt and the rectangles for scripts/layout_picture.py.

set build   [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file [expr {[info exists ::env(BAND_DB)] ? $::env(BAND_DB) : "$build/place/3_place.odb"}]
set out_dir $build/reports
file mkdir $out_dir

set halo          10.0
set bin           50.0
set north_limit   65.0
set band_limit    70.0

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------
# Bands
# ----------------------------------------------------------------------
# {name x0 y0 x1 y1} in um. The west column is the upper row's height
# west of ACC0 and its halo. The rest of that height is the upper macro
# row.
foreach inst {u_acc0.u_macro u_coef0.u_macro} {
    if {[$block findInst $inst] eq "NULL"} {
        error "report_bands: no instance $inst"
    }
}
set upper [[$block findInst u_acc0.u_macro] getBBox]
set lower [[$block findInst u_coef0.u_macro] getBBox]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set west_x  [expr {[um [$upper xMin]] - $halo}]

set bands [list \
    [list "North band"      $core_x0 [um [$upper yMax]] $core_x1 $core_y1] \
    [list "West column"     $core_x0 [um [$upper yMin]] $west_x  [um [$upper yMax]]] \
    [list "Upper macro row" $west_x  [um [$upper yMin]] $core_x1 [um [$upper yMax]]] \
    [list "Middle band"     $core_x0 [um [$lower yMax]] $core_x1 [um [$upper yMin]]] \
    [list "Lower macro row" $core_x0 $core_y0           $core_x1 [um [$lower yMax]]]]

# Macros with their halos, clipped later to each band
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
                          [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}

proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}

proc free_area {x0 y0 x1 y1} {
    global blocked
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        set area [expr {$area - [overlap $x0 $x1 $bx0 $bx1] * [overlap $y0 $y1 $by0 $by1]}]
    }
    return $area
}

# ----------------------------------------------------------------------
# Cell area by band and by bin
# ----------------------------------------------------------------------
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bin))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $bin))}]
set binned  [lrepeat [expr {$columns * $rows}] 0.0]
set in_band [lrepeat [llength $bands] 0.0]
set picture [open $out_dir/layout_rects.txt w]
puts $picture "core $core_x0 $core_y0 $core_x1 $core_y1"

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        puts $picture "macro $x0 $y0 $x1 $y1 $name"
        continue
    }
    if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} continue

    if {[$inst getPlacementStatus] eq "FIRM"} {
        set kind port_register
    } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
        set kind tap
    } else {
        set kind [lindex [split $name ./] 0]
    }
    puts $picture "$kind $x0 $y0 $x1 $y1"

    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set index 0
    foreach band $bands {
        lassign $band label bx0 by0 bx1 by1
        if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
            lset in_band $index [expr {[lindex $in_band $index] + $area}]
            break
        }
        incr index
    }
    set column [expr {min($columns - 1, int(($x - $core_x0) / $bin))}]
    set row    [expr {min($rows - 1, int(($y - $core_y0) / $bin))}]
    set slot   [expr {$row * $columns + $column}]
    lset binned $slot [expr {[lindex $binned $slot] + $area}]
}
foreach band $bands {
    puts $picture "band [lrange $band 1 4] [lindex $band 0]"
}
close $picture

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------
# Local density is the cell area in a 50 um bin over the bin's free area.
# Bins less than half free are left out, because the halo edges would
# dominate them.
set report [open $out_dir/bands.rpt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

out "Bands of $db_file"
out ""
out [format "%-16s %9s %9s %10s %10s %8s %10s %10s" Band "width um" "height um" "area um2" "free um2" "density" "local p95" "local max"]
set failures 0
set index 0
foreach band $bands {
    lassign $band label x0 y0 x1 y1
    set free [free_area $x0 $y0 $x1 $y1]
    set density [expr {100.0 * [lindex $in_band $index] / $free}]
    set local {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set bx0 [expr {$core_x0 + $column * $bin}]
            set by0 [expr {$core_y0 + $row * $bin}]
            set bx1 [expr {min($bx0 + $bin, $core_x1)}]
            set by1 [expr {min($by0 + $bin, $core_y1)}]
            set cx [expr {($bx0 + $bx1) / 2}]
            set cy [expr {($by0 + $by1) / 2}]
            if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
            set bin_free [free_area $bx0 $by0 $bx1 $by1]
            if {$bin_free < 0.5 * ($bx1 - $bx0) * ($by1 - $by0)} continue
            lappend local [expr {100.0 * [lindex $binned [expr {$row * $columns + $column}]] / $bin_free}]
        }
    }
    set local [lsort -real $local]
    if {[llength $local] == 0} {
        set p95 0.0
        set peak 0.0
    } else {
        set p95  [lindex $local [expr {int(0.95 * ([llength $local] - 1))}]]
        set peak [lindex $local end]
    }
    out [format "%-16s %9.1f %9.1f %10.0f %10.0f %7.1f%% %9.1f%% %9.1f%%" $label \
        [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {($x1 - $x0) * ($y1 - $y0)}] $free $density $p95 $peak]
    set limit [expr {$label eq "North band" ? $north_limit : $band_limit}]
    if {$peak > $limit} {
        out [format "FAIL %s densest bin %.1f%% above %.0f%%" $label $peak $limit]
        incr failures
    }
    incr index
}
out ""
out [expr {$failures ? "FAIL $failures bands above their local density limit" : "PASS every band at or under its local density limit ($north_limit% north, $band_limit% others)"}]
close $report
exit [expr {$failures ? 1 : 0}]
