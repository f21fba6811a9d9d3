# ----------------------------------------------------------------------
# macros.tcl
# SRAM rows, halos and channel blockages
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------
set halo          10.0
set channel       60.0
set register_band 40.0
set north_band   200.0

# Turned R90, the macro is as wide as the unturned one is tall.
set master [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set macro_w [expr {double([$master getHeight]) / $dbu}]
set macro_h [expr {double([$master getWidth]) / $dbu}]

# A macro's top edge 0.8 um above a multiple of 6.9 um lets the router
# reach the pins; tops at 2.5 and 3.6 um above one overflowed.
proc top_on_grid {top direction} {
    set steps [expr {($top - 0.8) / 6.9}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * 6.9 + 0.8}]
}

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------
# Upper row ACC0, ACC1, ACC2, COMMIT west to east below the north band.
# Lower row COEF0 to COEF2 under the eastern three, on the core's south
# edge. Port 0 faces east on a turned macro, so the eastern macros keep a
# register band and a halo to the core's east edge.
set east_gap [expr {$halo + $register_band}]
set upper {u_acc0.u_macro u_acc1.u_macro u_acc2.u_macro u_commit.u_macro}
set lower {u_coef0.u_macro u_coef1.u_macro u_coef2.u_macro}

set lower_top [top_on_grid [expr {$core_y0 + $macro_h}] up]
set upper_top [top_on_grid [expr {$core_y1 - $north_band}] down]
set lower_y   [expr {$lower_top - $macro_h}]
set upper_y   [expr {$upper_top - $macro_h}]

set column_x {}
for {set column 3} {$column >= 0} {incr column -1} {
    lappend column_x [expr {$core_x1 - $east_gap - $macro_w - $column * ($macro_w + $channel)}]
}

set west_gap    [expr {[lindex $column_x 0] - $core_x0}]
set middle_band [expr {$upper_y - $lower_top}]
if {$west_gap < $east_gap} {
    utl::error FLW 911 "macros.tcl: core too narrow, [format %.2f $west_gap] um west of ACC0"
}
if {$middle_band < $channel} {
    utl::error FLW 912 "macros.tcl: core too low, middle band [format %.2f $middle_band] um"
}
utl::info FLW 913 [format "macros.tcl: west strip %.2f um, middle band %.2f um, north band %.2f um" \
    $west_gap $middle_band [expr {$core_y1 - $upper_top}]]

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------
proc snap {value} {
    return [expr {round($value * 200.0) / 200.0}]
}

set placements {}
foreach name $upper x $column_x {
    lappend placements $name $x $upper_y
}
foreach name $lower x [lrange $column_x 1 end] {
    lappend placements $name $x $lower_y
}

foreach {name x y} $placements {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 914 "macros.tcl: no instance $name"
    }
    # place_macro checks the core bounds before turning the macro, so the
    # eastern macros are set through the database instead.
    $inst setOrient R90
    $inst setLocation [expr {round([snap $x] * $dbu)}] [expr {round([snap $y] * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != round([snap $x] * $dbu) || [$box yMin] != round([snap $y] * $dbu)
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 916 "macros.tcl: $name landed at [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Every SRAM must be one of the seven above.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        utl::error FLW 915 "macros.tcl: macro [$inst getName] has no place in the floorplan"
    }
}

# ----------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------
# The middle 40 um of each channel holds the registers that capture dout
# and launch din, beside the pins. Beyond the pins the channel is only a
# passage, so soft blockages there keep the placer from filling the
# channel mouths, where global routing would overflow.
proc face_span {inst side} {
    set low  1e12
    set high -1e12
    set box  [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set on_face [expr {$side eq "east" ? [$pin xMax] >= [$box xMax] - 100 : [$pin xMin] <= [$box xMin] + 100}]
        if {!$on_face} continue
        set low  [expr {min($low, [$pin yMin])}]
        set high [expr {max($high, [$pin yMax])}]
    }
    return [list $low $high]
}

proc soft_blockage {x0 y0 x1 y1} {
    if {$y1 <= $y0} return
    set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
    $blockage setSoft
}

set halo_dbu [expr {round($halo * $dbu)}]

# West macro, east macro; an empty name is the core's edge.
set channels {
    {}               u_acc0.u_macro
    u_acc0.u_macro   u_acc1.u_macro
    u_acc1.u_macro   u_acc2.u_macro
    u_acc2.u_macro   u_commit.u_macro
    u_commit.u_macro {}
    u_coef0.u_macro  u_coef1.u_macro
    u_coef1.u_macro  u_coef2.u_macro
    u_coef2.u_macro  {}
}

foreach {west_name east_name} $channels {
    set low  1e12
    set high -1e12
    if {$west_name ne ""} {
        set west [$block findInst $west_name]
        set box  [$west getBBox]
        set x0   [expr {[$box xMax] + $halo_dbu}]
        lassign [face_span $west east] low high
    } else {
        set x0 [$core xMin]
    }
    if {$east_name ne ""} {
        set east [$block findInst $east_name]
        set box  [$east getBBox]
        set x1   [expr {[$box xMin] - $halo_dbu}]
        lassign [face_span $east west] east_low east_high
        set low  [expr {min($low, $east_low)}]
        set high [expr {max($high, $east_high)}]
    } else {
        set x1 [$core xMax]
    }
    soft_blockage $x0 [$box yMin] $x1 [expr {$low - $halo_dbu}]
    soft_blockage $x0 [expr {$high + $halo_dbu}] $x1 [$box yMax]
}

# ----------------------------------------------------------------------
# North band density
# ----------------------------------------------------------------------
# After its repairs, the placer's timing mode raises its target density
# to between 0.65 and 0.73, and 50 um bins of the north band reached 77%
# at global placement against the specification's 65%. A partial
# blockage over the band lets the global placer use 85% of its sites,
# which holds the band between 0.85 x 0.65 = 55% and 0.85 x 0.73 = 62%
# before legalization. It is soft, so legalization, the resizer and the tree
# builder ignore it.
set north_keep 85.0
set north_y0 [expr {[[[$block findInst u_acc0.u_macro] getBBox] yMax] + $halo_dbu}]
set north [odb::dbBlockage_create $block [$core xMin] $north_y0 [$core xMax] [$core yMax]]
$north setSoft
$north setMaxDensity $north_keep
utl::info FLW 917 [format "macros.tcl: north band from %.2f um, placer fills at most %.0f%% of its sites" \
    [expr {double($north_y0) / $dbu}] $north_keep]
