# ----------------------------------------------------------------------
# face_access.tcl
# Pin access at the turned SRAMs' faces, repaired on the routed database
# ----------------------------------------------------------------------
# Each signal pin of a turned SRAM (R90) is a met4 rectangle 1.06 um long
# and 0.38 um wide that lies across met4's direction at the macro's west
# or east face. The macro's met4 obstruction starts 0.6 um beside the pin
# and 0.62 um inside the face, and its met3 obstruction 0.62 um inside the
# face. The detailed router reaches such a pin from an access point at the
# pin's centre and leaves it along met4's direction, into the
# obstruction: about one short or spacing violation for every pin of the
# eight faces (R73, R76). The clean access is a met4 stub across met4's
# direction, from inside the pin out past the face, where the net's
# routing continues.
#
# For every face pin, this script takes out of the pin's net the met4 and
# met3 shapes and the met3-met4 vias that reach into the macro past the
# pin itself (met4) or past the met3 obstruction's spacing (met3), near
# the pin, and joins the pin again to every point where a removed shape
# met a kept one: a stub from the pin out to the first met4 track outside
# the face, then along that track and across to the point. A pin whose
# joins cannot be laid this way is reported and left as it is, and the
# script stops with an error when any is left (ADE_FACE_ACCESS_STRICT).
#
# The router writes each segment, via and patch of a net as a path of its
# own, and the net's wire is written again in the same form.

# The wire type of the nets written again: FIXED keeps the detailed
# router from rerouting them (it marks a net fixed when its wire's first
# path is FIXED), ROUTED (the default) hands them back. A net that a
# rerouting router could not join to its new access again was left open
# (DRT-0206 in R79's first continuation, two nets), so the pass before the
# router's continuation writes FIXED, and the last pass writes every face
# net ROUTED again.
if {![info exists fa_wire_type]} {
    set fa_wire_type ROUTED
}
# With fa_fix_all set, every face net that the router reached cleanly is
# written FIXED too (the ECO's reroute; the flow fixes only the nets that
# it changes).
if {![info exists fa_fix_all]} {
    set fa_fix_all 0
}

set fa_block [ord::get_db_block]
set fa_tech  [ord::get_db_tech]
set fa_dbu   [$fa_block getDbUnitsPerMicron]
set fa_met3  [$fa_tech findLayer met3]
set fa_met4  [$fa_tech findLayer met4]
set fa_via34 [$fa_tech findVia M3M4_PR]
if {$fa_met3 eq "NULL" || $fa_met4 eq "NULL" || $fa_via34 eq "NULL"} {
    utl::error FLW 926 "face_access.tcl: met3, met4 or the via M3M4_PR is missing from the technology"
}
set fa_w4 [$fa_met4 getWidth]
set fa_s4 [$fa_met4 getSpacing]
set fa_s3 [$fa_met3 getSpacing]

# The via's pads, from the technology
proc fa_via_pads {via} {
    set pads {}
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        dict set pads [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $pads
}
set fa_pads34 [fa_via_pads $fa_via34]

# met4 tracks (x)
set fa_tracks4 {}
foreach grid [$fa_block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq "met4"} {
        set fa_tracks4 [lsort -integer [$grid getGridX]]
    }
}
if {[llength $fa_tracks4] == 0} {
    utl::error FLW 927 "face_access.tcl: no met4 track grid"
}

# The macro's obstruction depth inside the face, on met3 and met4, from
# the master's obstructions of a turned macro: the least distance from
# the face (the master's top and bottom edges) to an obstruction.
proc fa_obs_depth {master layer_name} {
    set height [$master getHeight]
    set depth ""
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        foreach d [list [expr {$height - [$box yMax]}] [$box yMin]] {
            if {$d >= 0 && ($depth eq "" || $d < $depth)} { set depth $d }
        }
    }
    return $depth
}

# Decode a wire into items: {seg layer x1 y1 x2 y2 e1 e2}, {via name layer x y},
# {rect layer x y dx1 dy1 dx2 dy2}. e is -1 for the default extension.
# Returns "" when the wire holds an operation that is not written back.
proc fa_decode {wire} {
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set items {}
    set layer ""
    set prev ""
    # the RECT operands, in order, from the wire's data
    set rects {}
    for {set k 0} {$k < [$wire length]} {incr k} {
        if {([$wire getOpcode $k] & 0x1F) == 14} {
            # the rectangle's corners relative to the path's point
            lappend rects [list [$wire getData $k] [$wire getData [expr {$k + 1}]] \
                               [$wire getData [expr {$k + 2}]] [$wire getData [expr {$k + 3}]]]
        }
    }
    set ri 0
    while {1} {
        set op [$dec next]
        switch $op {
            0 {
                set layer [[$dec getLayer] getName]
                set prev ""
            }
            4 - 5 {
                if {$op == 4} {
                    lassign [$dec getPoint] x y
                    set e -1
                } else {
                    lassign [$dec getPoint_ext] x y e
                }
                if {$prev ne ""} {
                    lassign $prev px py pe
                    lappend items [list seg $layer $px $py $x $y $pe $e]
                }
                set prev [list $x $y $e]
            }
            7 {
                set via [$dec getTechVia]
                lassign $prev px py
                lappend items [list via [$via getName] $layer $px $py]
                # the path goes on in the via's other layer
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
                set prev [list $px $py -1]
            }
            8 {
                lassign $prev px py
                lassign [lindex $rects $ri] dx0 dy0 dx1 dy1
                incr ri
                lappend items [list rect $layer $px $py $dx0 $dy0 $dx1 $dy1]
            }
            11 {}
            12 { break }
            default { return "" }
        }
    }
    return $items
}

proc fa_encode {wire items} {
    global fa_wire_type
    set tech [ord::get_db_tech]
    # a via or patch laid for two pins of one net is written once
    set unique {}
    foreach item $items {
        if {$item ni $unique} { lappend unique $item }
    }
    set items $unique
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    foreach item $items {
        switch [lindex $item 0] {
            seg {
                lassign $item - layer x1 y1 x2 y2 e1 e2
                $enc newPath [$tech findLayer $layer] $fa_wire_type
                if {$e1 < 0} { $enc addPoint $x1 $y1 } else { $enc addPoint $x1 $y1 $e1 }
                if {$e2 < 0} { $enc addPoint $x2 $y2 } else { $enc addPoint $x2 $y2 $e2 }
            }
            via {
                lassign $item - name layer x y
                $enc newPath [$tech findLayer $layer] $fa_wire_type
                $enc addPoint $x $y
                $enc addTechVia [$tech findVia $name]
            }
            rect {
                lassign $item - layer x y dx1 dy1 dx2 dy2
                $enc newPath [$tech findLayer $layer] $fa_wire_type
                $enc addPoint $x $y
                $enc addRect $dx1 $dy1 $dx2 $dy2
            }
        }
    }
    $enc end
}

# Rectangles that an item covers on a layer
proc fa_item_rects {item} {
    global fa_pads34
    set tech [ord::get_db_tech]
    switch [lindex $item 0] {
        seg {
            lassign $item - layer x1 y1 x2 y2 e1 e2
            set hw [expr {[[$tech findLayer $layer] getWidth] / 2}]
            if {$e1 < 0} { set e1 $hw }
            if {$e2 < 0} { set e2 $hw }
            if {$x1 == $x2} {
                if {$y1 <= $y2} {
                    return [list $layer [list [expr {$x1 - $hw}] [expr {$y1 - $e1}] [expr {$x1 + $hw}] [expr {$y2 + $e2}]]]
                }
                return [list $layer [list [expr {$x1 - $hw}] [expr {$y2 - $e2}] [expr {$x1 + $hw}] [expr {$y1 + $e1}]]]
            }
            if {$x1 <= $x2} {
                return [list $layer [list [expr {$x1 - $e1}] [expr {$y1 - $hw}] [expr {$x2 + $e2}] [expr {$y1 + $hw}]]]
            }
            return [list $layer [list [expr {$x2 - $e2}] [expr {$y1 - $hw}] [expr {$x1 + $e1}] [expr {$y1 + $hw}]]]
        }
        via {
            lassign $item - name layer x y
            set out {}
            foreach box [[$tech findVia $name] getBoxes] {
                set l [$box getTechLayer]
                if {$l eq "NULL" || [$l getType] ne "ROUTING"} continue
                lappend out [$l getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            return $out
        }
        rect {
            lassign $item - layer x y dx1 dy1 dx2 dy2
            return [list $layer [list [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

# Points of an item where it joins others: {layer x y}
proc fa_item_points {item} {
    switch [lindex $item 0] {
        seg {
            lassign $item - layer x1 y1 x2 y2
            return [list [list $layer $x1 $y1] [list $layer $x2 $y2]]
        }
        via {
            lassign $item - name layer x y
            set via [[ord::get_db_tech] findVia $name]
            return [list [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]]
        }
        rect {
            return {}
        }
    }
}

proc fa_on_item {point item} {
    lassign $point layer x y
    foreach {l r} [fa_item_rects $item] {
        if {$l ne $layer} continue
        lassign $r x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

proc fa_inside {r box} {
    lassign $r x0 y0 x1 y1
    lassign $box b0 c0 b1 c1
    return [expr {$x0 >= $b0 && $y0 >= $c0 && $x1 <= $b1 && $y1 <= $c1}]
}

# A met4 shape deeper than the obstruction's spacing is clean only in the
# pin's own row and no deeper than the pin.
proc fa_in_row {r pin side} {
    lassign $r x0 y0 x1 y1
    lassign $pin p0 q0 p1 q1
    if {$y0 < $q0 || $y1 > $q1} { return 0 }
    return [expr {$side < 0 ? $x1 <= $p1 : $x0 >= $p0}]
}

# Route guides for the new wires: the detailed router keeps a net's wires
# to its guides when it reroutes the net later, and a net whose new access
# lay outside them was left open by the router (DRT-0206 in a sandbox run
# of the four turned SRAMs' nets). Each new shape gets a guide on its
# layer over the global-routing cells that it touches.
set fa_gcell [$fa_block getGCellGrid]
set fa_gx [lsort -integer [$fa_gcell getGridX]]
set fa_gy [lsort -integer [$fa_gcell getGridY]]
proc fa_grid_span {lines lo hi limit} {
    set a [lindex $lines 0]
    set b $limit
    foreach v $lines {
        if {$v <= $lo} { set a $v }
        if {$v > $hi} { set b $v; break }
    }
    return [list $a $b]
}
proc fa_add_guides {net items} {
    global fa_gx fa_gy fa_block
    set tech [ord::get_db_tech]
    set die [$fa_block getDieArea]
    set met3 [$tech findLayer met3]
    foreach item $items {
        foreach {l r} [fa_item_rects $item] {
            if {$l ni {met3 met4}} continue
            lassign $r x0 y0 x1 y1
            lassign [fa_grid_span $fa_gx $x0 $x1 [$die xMax]] gx0 gx1
            lassign [fa_grid_span $fa_gy $y0 $y1 [$die yMax]] gy0 gy1
            set box [odb::Rect]
            $box init $gx0 $gy0 $gx1 $gy1
            odb::dbGuide_create $net [$tech findLayer $l] $met3 $box 0
        }
    }
}

proc fa_wire_type_of {wire} {
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    $dec next
    return [$dec getWireType]
}
set fa_retyped 0

# Other nets' shapes near a face. A run that this script lays is checked
# against them at met4 spacing: in R79 the runs of two neighbouring pins
# met at COEF0's east face (one m4.2 marker at sign-off, two spacing
# misses in the router's check). The candidates are the nets whose wire's
# bounding box reaches a turned macro's box widened by the window; their
# met4 shapes within the window of the macro's faces are kept by net.
proc fa_overlaps {a b gap} {
    lassign $a a0 a1 a2 a3
    lassign $b b0 b1 b2 b3
    return [expr {$a2 > $b0 - $gap && $a0 < $b2 + $gap && $a3 > $b1 - $gap && $a1 < $b3 + $gap}]
}
# The shapes are clipped to each face's outer strip (no deeper than the
# limit that the repair keeps): a deeper shape lies in a pin's own row,
# where the pins are checked apart, or is taken out when its net is
# repaired.
proc fa_face_shapes {items box lim} {
    global fa_window
    set y0 [expr {[$box yMin] - $fa_window}]
    set y1 [expr {[$box yMax] + $fa_window}]
    set strips [list \
        [list [expr {[$box xMin] - $fa_window}] $y0 [expr {[$box xMin] + $lim}] $y1] \
        [list [expr {[$box xMax] - $lim}] $y0 [expr {[$box xMax] + $fa_window}] $y1]]
    set out {}
    foreach item $items {
        foreach {l r} [fa_item_rects $item] {
            if {$l ne "met4"} continue
            lassign $r r0 r1 r2 r3
            foreach strip $strips {
                lassign $strip s0 s1 s2 s3
                if {$r2 <= $s0 || $r0 >= $s2 || $r3 <= $s1 || $r1 >= $s3} continue
                lappend out [list [expr {max($r0, $s0)}] [expr {max($r1, $s1)}] [expr {min($r2, $s2)}] [expr {min($r3, $s3)}]]
            }
        }
    }
    return $out
}
set fa_turned {}
foreach inst [$fa_block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R90"} { lappend fa_turned $inst }
}
set fa_window [expr {round(5.0 * $fa_dbu)}]
# A net's extent is read from its route guides, which the detailed
# router keeps its wires to, and from its pins (the wire's own bounding
# box has no binding in the Tcl interface).
proc fa_net_boxes {net} {
    set boxes {}
    foreach guide [$net getGuides] {
        set b [$guide getBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    foreach it [$net getITerms] {
        set b [$it getBBox]
        lappend boxes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    return $boxes
}
set fa_turned_boxes {}
foreach inst $fa_turned {
    set ib [$inst getBBox]
    lappend fa_turned_boxes [list [$ib xMin] [$ib yMin] [$ib xMax] [$ib yMax]]
}
set fa_near {}
set fa_near_boxes [dict create]
foreach net [$fa_block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] eq "NULL"} continue
    set hit 0
    set boxes [fa_net_boxes $net]
    foreach ib $fa_turned_boxes {
        foreach nb $boxes {
            if {[fa_overlaps $nb $ib $fa_window]} { set hit 1; break }
        }
        if {$hit} break
    }
    if {$hit} {
        lappend fa_near $net
        dict set fa_near_boxes [$net getName] $boxes
    }
}
set fa_reach [expr {round(2.0 * $fa_dbu)}]
set fa_repaired 0
set fa_pins 0
set fa_left {}
set fa_removed 0
set fa_split 0

foreach inst [$fa_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ne "R90"} continue
    set box [$inst getBBox]
    set depth3 [fa_obs_depth $master met3]
    set depth4 [fa_obs_depth $master met4]
    if {$depth3 eq "" || $depth4 eq ""} {
        utl::error FLW 928 "face_access.tcl: no met3 or met4 obstruction in [$master getName]"
    }
    # met4 shapes of the nets near this macro, by net name
    set lim4_near [expr {$depth4 - $fa_s4}]
    set near_shapes [dict create]
    set ibox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach onet $fa_near {
        set hit 0
        foreach nb [dict get $fa_near_boxes [$onet getName]] {
            if {[fa_overlaps $nb $ibox $fa_window]} { set hit 1; break }
        }
        if {!$hit} continue
        set oitems [fa_decode [$onet getWire]]
        if {$oitems eq ""} continue
        set rects [fa_face_shapes $oitems $box $lim4_near]
        if {[llength $rects] > 0} { dict set near_shapes [$onet getName] $rects }
    }
    # the pins of each face, for the neighbour check
    set face_pins {}
    foreach it [$inst getITerms] {
        if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
        set b [$it getBBox]
        if {[$b xMin] == [$box xMin] || [$b xMax] == [$box xMax]} {
            set pin_net [expr {[$it getNet] eq "NULL" ? "" : [[$it getNet] getName]}]
            lappend face_pins [list [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $pin_net]
        }
    }
    foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set b [$it getBBox]
        set pin [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        if {[$b xMin] == [$box xMin]} {
            set side -1
            set face [$box xMin]
        } elseif {[$b xMax] == [$box xMax]} {
            set side 1
            set face [$box xMax]
        } else {
            continue
        }
        incr fa_pins
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            # a net with no other pin has no wire
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend fa_left "[$net getName] (no wire)"
            }
            continue
        }
        set items [fa_decode $wire]
        if {$items eq ""} {
            lappend fa_left "[$net getName] (wire not decoded)"
            continue
        }
        set yc [expr {([$b yMin] + [$b yMax]) / 2}]
        # limits inside the face: met4 only within the pin, met3 a spacing
        # short of the met3 obstruction
        set lim3 [expr {$depth3 - $fa_s3}]
        set lim4s [expr {$depth4 - $fa_s4}]
        # the first met4 track a half width and a spacing outside the face
        set hw4 [expr {$fa_w4 / 2}]
        set xo ""
        if {$side < 0} {
            foreach t $fa_tracks4 { if {$t <= $face - $hw4 - $fa_s4} { set xo $t } }
        } else {
            foreach t $fa_tracks4 { if {$t >= $face + $hw4 + $fa_s4} { set xo $t; break } }
        }
        # and the next met4 track beyond it
        set xo2 ""
        if {$xo ne ""} {
            if {$side < 0} {
                foreach t $fa_tracks4 { if {$t < $xo} { set xo2 $t } }
            } else {
                foreach t $fa_tracks4 { if {$t > $xo} { set xo2 $t; break } }
            }
        }
        set keep {}
        set gone {}
        set trimmed {}
        foreach item $items {
            set bad 0
            foreach {l r} [fa_item_rects $item] {
                lassign $r x0 y0 x1 y1
                if {$y1 < $yc - $fa_window || $y0 > $yc + $fa_window} continue
                # only shapes at this face: from a window outside it to the
                # obstruction's far side inside it
                if {$side < 0 && ($x1 < $face - $fa_window || $x0 > $face + $fa_reach)} continue
                if {$side > 0 && ($x0 > $face + $fa_window || $x1 < $face - $fa_reach)} continue
                # depth of the shape inside the face
                set inside [expr {$side < 0 ? $x1 - $face : $face - $x0}]
                if {$l eq "met4" && $inside > $lim4s && ![fa_in_row $r $pin $side]} { set bad 1 }
                if {$l eq "met3" && $inside > $lim3} { set bad 1 }
            }
            if {!$bad} {
                lappend keep $item
                continue
            }
            # A segment along x that comes from beyond the track outside the
            # face is cut back to that track, and the join is made there.
            if {[lindex $item 0] eq "seg" && $xo ne ""} {
                lassign $item - l sx1 sy1 sx2 sy2 e1 e2
                if {$sy1 == $sy2 && $sx1 != $sx2} {
                    set far [expr {$side < 0 ? min($sx1, $sx2) : max($sx1, $sx2)}]
                    if {($side < 0 && $far < $xo) || ($side > 0 && $far > $xo)} {
                        set ef [expr {$far == $sx1 ? $e1 : $e2}]
                        set cut [list seg $l $far $sy1 $xo $sy1 $ef -1]
                        lappend keep $cut
                        lappend trimmed [list $l $xo $sy1]
                        incr fa_removed
                        continue
                    }
                }
            }
            lappend gone $item
        }
        if {[llength $gone] == 0 && [llength $trimmed] == 0} {
            if {($fa_wire_type eq "ROUTED" || $fa_fix_all) && [fa_wire_type_of $wire] ne $fa_wire_type} {
                fa_encode $wire $items
                incr fa_retyped
            }
            continue
        }
        # join points: ends of removed items that lie on kept items
        set joins $trimmed
        foreach item $gone {
            foreach p [fa_item_points $item] {
                foreach k $keep {
                    if {[fa_on_item $p $k] && $p ni $joins} { lappend joins $p }
                }
            }
        }
        # Each join is reached by met4 along the join's own x, from the
        # pin's row: the join must lie outside the face or in the face's
        # outer strip a met4 spacing short of the obstruction, no other face
        # pin may lie along that run, and a join on met3 takes a via whose
        # met3 pad stays a spacing short of the met3 obstruction.
        set lim4 [expr {$depth4 - $hw4 - $fa_s4}]
        lassign [dict get $fa_pads34 met3] p3x0 p3y0 p3x1 p3y1
        set ok [expr {[llength $joins] > 0}]
        set why "no join to the rest of the net"
        set new {}
        set xp [expr {([$b xMin] + [$b xMax]) / 2}]
        foreach p $joins {
            lassign $p l x y
            set inside [expr {$side < 0 ? $x - $face : $face - $x}]
            if {$inside > $lim4} { set ok 0; set why "join $p too deep in the face"; break }
            if {$l eq "met3"} {
                set pad_inside [expr {$side < 0 ? $x + $p3x1 - $face : $face - ($x + $p3x0)}]
                if {$pad_inside > $lim3} { set ok 0; set why "via pad at join $p too deep in the face"; break }
                lappend new [list via M3M4_PR met3 $x $y]
                # the join ends a met3 piece that may be short: a patch
                # outward keeps the met3 area above the minimum
                if {$side < 0} {
                    lappend new [list rect met3 $x $y [expr {$p3x0 - 460}] $p3y0 $p3x1 $p3y1]
                } else {
                    lappend new [list rect met3 $x $y $p3x0 $p3y0 [expr {$p3x1 + 460}] $p3y1]
                }
            } elseif {$l ne "met4"} {
                set ok 0
                set why "join $p on $l"
                break
            }
            # the run along the face: at the join's own x, else on the first
            # met4 track a half width and a spacing outside the face
            set laid ""
            set why_clash "run to join $p passes another face pin"
            foreach xv [list $x $xo $xo2] {
                if {$xv eq ""} continue
                set segs {}
                if {$xv != $x} { lappend segs [list seg met4 $x $y $xv $y -1 -1] }
                if {$y != $yc} { lappend segs [list seg met4 $xv $y $xv $yc -1 -1] }
                if {$xv != $xp} { lappend segs [list seg met4 $xv $yc $xp $yc -1 -1] }
                set clash 0
                foreach seg $segs {
                    lassign [lindex [fa_item_rects $seg] 1] r0 r1 r2 r3
                    foreach {fp pin_net} [concat {*}$face_pins] {
                        # pins of the same net may touch the run
                        if {$fp eq $pin || $pin_net eq [$net getName]} continue
                        lassign $fp px0 py0 px1 py1
                        if {$r2 > $px0 - $fa_s4 && $r0 < $px1 + $fa_s4 && $r3 > $py0 - $fa_s4 && $r1 < $py1 + $fa_s4} {
                            set clash 1
                        }
                    }
                }
                # and against other nets' met4 shapes at this macro
                if {!$clash} {
                    foreach seg $segs {
                        set sr [lindex [fa_item_rects $seg] 1]
                        dict for {oname orects} $near_shapes {
                            if {$oname eq [$net getName]} continue
                            foreach orect $orects {
                                if {[fa_overlaps $sr $orect $fa_s4]} {
                                    set clash 1
                                    set why_clash "run to join $p within met4 spacing of net $oname"
                                    break
                                }
                            }
                            if {$clash} break
                        }
                        if {$clash} break
                    }
                }
                if {!$clash} {
                    set laid $segs
                    break
                }
            }
            if {$laid eq ""} {
                set ok 0
                set why $why_clash
                break
            }
            # A run that passes over another pin of its own net is split at
            # that pin's centre line, so that the wire has a point inside
            # the pin: R79's extraction read two nets whose second pin lay
            # under the middle of a run as partial.
            set split {}
            foreach seg $laid {
                lassign $seg - l sx1 sy1 sx2 sy2
                set cuts_y {}
                if {$sx1 == $sx2 && $sy1 != $sy2} {
                    foreach {fp pin_net} [concat {*}$face_pins] {
                        if {$fp eq $pin || $pin_net ne [$net getName]} continue
                        lassign $fp px0 py0 px1 py1
                        set pyc [expr {($py0 + $py1) / 2}]
                        if {$sx1 >= $px0 && $sx1 <= $px1 && $pyc > min($sy1, $sy2) && $pyc < max($sy1, $sy2)} {
                            lappend cuts_y $pyc
                        }
                    }
                }
                if {[llength $cuts_y] == 0} {
                    lappend split $seg
                    continue
                }
                set ys [lsort -integer -unique [concat [list $sy1 $sy2] $cuts_y]]
                if {$sy1 > $sy2} { set ys [lreverse $ys] }
                for {set k 0} {$k < [llength $ys] - 1} {incr k} {
                    lappend split [list seg $l $sx1 [lindex $ys $k] $sx1 [lindex $ys [expr {$k + 1}]] -1 -1]
                }
                incr fa_split
            }
            set laid $split
            set new [concat $new $laid]
        }
        if {!$ok} {
            lappend fa_left "[$net getName] at [expr {$face / double($fa_dbu)}] [expr {$yc / double($fa_dbu)}]: $why"
            continue
        }
        fa_encode $wire [concat $keep $new]
        dict set near_shapes [$net getName] [fa_face_shapes [concat $keep $new] $box $lim4_near]
        set cuts {}
        foreach item $keep { if {[lindex $item 0] eq "seg" && [lindex $item 4] == $xo} { lappend cuts $item } }
        fa_add_guides $net [concat $new $cuts]
        incr fa_removed [llength $gone]
        incr fa_repaired
    }
}

utl::info FLW 929 "face_access.tcl: $fa_pins face pins, $fa_repaired joined again ($fa_removed shapes taken out, wires $fa_wire_type), [llength $fa_left] left, $fa_retyped other face nets' wires written $fa_wire_type, $fa_split runs split at a pin of their own net, [llength $fa_near] nets near the turned macros checked for spacing"
foreach l $fa_left { utl::warn FLW 930 "face_access.tcl: not repaired: $l" }
if {[llength $fa_left] > 0 && [info exists ::env(ADE_FACE_ACCESS_STRICT)] && $::env(ADE_FACE_ACCESS_STRICT)} {
    utl::error FLW 935 "face_access.tcl: [llength $fa_left] face pins not repaired"
}
