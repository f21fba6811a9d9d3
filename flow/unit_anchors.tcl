# ----------------------------------------------------------------------
# unit_anchors.tcl
# The push unit's and slice 0's registers spread over their areas
# before the second global placement
# ----------------------------------------------------------------------

# In R44 the global placer put slice 0 at the middle band's west end and
# in the west column (x = 28 to 430 um), west of its ACC and COEF pins
# (330 to 914 um), and spread the push unit (66,600 um2 with its repair
# buffers) from x = 129 to 849 um over the space slice 0 should hold.
# Slice 0's rows to its COEF port registers and its own nets then crossed
# the middle band's west half, and the set buffers' nets ran along it:
# together about 180 of the 422 nets at x = 400 um, where the global
# route overflowed (runs/gates_r34.rst, R44).
#
# Sourced by channel_feedthrough.tcl between the first global placement
# and the second, when ADE_UNIT_ANCHORS is 1 (flow/floorplan.mk). Each
# unit's registers are moved into the unit's area with their order kept:
# sorted by x into strips of equal count, each strip sorted by y and
# spread evenly over the area's height, so that the first placement's
# neighbours stay neighbours. They are fixed, the second placement then
# places the rest of the logic around them, and release_registers.tcl
# releases them with the port registers before the resizer. No cell is
# added or changed.
#
# Areas, from the macros' faces and the 10 um halos:
#   push unit  the middle band from the core's west edge to x = 540 um
#              (above COMMIT and COEF0's west face), and the west column's
#              lowest 200 um, beside COMMIT's read port and the west-edge
#              pins
#   slice 0    the middle band from x = 520 to 940 um, between the ACC0
#              pins of its bits and COEF0's east face

# Sourced inside namespace eval. The work is done in procedures, so that
# nothing writes a global of the same name that the pre-placement hooks
# leave (rows, used, block and others); the procedures share the
# namespace's variables.
namespace eval ::ade_anchors {
    variable dbu
    variable rows
    variable used
}

proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
}

proc is_free {y x0 x1} {
    variable used
    if {![dict exists $used $y]} {
        return 1
    }
    foreach span [dict get $used $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# The free site nearest (x, y) inside box, or "" if none within 40 um.
proc nearest_site {x y width box} {
    variable rows
    lassign $box bx0 by0 bx1 by1
    set reach [um 40]
    set best ""
    set best_cost 1e18
    foreach row $rows {
        lassign $row ry rx0 rx1 site orient
        set dy [expr {abs($ry - $y)}]
        if {$dy > $reach || $dy >= $best_cost || $ry < $by0 || $ry + [um 2.72] > $by1} continue
        set lo [expr {max($rx0, $bx0)}]
        set hi [expr {min($rx1, $bx1)}]
        if {$hi - $lo < $width} continue
        set first [expr {$rx0 + round(double($x - $width / 2 - $rx0) / $site) * $site}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            if {$dy + $step * $site > $best_cost} break
            foreach sx [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
                if {$sx < $lo || $sx + $width > $hi} continue
                set cost [expr {$dy + abs($sx + $width / 2 - $x)}]
                if {$cost < $best_cost && [is_free $ry $sx [expr {$sx + $width}]]} {
                    set best [list $sx $ry $orient]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

proc is_register {inst} {
    return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

# Spreads cells (a list of {inst x y}) over box, keeping their order.
proc spread {cells box} {
    variable used
    lassign $box bx0 by0 bx1 by1
    set count [llength $cells]
    if {$count == 0} {
        return 0
    }
    set width  [expr {double($bx1 - $bx0)}]
    set height [expr {double($by1 - $by0)}]
    set strips [expr {max(1, round(sqrt($count * $width / $height)))}]
    set sorted [lsort -real -index 1 $cells]
    set placed 0
    for {set s 0} {$s < $strips} {incr s} {
        set first [expr {$s * $count / $strips}]
        set last  [expr {($s + 1) * $count / $strips - 1}]
        set strip [lsort -real -index 2 [lrange $sorted $first $last]]
        set n [llength $strip]
        set tx [expr {round($bx0 + ($s + 0.5) * $width / $strips)}]
        set k 0
        foreach cell $strip {
            lassign $cell inst
            set ty [expr {round($by0 + ($k + 0.5) * $height / $n)}]
            incr k
            set w [[$inst getMaster] getWidth]
            set spot [nearest_site $tx $ty $w $box]
            if {$spot eq ""} {
                utl::error FLW 945 "unit_anchors.tcl: no free site in the area of [$inst getName]"
            }
            lassign $spot sx sy orient
            $inst setOrient $orient
            $inst setLocation $sx $sy
            $inst setPlacementStatus FIRM
            dict lappend used $sy [list $sx [expr {$sx + $w}]]
            incr placed
        }
    }
    return $placed
}

proc anchor_units {} {
    variable dbu
    variable rows
    variable used
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set halo  [expr {round(10.0 * $dbu)}]

    set acc0  [[$block findInst u_acc0.u_macro] getBBox]
    set lower_top 0
    foreach name {u_commit.u_macro u_coef0.u_macro u_coef1.u_macro u_coef2.u_macro} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 944 "unit_anchors.tcl: no instance $name"
        }
        set lower_top [expr {max($lower_top, [[$inst getBBox] yMax])}]
    }
    set middle_y0 [expr {$lower_top + $halo}]
    set middle_y1 [expr {[$acc0 yMin] - $halo}]
    set west_x1   [expr {[$acc0 xMin] - $halo}]

    set units [list \
        u_push [list \
            [list [$core xMin] [$acc0 yMin] $west_x1 [expr {[$acc0 yMin] + [um 200]}]] \
            [list [$core xMin] $middle_y0 [um 540] $middle_y1]] \
        u_slice0 [list \
            [list [um 520] $middle_y0 [um 940] $middle_y1]]]

    # ----------------------------------------------------------------------
    # Free sites
    # ----------------------------------------------------------------------
    # Every fixed standard cell (taps, port registers, column buffers, reset
    # synchronizers) keeps its site; the placed cells are all placed again.
    set rows {}
    foreach row [$block getRows] {
        set site [$row getSite]
        if {[$site getClass] ne "CORE"} continue
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
    }
    set rows [lsort -integer -index 0 $rows]
    set used [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {PLACED UNPLACED NONE}} continue
        set box [$inst getBBox]
        foreach row $rows {
            set y [lindex $row 0]
            if {$y >= [$box yMin] && $y < [$box yMax]} {
                dict lappend used $y [list [$box xMin] [$box xMax]]
            }
        }
    }

    # ----------------------------------------------------------------------
    # Anchors
    # ----------------------------------------------------------------------
    foreach {prefix areas} $units {
        set cells {}
        foreach inst [$block getInsts] {
            if {![string match "${prefix}\[./\]*" [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
            if {![is_register $inst]} continue
            lassign [$inst getLocation] x y
            lappend cells [list $inst $x $y]
        }
        if {[llength $cells] == 0} {
            utl::error FLW 946 "unit_anchors.tcl: no placed register of $prefix"
        }
        # With two areas, the cells highest in the first placement go to the
        # higher area, in proportion to the areas.
        set total 0.0
        foreach box $areas {
            lassign $box x0 y0 x1 y1
            set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
        }
        set cells [lsort -real -decreasing -index 2 $cells]
        set areas [lsort -integer -decreasing -index 1 $areas]
        set start 0
        set count [llength $cells]
        set index 0
        foreach box $areas {
            lassign $box x0 y0 x1 y1
            incr index
            set share [expr {$index == [llength $areas] ? $count - $start
                             : round($count * double($x1 - $x0) * ($y1 - $y0) / $total)}]
            set placed [spread [lrange $cells $start [expr {$start + $share - 1}]] $box]
            incr start $share
            utl::info FLW 947 [format "unit_anchors.tcl: %d registers of %s fixed in x %.1f to %.1f, y %.1f to %.1f um" \
                $placed $prefix [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
                [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
        }
    }
}

anchor_units
