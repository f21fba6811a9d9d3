# ----------------------------------------------------------------------
# face_notches.tcl
# Face pin stubs widened to the pin's height
# ----------------------------------------------------------------------
# Sourced by flow/face_edits.tcl after the face passes, whose procedures
# and lists (fa_turned, fa_near, fc_clashes) it reads.
#
# The face repair joins a pin from a met3-met4 via just outside the face
# by a met4 stub of the wire width (0.30 um) along the pin's row. The
# turned SRAM's pins are 0.38 um tall, so the stub's edges stand 0.04 um
# inside the pin's and the via pad's (0.33 um), and the two steps form a
# met4 notch that the router's check and DRC count as spacing where the
# gap between the via pad and the pin is narrower than met4's spacing
# (R90's ECO: u_coef1.dout1[10]; R92: u_coef1.dout1[23] and [24] at
# COEF1's west face, 0.185 um, m4.2). Such a stub is
# covered by a met4 patch of the pin's height from the via pad's far edge
# into the pin. A patch within met4 spacing
# of another net, a pin or a special wire is left and reported.
set fn_laid 0
set fn_left {}

foreach inst $fa_turned {
    set box [$inst getBBox]
    set ibox [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set special [fc_special_rects $ibox $fa_window]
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

    foreach entry $face_pins {
        lassign $entry pin self
        if {$self eq ""} continue
        lassign $pin px0 py0 px1 py1
        if {$px0 == [$box xMin]} {
            set face $px0
            set side -1
        } else {
            set face $px1
            set side 1
        }
        set yc [expr {($py0 + $py1) / 2}]
        set net [$fa_block findNet $self]
        if {[$net getWire] eq "NULL"} continue
        set items [fa_decode [$net getWire]]

        # A met3-met4 via outside the face in the pin's row, and a met4 stub
        # in that row from it into the pin, narrower than the pin
        set patch ""
        foreach item $items {
            if {[lindex $item 0] ne "via" || [lindex $item 1] ne "M3M4_PR" || [lindex $item 4] != $yc} continue
            set xv [lindex $item 3]
            if {$side * ($xv - $face) <= 0} continue
            set pad ""
            foreach {l r} [fa_item_rects $item] {
                if {$l eq "met4"} { set pad $r }
            }
            if {$pad eq ""} continue
            # a notch is a gap between pad and pin narrower than the spacing
            set gap [expr {$side < 0 ? $px0 - [lindex $pad 2] : [lindex $pad 0] - $px1}]
            if {$gap <= 0 || $gap >= $fa_s4} continue
            foreach stub $items {
                if {[lindex $stub 0] ne "seg" || [lindex $stub 1] ne "met4"} continue
                lassign $stub - - x1 y1 x2 y2
                if {$y1 != $yc || $y2 != $yc || ($x1 != $xv && $x2 != $xv)} continue
                lassign [lindex [fa_item_rects $stub] 1] sx0 sy0 sx1 sy1
                if {$sx1 <= $px0 || $sx0 >= $px1 || ($sy0 <= $py0 && $sy1 >= $py1)} continue
                set x0 [expr {min($sx0, [lindex $pad 0])}]
                set x1 [expr {max($sx1, [lindex $pad 2])}]
                set patch [list rect met4 $xv $yc [expr {$x0 - $xv}] [expr {$py0 - $yc}] [expr {$x1 - $xv}] [expr {$py1 - $yc}]]
                break
            }
            if {$patch ne ""} break
        }
        if {$patch eq ""} continue

        set hits [fc_clashes [fc_shapes_of [list $patch]] $self $others $special $face_pins $pin {}]
        if {[llength $hits] > 0} {
            lappend fn_left "$self at [expr {$face / double($fa_dbu)}] [expr {$yc / double($fa_dbu)}]: [lindex $hits 0]"
            continue
        }
        lappend items $patch
        fa_encode [$net getWire] $items
        dict unset fr_cache $self
        dict unset fc_cache $self
        incr fn_laid
    }
}

utl::info FLW 827 "face_notches.tcl: $fn_laid face pin stubs widened to the pin's height, [llength $fn_left] left"
foreach entry $fn_left {
    utl::warn FLW 828 "face_notches.tcl: not widened: $entry"
}
