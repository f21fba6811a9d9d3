# ----------------------------------------------------------------------
# face_columns.tcl
# Row exits to a met4 column for face pins that both face passes leave
# ----------------------------------------------------------------------
# Sourced after flow/face_access.tcl and flow/face_rows.tcl, whose
# procedures, settings and lists of pins left (fa_left, fr_left) it reads.
#
# A face pin is left by both passes when the router led its net up or
# down along the face into the row of the pin next to it and from there
# to a met4 column outside the face, while the neighbour's own met4 run
# leaves its pin along that row (R85 and R88's route_fix rounds:
# coef_addr1[7] at COEF0's east face with net21610, addr1[4], in the row
# above; coef_addr1[23] at COEF2's with net21680): both nets' met4 runs
# meet in the neighbour's row, and the net has no met3 wire in its own
# row for the row exit of flow/face_rows.tcl. Such a pin is left by met3
# in its own row to the net's met4 column instead: a met3-met4 via on the
# pin (where flow/face_rows.tcl places it), met3 along the row to the
# column's track, a via there, and the column extended to the row when it
# ends short of it. The net's shapes between the face and the column near
# the row are taken out, provided that nothing else of the net hangs on
# them. A met2 column of the net that crosses the pin's row serves in the
# same way, by a met2-met3 via (R89: coef_addr1[7], whose router wire
# ran down the face over two other pins' met4 and reached its met2 column
# by met3 in another row); a column's end left hanging below or above the
# row, within the window, is cut back to the row.
#
# Where the column then crosses another face net's met4 run that leaves
# its own pin along its own row and goes down to met3 by a via at the
# run's far end, that run is laid in met3 as well: a via on its pin and
# met3 along its row to the same far end. This is the form of the joins
# that the face repair draws for the other pins of the faces, which
# sign-off passed in R87 (four joins then drawn by hand-placed edits of
# R85's route).
#
# Every new shape is checked against the other face pins and the other
# nets' met2, met3 and met4 shapes (wires and special wires) at the
# layer's spacing; a pin whose exit clashes is reported and left. Lists the pins
# left in fc_left and reports the count (FLW 810, 811).
if {[info procs fr_shapes] eq "" || ![info exists fr_left]} {
    utl::error FLW 812 "face_columns.tcl: flow/face_rows.tcl has not been sourced"
}

set fc_laid 0
set fc_converted 0
set fc_left {}
set fc_names {}
foreach entry $fr_left {
    set name [string range $entry 0 [expr {[string first " " $entry] - 1}]]
    if {$name ne "" && $name ni $fc_names} { lappend fc_names $name }
}
set fc_hw4 [expr {$fa_w4 / 2}]

# met2, met3 and met4 shapes of a net, decoded once a net (the face rows'
# cache holds met3 and met4 alone)
set fc_cache [dict create]
proc fc_net_shapes {net_name} {
    global fc_cache fa_block
    if {![dict exists $fc_cache $net_name]} {
        set net [$fa_block findNet $net_name]
        set rects {}
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            foreach item [fa_decode [$net getWire]] {
                foreach {l r} [fa_item_rects $item] {
                    if {$l in {met2 met3 met4}} { lappend rects $l $r }
                }
            }
        }
        dict set fc_cache $net_name $rects
    }
    return [dict get $fc_cache $net_name]
}
proc fc_gap {layer_name} {
    return [[[ord::get_db_tech] findLayer $layer_name] getSpacing]
}

# Special-wire met2 to met4 boxes near a macro (power straps and rings)
proc fc_special_rects {box window} {
    global fa_block
    set out {}
    foreach net [$fa_block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach sw [$net getSWires] {
            foreach b [$sw getWires] {
                set l [$b getTechLayer]
                if {$l eq "NULL" || [$l getName] ni {met2 met3 met4}} continue
                set r [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
                if {[fa_overlaps $r $box $window]} { lappend out [$l getName] $r }
            }
        }
    }
    return $out
}

# The shapes of a list of items on met2, met3 and met4
proc fc_shapes_of {items} {
    set shapes {}
    foreach item $items {
        foreach {l r} [fa_item_rects $item] {
            if {$l in {met2 met3 met4}} { lappend shapes $l $r }
        }
    }
    return $shapes
}

# Other nets (and special wires) within spacing of the shapes: a list of
# {net layer}; the special wires are named "special".
proc fc_clashes {shapes self others special face_pins pin skip} {
    global fa_s3 fa_s4
    set hits {}
    foreach {l r} $shapes {
        if {$l ne "met4"} continue
        foreach {fp pin_net} [concat {*}$face_pins] {
            if {$fp eq $pin || $pin_net eq $self || $pin_net in $skip} continue
            if {[fa_overlaps $r $fp $fa_s4]} { lappend hits [list "pin of $pin_net" met4] }
        }
    }
    foreach oname $others {
        if {$oname eq $self || $oname in $skip} continue
        foreach {ol orect} [fc_net_shapes $oname] {
            foreach {l r} $shapes {
                if {$l ne $ol} continue
                set gap [fc_gap $l]
                if {[fa_overlaps $r $orect $gap]} {
                    set hit [list $oname $l]
                    if {$hit ni $hits} { lappend hits $hit }
                }
            }
        }
    }
    foreach {ol orect} $special {
        foreach {l r} $shapes {
            if {$l ne $ol} continue
            set gap [fc_gap $l]
            if {[fa_overlaps $r $orect $gap]} {
                set hit [list special $l]
                if {$hit ni $hits} { lappend hits $hit }
            }
        }
    }
    return $hits
}

# A neighbour's met4 run in its own row, from its pin out to a met3-met4
# via at the run's far end, laid in met3 instead: returns
# {gone new} or "" when the neighbour's wire has no such run.
proc fc_row_run {items pin side face yo xv} {
    lassign $pin px0 py0 px1 py1
    set run ""
    foreach item $items {
        if {[lindex $item 0] ne "seg"} continue
        lassign $item - l x1 y1 x2 y2 e1 e2
        if {$l ne "met4" || $y1 != $yo || $y2 != $yo || $x1 == $x2} continue
        set near [expr {$side > 0 ? min($x1, $x2) : max($x1, $x2)}]
        set far [expr {$side > 0 ? max($x1, $x2) : min($x1, $x2)}]
        # starts on the pin, ends outside the face
        if {$near < $px0 || $near > $px1} continue
        if {$side * ($far - $face) <= 0} continue
        set run [list $item $far]
    }
    if {$run eq ""} { return "" }
    lassign $run run_item far
    set via [list via M3M4_PR met3 $far $yo]
    if {$via ni $items} { return "" }
    # nothing else of the net may meet the run or the via on met4
    foreach item $items {
        if {$item eq $run_item || $item eq $via} continue
        foreach p [fa_item_points $item] {
            if {[lindex $p 0] ne "met4"} continue
            if {[fa_on_item $p $run_item] || [fa_on_item $p $via]} { return "" }
        }
    }
    set new [list [list via M3M4_PR met3 $xv $yo] [list seg met3 $xv $yo $far $yo -1 -1]]
    return [list [list $run_item $via] $new]
}

if {[llength $fc_names] > 0} {
    foreach inst $fa_turned {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set ibox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set depth3 [fa_obs_depth $master met3]
        set lim3 [expr {$depth3 - $fa_s3}]
        set special [fc_special_rects $ibox $fa_window]
        set face_pins {}
        set pin_of_net [dict create]
        foreach it [$inst getITerms] {
            if {[[$it getMTerm] getSigType] in {POWER GROUND}} continue
            set b [$it getBBox]
            if {[$b xMin] == [$box xMin] || [$b xMax] == [$box xMax]} {
                set pin_net [expr {[$it getNet] eq "NULL" ? "" : [[$it getNet] getName]}]
                set fp [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
                lappend face_pins [list $fp $pin_net]
                if {$pin_net ne ""} { dict lappend pin_of_net $pin_net $fp }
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
            if {$net eq "NULL" || [$net getName] ni $fc_names} continue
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
            set self [$net getName]
            set yc [expr {([$b yMin] + [$b yMax]) / 2}]
            set where "$self at [expr {$face / double($fa_dbu)}] [expr {$yc / double($fa_dbu)}]"
            set items [fa_decode [$net getWire]]
            if {$items eq ""} {
                lappend fc_left "$where: wire not decoded"
                continue
            }

            # The net's met4 column outside the face, a half width and a
            # spacing clear of it, that reaches the row or ends within the
            # window of it, or its met2 column there that crosses the row;
            # the nearest to the face
            set column ""
            foreach item $items {
                if {[lindex $item 0] ne "seg"} continue
                lassign $item - l x1 y1 x2 y2 e1 e2
                if {$l ni {met2 met4} || $x1 != $x2 || $y1 == $y2} continue
                if {$l eq "met4" && $side * ($x1 - $face) < $fc_hw4 + $fa_s4} continue
                if {$side * ($x1 - $face) <= 0} continue
                set lo [expr {min($y1, $y2)}]
                set hi [expr {max($y1, $y2)}]
                if {$yc >= $lo && $yc <= $hi} {
                    set dist 0
                } else {
                    set dist [expr {min(abs($lo - $yc), abs($hi - $yc))}]
                }
                if {$dist > $fa_window || ($l eq "met2" && $dist > 0)} continue
                set key [list [expr {$side * ($x1 - $face)}] $dist]
                if {$column eq "" || [lindex $key 0] < [lindex $column 1 0] ||
                    ([lindex $key 0] == [lindex $column 1 0] && $dist < [lindex $column 1 1])} {
                    set column [list $item $key]
                }
            }
            if {$column eq ""} {
                lappend fc_left "$where: no met4 column of the net outside the face near the row"
                continue
            }
            set col_item [lindex $column 0]
            lassign $col_item - col_layer xs cy1 - cy2 ce1 ce2
            set col_via [expr {$col_layer eq "met4" ? "M3M4_PR" : "M2M3_PR"}]
            set lo [expr {min($cy1, $cy2)}]
            set hi [expr {max($cy1, $cy2)}]

            # Shapes of the net between the face and the column, near the row
            set x_in [expr {$face - $side * $fa_reach}]
            set x_out [expr {$xs + $side * $fr_reach_out}]
            set rx0 [expr {min($x_in, $x_out)}]
            set rx1 [expr {max($x_in, $x_out)}]
            set region [list $rx0 [expr {$yc - $fa_window}] $rx1 [expr {$yc + $fa_window}]]
            set gone {}
            set keep {}
            foreach item $items {
                if {$item eq $col_item} { lappend keep $item; continue }
                set inside 1
                set rects [fa_item_rects $item]
                foreach {l r} $rects {
                    if {![fa_inside $r $region]} { set inside 0 }
                }
                if {$inside && [llength $rects] > 0} {
                    lappend gone $item
                } else {
                    lappend keep $item
                }
            }

            # A patch goes with the shapes at its point
            foreach k $keep {
                if {[lindex $k 0] ne "rect"} continue
                lassign $k - l x y
                set held 0
                foreach other $keep {
                    if {[lindex $other 0] ne "rect" && [fa_on_item [list $l $x $y] $other]} { set held 1 }
                }
                if {!$held} {
                    set keep [lsearch -all -inline -not -exact $keep $k]
                    lappend gone $k
                }
            }

            # A via that joins the column to a kept shape stays with them
            foreach g $gone {
                if {[lindex $g 0] ne "via"} continue
                set on_column 0
                set on_kept 0
                foreach p [fa_item_points $g] {
                    if {[fa_on_item $p $col_item]} {
                        set on_column 1
                        continue
                    }
                    foreach k $keep {
                        if {$k ne $col_item && [fa_on_item $p $k]} { set on_kept 1 }
                    }
                }
                if {$on_column && $on_kept} {
                    set gone [lsearch -all -inline -not -exact $gone $g]
                    lappend keep $g
                }
            }
            # Nothing kept may hang on a shape taken out; a shape taken out
            # may meet the kept wire only on the column.
            set cut ""
            foreach k $keep {
                foreach p [fa_item_points $k] {
                    foreach g $gone {
                        if {[fa_on_item $p $g] && ![fa_on_item $p $col_item]} {
                            set cut "$p of a kept shape lies on a shape taken out"
                        }
                    }
                }
            }
            foreach g $gone {
                foreach p [fa_item_points $g] {
                    if {[fa_on_item $p $col_item]} continue
                    foreach k $keep {
                        if {[fa_on_item $p $k]} { set cut "$p of a shape taken out lies on a kept shape" }
                    }
                }
            }
            if {$cut ne ""} {
                lappend fc_left "$where: $cut"
                continue
            }

            # The via on the pin as flow/face_rows.tcl places it, met3 along
            # the row to the column, a via there and the column to the row
            if {$side > 0} {
                set xv [fr_round [expr {$face - $lim3 - $fr_p3x0}] 5 1]
            } else {
                set xv [fr_round [expr {$face + $lim3 - $fr_p3x1}] 5 -1]
            }
            set col_via_item [expr {$col_layer eq "met4" ? [list via M3M4_PR met3 $xs $yc] : [list via M2M3_PR met2 $xs $yc]}]
            # A run shorter than met3's minimum area allows goes on past the
            # column (R92: commit_addr1[6], 0.18 um to a met2 column at the face)
            set area3 [expr {round([$fa_met3 getArea] * $fa_dbu * $fa_dbu)}]
            set run3 [expr {($area3 + [$fa_met3 getWidth] - 1) / [$fa_met3 getWidth] - [$fa_met3 getWidth]}]
            set x_end $xs
            if {abs($xs - $xv) < $run3} { set x_end [expr {$xv + $side * $run3}] }
            set new [list [list via M3M4_PR met3 $xv $yc] [list seg met3 $xv $yc $x_end $yc -1 -1] $col_via_item]
            if {$yc > $lo && $yc < $hi} {
                # a column end within the window that nothing kept hangs on
                # between it and the row is cut back to the row
                set ends [list [list $cy1 $ce1] [list $cy2 $ce2]]
                set cut_ends {}
                foreach end $ends {
                    lassign $end ey ee
                    if {abs($ey - $yc) > $fa_window} continue
                    set part_lo [expr {min($ey, $yc)}]
                    set part_hi [expr {max($ey, $yc)}]
                    set hung 0
                    foreach k $keep {
                        if {$k eq $col_item} continue
                        foreach p [fa_item_points $k] {
                            lassign $p pl px py
                            if {$pl eq $col_layer && $px == $xs && $py >= $part_lo && $py <= $part_hi} { set hung 1 }
                        }
                    }
                    if {!$hung} { lappend cut_ends $ey }
                }
                if {[llength $cut_ends] == 1} {
                    set keep [lsearch -all -inline -not -exact $keep $col_item]
                    lappend gone $col_item
                    if {$cy1 == [lindex $cut_ends 0]} {
                        lappend new [list seg $col_layer $xs $yc $xs $cy2 -1 $ce2]
                    } else {
                        lappend new [list seg $col_layer $xs $cy1 $xs $yc $ce1 -1]
                    }
                }
            } elseif {$yc < $lo || $yc > $hi} {
                set keep [lsearch -all -inline -not -exact $keep $col_item]
                lappend gone $col_item
                if {$yc < $lo} {
                    set far_y [expr {$cy1 == $hi ? $cy1 : $cy2}]
                    set far_e [expr {$cy1 == $hi ? $ce1 : $ce2}]
                } else {
                    set far_y [expr {$cy1 == $lo ? $cy1 : $cy2}]
                    set far_e [expr {$cy1 == $lo ? $ce1 : $ce2}]
                }
                lappend new [list seg met4 $xs $yc $xs $far_y -1 $far_e]
            }

            # Other nets within spacing; a neighbouring face net whose met4
            # run in its own row is the only clash on met4 is laid in met3
            set hits [fc_clashes [fc_shapes_of $new] $self $others $special $face_pins $pin {}]
            set changed [dict create]
            set why ""
            foreach hit $hits {
                lassign $hit oname l
                if {$l ne "met4" || ![dict exists $pin_of_net $oname] || [dict exists $changed $oname]} {
                    set why "$l within spacing of $oname"
                    break
                }
                set onet [$fa_block findNet $oname]
                set oitems [fa_decode [$onet getWire]]
                set done ""
                foreach opin [dict get $pin_of_net $oname] {
                    lassign $opin ox0 oy0 ox1 oy1
                    set yo [expr {($oy0 + $oy1) / 2}]
                    if {abs($yo - $yc) > $fa_window} continue
                    set run [fc_row_run $oitems $opin $side $face $yo $xv]
                    if {$run eq ""} continue
                    lassign $run ogone onew
                    set okeep {}
                    foreach item $oitems { if {$item ni $ogone} { lappend okeep $item } }
                    set done [list $okeep $onew]
                    break
                }
                if {$done eq ""} {
                    set why "met4 within spacing of $oname, whose wire has no met4 run in its own row to a via"
                    break
                }
                dict set changed $oname $done
            }
            if {$why eq ""} {
                # every shape again, with the changed neighbours' new wires
                set skip [dict keys $changed]
                set all_new [fc_shapes_of $new]
                if {[llength [fc_clashes $all_new $self $others $special $face_pins $pin $skip]] > 0} {
                    set why "clash after the neighbours' runs were laid in met3"
                }
                dict for {oname done} $changed {
                    lassign $done okeep onew
                    set oshapes [fc_shapes_of [concat $okeep $onew]]
                    # the changed neighbour against this net's new wire
                    foreach {l r} [fc_shapes_of [concat $keep $new]] {
                        foreach {ol orect} $oshapes {
                            if {$l ne $ol} continue
                            set gap [fc_gap $l]
                            if {[fa_overlaps $r $orect $gap]} { set why "new wire within spacing of $oname's new wire" }
                        }
                    }
                    # and against the others
                    set opin [lindex [dict get $pin_of_net $oname] 0]
                    set ohits [fc_clashes [fc_shapes_of $onew] $oname $others $special $face_pins $opin [list $self {*}$skip]]
                    if {[llength $ohits] > 0} { set why "$oname's met3 run clashes with [lindex $ohits 0]" }
                }
            }
            if {$why ne ""} {
                lappend fc_left "$where: $why"
                continue
            }

            fa_encode [$net getWire] [concat $keep $new]
            fa_add_guides $net $new
            dict unset fr_cache $self
            dict unset fc_cache $self
            incr fa_removed [llength $gone]
            dict for {oname done} $changed {
                lassign $done okeep onew
                set onet [$fa_block findNet $oname]
                fa_encode [$onet getWire] [concat $okeep $onew]
                fa_add_guides $onet $onew
                dict unset fr_cache $oname
                dict unset fc_cache $oname
                incr fc_converted
                utl::info FLW 813 "face_columns.tcl: $oname's run in its own row laid in met3 for $self"
            }
            incr fc_laid
        }
    }
}

utl::info FLW 810 "face_columns.tcl: [llength $fc_names] nets with face pins left, $fc_laid pins left by met3 to their met2 or met4 column, $fc_converted neighbours' runs laid in met3, [llength $fc_left] not"
foreach l $fc_left { utl::warn FLW 811 "face_columns.tcl: not laid: $l" }
