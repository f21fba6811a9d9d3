# ----------------------------------------------------------------------
# wire_tjoin.tcl
# Face nets' wires split where another piece of the net ends on a run
# ----------------------------------------------------------------------
# The face repair (flow/face_access.tcl) and the router write each
# segment, via and patch of a net as a path of its own. Where one piece
# ends in the middle of another piece's run on the same layer (a T
# joint), the shapes touch, but the extraction finds no node there and
# reads the net as partial. Reason: net17364 (three wmask pins on COEF2's
# east face) was partial at every corner in R80 to R83: the face repair's
# met4 run at x = 1825.05 um ends at y = 107.10 um in the middle of the
# stub from wmask0[2] out to the first met4 track. This pass splits each
# such run at the joint, so that the wire has a point there, and writes
# the wire again; the shapes stay as they were.
#
# Needs the procedures of flow/face_access.tcl (fa_decode, fa_encode),
# so it is sourced after that script, and writes with its fa_wire_type.
# Nets: every signal net with a pin on a turned SRAM (R90). Reports the
# count (FLW 997).
if {[info procs fa_decode] eq "" || [info procs fa_encode] eq ""} {
    utl::error FLW 999 "wire_tjoin.tcl: flow/face_access.tcl has not been sourced"
}

# The points at which a piece of the net ends on layer name: segment
# ends, and via centres on the via's lower or upper routing layer.
proc tj_points {items layer_name} {
    set tech [ord::get_db_tech]
    set points {}
    foreach item $items {
        switch [lindex $item 0] {
            seg {
                lassign $item - l x1 y1 x2 y2
                if {$l eq $layer_name} {
                    lappend points [list $x1 $y1] [list $x2 $y2]
                }
            }
            via {
                lassign $item - name l x y
                foreach box [[$tech findVia $name] getBoxes] {
                    set bl [$box getTechLayer]
                    if {$bl ne "NULL" && [$bl getName] eq $layer_name} {
                        lappend points [list $x $y]
                        break
                    }
                }
            }
        }
    }
    return [lsort -unique $points]
}

proc tj_split_net {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set items [fa_decode $wire]
    if {$items eq ""} {
        return 0
    }
    set layer_points [dict create]
    set out {}
    set splits 0
    foreach item $items {
        if {[lindex $item 0] ne "seg"} {
            lappend out $item
            continue
        }
        lassign $item - l x1 y1 x2 y2 e1 e2
        if {![dict exists $layer_points $l]} {
            dict set layer_points $l [tj_points $items $l]
        }
        set cuts {}
        foreach point [dict get $layer_points $l] {
            lassign $point px py
            if {$x1 == $x2 && $px == $x1 && $py > min($y1, $y2) && $py < max($y1, $y2)} {
                lappend cuts $py
            } elseif {$y1 == $y2 && $py == $y1 && $px > min($x1, $x2) && $px < max($x1, $x2)} {
                lappend cuts $px
            }
        }
        if {[llength $cuts] == 0} {
            lappend out $item
            continue
        }
        incr splits
        if {$x1 == $x2} {
            set values [lsort -integer -unique [concat [list $y1 $y2] $cuts]]
            if {$y1 > $y2} { set values [lreverse $values] }
        } else {
            set values [lsort -integer -unique [concat [list $x1 $x2] $cuts]]
            if {$x1 > $x2} { set values [lreverse $values] }
        }
        set last [expr {[llength $values] - 1}]
        for {set k 0} {$k < $last} {incr k} {
            set a [lindex $values $k]
            set b [lindex $values [expr {$k + 1}]]
            # the run's own extensions stay at its two ends
            set ea [expr {$k == 0 ? $e1 : -1}]
            set eb [expr {$k == $last - 1 ? $e2 : -1}]
            if {$x1 == $x2} {
                lappend out [list seg $l $x1 $a $x1 $b $ea $eb]
            } else {
                lappend out [list seg $l $a $y1 $b $y1 $ea $eb]
            }
        }
    }
    if {$splits > 0} {
        fa_encode $wire $out
    }
    return $splits
}

set tj_nets 0
set tj_runs 0
set tj_seen {}
foreach tj_inst [[ord::get_db_block] getInsts] {
    if {![[$tj_inst getMaster] isBlock] || [$tj_inst getOrient] ne "R90"} continue
    foreach tj_term [$tj_inst getITerms] {
        set tj_net [$tj_term getNet]
        if {$tj_net eq "NULL" || [$tj_net getSigType] ni {SIGNAL CLOCK}} continue
        if {[dict exists $tj_seen [$tj_net getName]]} continue
        dict set tj_seen [$tj_net getName] 1
        set tj_count [tj_split_net $tj_net]
        if {$tj_count > 0} {
            incr tj_nets
            incr tj_runs $tj_count
        }
    }
}
utl::info FLW 997 "wire_tjoin.tcl: [dict size $tj_seen] face nets checked, $tj_runs runs split in $tj_nets nets"
