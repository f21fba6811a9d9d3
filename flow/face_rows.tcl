# ----------------------------------------------------------------------
# face_rows.tcl
# Row exits for face pins that the face repair leaves
# ----------------------------------------------------------------------
# Sourced after flow/face_access.tcl, whose procedures, settings and list
# of pins left (fa_left) it reads.
#
# A face pin is left when no met4 run outside the face can reach its
# joins, because another net's run already lies on the outer tracks
# across the pin's row. In R80 the router's wire of commit_addr1[4] ran
# down the first met4 track outside u_commit's east face across the rows
# of commit_addr1[5] to [7], whose own wires left the pins by met3 from
# inside the face (one short and nine router-check markers at sign-off).
# Such a pin is left by met3 in its own row instead: a met3-met4 via on
# the pin, as far out as the met3 obstruction's spacing allows, and a
# met3 wire along the row to the far end of the net's met3 wire in that
# row. The met3 and met4 shapes of the net between the face and that wire
# are taken out, provided that nothing else of the net hangs on them.

set fr_laid 0
set fr_left {}
set fr_names {}
foreach entry $fa_left {
    set name [string range $entry 0 [expr {[string first " " $entry] - 1}]]
    if {$name ne "" && $name ni $fr_names} { lappend fr_names $name }
}
lassign [dict get $fa_pads34 met3] fr_p3x0 fr_p3y0 fr_p3x1 fr_p3y1
lassign [dict get $fa_pads34 met4] fr_p4x0 fr_p4y0 fr_p4x1 fr_p4y1
# half the widest shape about a point on the row: a wire or a via's pad
set fr_reach_out [expr {max([$fa_met3 getWidth] / 2, $fr_p3x1, -$fr_p3x0, $fr_p4x1, -$fr_p4x0)}]

# met3 and met4 shapes of other nets near a macro, decoded once a net
set fr_cache [dict create]
proc fr_shapes {net_name} {
    global fr_cache fa_block
    if {![dict exists $fr_cache $net_name]} {
        set net [$fa_block findNet $net_name]
        set rects {}
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            set items [fa_decode [$net getWire]]
            foreach item $items {
                foreach {l r} [fa_item_rects $item] {
                    if {$l in {met3 met4}} { lappend rects $l $r }
                }
            }
        }
        dict set fr_cache $net_name $rects
    }
    return [dict get $fr_cache $net_name]
}

proc fr_round {value grid side} {
    if {$side > 0} {
        return [expr {int(ceil(double($value) / $grid)) * $grid}]
    }
    return [expr {int(floor(double($value) / $grid)) * $grid}]
}

if {[llength $fr_names] > 0} {
    foreach inst $fa_turned {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set ibox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set depth3 [fa_obs_depth $master met3]
        set lim3 [expr {$depth3 - $fa_s3}]
        set face_pins {}
        foreach it [$inst getITerms] {
            if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
            set b [$it getBBox]
            if {[$b xMin] == [$box xMin] || [$b xMax] == [$box xMax]} {
                set pin_net [expr {[$it getNet] eq "NULL" ? "" : [[$it getNet] getName]}]
                lappend face_pins [list [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] $pin_net]
            }
        }
        set others {}
        foreach onet $fa_near {
            foreach nb [dict get $fa_near_boxes [$onet getName]] {
                if {[fa_overlaps $nb $ibox $fa_window]} { lappend others [$onet getName]; break }
            }
        }
        foreach it [$inst getITerms] {
            set net [$it getNet]
            if {$net eq "NULL" || [$net getName] ni $fr_names} continue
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
            set yc [expr {([$b yMin] + [$b yMax]) / 2}]
            set where "[$net getName] at [expr {$face / double($fa_dbu)}] [expr {$yc / double($fa_dbu)}]"
            set items [fa_decode [$net getWire]]
            if {$items eq ""} {
                lappend fr_left "$where: wire not decoded"
                continue
            }

            # The net's met3 wire in the pin's row that leaves the face,
            # the nearest to the face
            set row ""
            foreach item $items {
                if {[lindex $item 0] ne "seg"} continue
                lassign $item - l x1 y1 x2 y2 e1 e2
                if {$l ne "met3" || $y1 != $yc || $y2 != $yc || $x1 == $x2} continue
                if {$side > 0} {
                    set near [expr {min($x1, $x2)}]
                    set far [expr {max($x1, $x2)}]
                    if {$far <= $face} continue
                } else {
                    set near [expr {max($x1, $x2)}]
                    set far [expr {min($x1, $x2)}]
                    if {$far >= $face} continue
                }
                if {$row eq "" || $side * $near < $side * [lindex $row 1]} {
                    set row [list $item $near $far [expr {$far == $x1 ? $e1 : $e2}]]
                }
            }
            if {$row eq ""} {
                lappend fr_left "$where: no met3 wire of the net in the pin's row"
                continue
            }
            lassign $row row_item near far far_ext

            # Shapes between the face and the row wire's near end
            set x_in [expr {$face - $side * $fa_reach}]
            set x_out [expr {$near + $side * $fr_reach_out}]
            set rx0 [expr {min($x_in, $x_out)}]
            set rx1 [expr {max($x_in, $x_out)}]
            set ry0 [expr {$yc - $fa_window}]
            set ry1 [expr {$yc + $fa_window}]
            set gone [list $row_item]
            set keep {}
            foreach item $items {
                if {$item eq $row_item} continue
                set inside 1
                set rects [fa_item_rects $item]
                foreach {l r} $rects {
                    if {![fa_inside $r [list $rx0 $ry0 $rx1 $ry1]]} { set inside 0 }
                }
                if {$inside && [llength $rects] > 0} {
                    lappend gone $item
                } else {
                    lappend keep $item
                }
            }

            # Nothing kept may hang on a shape taken out, except at the row
            # wire's far end, where the new wire ends as the old one did.
            set far_point [list met3 $far $yc]
            set cut ""
            foreach k $keep {
                foreach p [fa_item_points $k] {
                    if {$p eq $far_point} continue
                    foreach g $gone {
                        if {[fa_on_item $p $g]} { set cut "$p of a kept shape lies on a shape taken out" }
                    }
                }
            }
            foreach g $gone {
                foreach p [fa_item_points $g] {
                    if {$p eq $far_point} continue
                    foreach k $keep {
                        if {[fa_on_item $p $k]} { set cut "$p of a shape taken out lies on a kept shape" }
                    }
                }
            }
            if {$cut ne ""} {
                lappend fr_left "$where: $cut"
                continue
            }

            # The via as far out as the met3 obstruction's spacing allows,
            # on the pin, and met3 along the row to the far end
            if {$side > 0} {
                set xv [fr_round [expr {$face - $lim3 - $fr_p3x0}] 5 1]
            } else {
                set xv [fr_round [expr {$face + $lim3 - $fr_p3x1}] 5 -1]
            }
            set new [list [list via M3M4_PR met3 $xv $yc] [list seg met3 $xv $yc $far $yc -1 $far_ext]]
            set shapes {}
            foreach item $new {
                foreach {l r} [fa_item_rects $item] {
                    if {$l in {met3 met4}} { lappend shapes $l $r }
                }
            }

            # Clear of the other face pins and of other nets' shapes
            set clash ""
            foreach {l r} $shapes {
                if {$l ne "met4"} continue
                foreach {fp pin_net} [concat {*}$face_pins] {
                    if {$fp eq $pin || $pin_net eq [$net getName]} continue
                    if {[fa_overlaps $r $fp $fa_s4]} { set clash "met4 pad within spacing of the pin of $pin_net" }
                }
            }
            foreach oname $others {
                if {$oname eq [$net getName] || $clash ne ""} continue
                foreach {ol orect} [fr_shapes $oname] {
                    foreach {l r} $shapes {
                        if {$l ne $ol} continue
                        set gap [expr {$l eq "met3" ? $fa_s3 : $fa_s4}]
                        if {[fa_overlaps $r $orect $gap]} { set clash "$l within spacing of net $oname" }
                    }
                }
            }
            if {$clash ne ""} {
                lappend fr_left "$where: $clash"
                continue
            }

            fa_encode [$net getWire] [concat $keep $new]
            fa_add_guides $net $new
            dict unset fr_cache [$net getName]
            incr fa_removed [llength $gone]
            incr fr_laid
        }
    }
}

utl::info FLW 960 "face_rows.tcl: [llength $fr_names] nets with face pins left, $fr_laid pins left by met3 in their row, [llength $fr_left] not"
foreach l $fr_left { utl::warn FLW 966 "face_rows.tcl: not laid: $l" }
