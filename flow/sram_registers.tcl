# ----------------------------------------------------------------------
# sram_registers.tcl
# SRAM port registers placed beside their pins
# ----------------------------------------------------------------------

# Each dout capture register and each din, address and control launch
# register is placed on the free site nearest its macro pin and fixed
# there before global placement. In a channel this is its middle 40 um,
# the only rows that the halos leave. A register shared by several
# macros (the address and select of a group) goes beside the pin nearest
# the centroid of its pins.

# The flow sources this file inside a procedure, so the sizes and the
# site tables that the procedures below read are declared global.
global halo reach rows used

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round(10.0 * $dbu)}]
set reach [expr {round(40.0 * $dbu)}]

# Units that may own the registers on each group's pins, by name prefix;
# a unit kept as its own module separates its cells' names with a slash.
set owners {
    u_acc    {^(u_combine|u_slice[0-3])[./]}
    u_coef   {^(u_update|u_slice[0-3])[./]}
    u_commit {^u_push[./]}
}

# ----------------------------------------------------------------------
# Registers found by connection
# ----------------------------------------------------------------------
proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
                  && ![string match *__sdlclkp_* [$master getName]]}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pins_of  {}
set unread   0
set loose    {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set group [lindex [split [$macro getName] .] 0]
    regsub {\d+$} $group {} group
    set owner [dict get $owners $group]
    foreach iterm [$macro getITerms] {
        set mterm [$iterm getMTerm]
        set name  [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND CLOCK} || [string match clk* $name]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set found {}
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || ![is_register $inst]} continue
            set role [[$other getMTerm] getName]
            if {($role eq "D" && [string match dout* $name]) || ($role eq "Q" && ![string match dout* $name])} {
                lappend found $inst
            }
        }
        if {[string match dout* $name] && [llength [$net getITerms]] < 2} {
            incr unread
            continue
        }
        if {[llength $found] == 0} {
            lappend loose "[$macro getName]/$name"
            continue
        }
        foreach inst $found {
            if {![regexp $owner [$inst getName]]} {
                utl::error FLW 951 "sram_registers.tcl: [$inst getName] on [$macro getName]/$name is outside $owner"
            }
            dict lappend pins_of [$inst getName] $iterm
        }
    }
}

# Every dout pin that is read must have its capture register on the net,
# because nothing else keeps the net short.
foreach pin $loose {
    if {[string match */dout* $pin]} {
        utl::error FLW 952 "sram_registers.tcl: $pin drives no register directly"
    }
}

# ----------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------
# Rows are kept as {y x0 x1 site orient top}, and the fixed cells already in
# them (taps) as occupied spans per row.
set rows {}
foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] $site [$row getOrient] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]

set used {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {y x0 x1} {
    global used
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

# The legal spot nearest the target centre, within reach of it
proc nearest_spot {target_x target_y width} {
    global rows reach
    set best ""
    set best_cost 1e18
    foreach row $rows {
        lassign $row y x0 x1 site orient top
        set dy [expr {abs(($y + $top) / 2 - $target_y)}]
        if {$dy > $reach || $dy >= $best_cost || $x1 - $x0 < $width} continue
        set first [expr {$x0 + round(double($target_x - $width / 2 - $x0) / $site) * $site}]
        set first [expr {max($x0, min($first, $x0 + (($x1 - $x0 - $width) / $site) * $site))}]
        for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach x [list [expr {$first - $step * $site}] [expr {$first + $step * $site}]] {
                if {$x < $x0 || $x + $width > $x1} continue
                set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
                if {$cost < $best_cost && [is_free $y $x [expr {$x + $width}]]} {
                    set best [list $x $y $orient $cost]
                    set best_cost $cost
                }
            }
            if {$dy + $step * $site > $best_cost} break
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------
# A pin's target lies just past the halo, outward from the face it is on.
proc pin_target {iterm width height} {
    global halo
    set box [[$iterm getInst] getBBox]
    lassign [pin_centre $iterm] x y
    set gaps [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                  [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
    set face [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $face {
        west  { return [list [expr {[$box xMin] - $halo - $width / 2}] $y] }
        east  { return [list [expr {[$box xMax] + $halo + $width / 2}] $y] }
        south { return [list $x [expr {[$box yMin] - $halo - $height / 2}]] }
        north { return [list $x [expr {[$box yMax] + $halo + $height / 2}]] }
    }
}

set targets {}
dict for {name iterms} $pins_of {
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    set mean_x [expr {$sum_x / [llength $iterms]}]
    set mean_y [expr {$sum_y / [llength $iterms]}]
    set anchor [lindex $iterms 0]
    set nearest 1e18
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set anchor $iterm
        }
    }
    lassign [pin_target $anchor [$master getWidth] [$master getHeight]] x y
    lappend targets [list $name $x $y]
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
# Dout registers go first, since their nets carry the tightest limit. A
# launch register with no free site within reach of its pin is left to
# the placer. This is the case for the address pins on the south face of
# the lower row, which stands on the core's edge.
set ordered {}
foreach target $targets {
    set name [lindex $target 0]
    set rank 1
    foreach iterm [dict get $pins_of $name] {
        if {[string match dout* [[$iterm getMTerm] getName]]} {
            set rank 0
        }
    }
    lappend ordered [list $rank {*}$target]
}
set ordered [lsort -integer -index 0 [lsort -integer -index 3 $ordered]]

set farthest 0
set fixed    0
set left     {}
foreach entry $ordered {
    lassign $entry rank name x y
    set inst  [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set spot  [nearest_spot $x $y $width]
    if {$spot eq "" || [lindex $spot 3] > $reach} {
        if {$rank == 0} {
            utl::error FLW 953 "sram_registers.tcl: no free site within 40 um of the dout pin for $name"
        }
        lappend left $name
        continue
    }
    lassign $spot spot_x spot_y orient cost
    $inst setOrient $orient
    $inst setLocation $spot_x $spot_y
    $inst setPlacementStatus FIRM
    dict lappend used $spot_y [list $spot_x [expr {$spot_x + $width}]]
    set farthest [expr {max($farthest, $cost)}]
    incr fixed
}

utl::info FLW 954 [format "sram_registers.tcl: %d port registers fixed beside their pins, farthest %.1f um from its target" \
    $fixed [expr {double($farthest) / $dbu}]]
utl::info FLW 955 "sram_registers.tcl: [llength $left] left to the placer, $unread dout pins unread, [llength $loose] input pins not driven by a register"
