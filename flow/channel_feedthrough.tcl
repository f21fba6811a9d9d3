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
# lie in one band each. The net between the two lies in the column
# alone; it is marked do-not-touch, so that no repair buffers it again
# along a straight line.
#
# Sourced after global placement (post_global_place.tcl). The buffers
# are fixed, and the placement is then run again incrementally, so that
# the placer draws each net's cells toward the column that it passes
# (in R35 the buffers were added after placement and the nets' cells
# stayed where they were, far from their columns). release_registers.tcl
# releases the buffers with the port registers before the resizer, which
# then repairs the new nets in the bands. Buffers are logically
# transparent: the netlist stays equivalent to the synthesized one.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
if {$master eq "NULL"} {
    utl::error FLW 980 "channel_feedthrough.tcl: no sky130_fd_sc_hd__buf_4"
}
set ft_halo [expr {round(10.0 * $dbu)}]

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
    lappend edges [expr {[$box xMin] - $ft_halo}] [expr {[$box xMax] + $ft_halo}]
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

# The reset trees are left out: their recovery paths run from the west
# edge to every register, and a pair adds about 0.9 ns at the slow
# corner on paths that the post-tree repair can only resize. Their nets
# are followed from the reset synchronizers through buffers, inverters
# and the test-mode muxes.
set reset_nets [dict create]
set frontier {}
foreach sync {u_core_reset_sync u_apb_reset_sync} {
    foreach inst [$block getInsts] {
        if {![string match "${sync}.stage2*" [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
}
if {[llength $frontier] < 2} {
    utl::error FLW 988 "channel_feedthrough.tcl: reset synchronizer outputs not found"
}
while {[llength $frontier] > 0} {
    set following {}
    foreach net $frontier {
        if {[dict exists $reset_nets [$net getName]]} continue
        dict set reset_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![regexp {__(buf|inv|clkbuf|clkinv|mux2|mux2i|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend following [$out getNet]
                }
            }
        }
    }
    set frontier $following
}

# ----------------------------------------------------------------------
# Columns by regret: the nets that lose most by a second choice go first
# ----------------------------------------------------------------------
foreach column $columns {
    lassign $column name x0 x1 capacity
    set ft_left($name) $capacity
    set ft_used($name) 0
    set ft_span($name) [list $x0 $x1]
}

# ----------------------------------------------------------------------
# Sites for the buffers
# ----------------------------------------------------------------------
# Buffers stand on a row and a site, one row clear of the halos, with the
# row's orientation, so that they meet the rails before legalization.
set ft_rows [dict create]
foreach row [$block getRows] {
    dict set ft_rows [[$row getBBox] yMin] [$row getOrient]
}
proc feedthrough_place {inst x y} {
    upvar 1 ft_rows ft_rows ft_core ft_core ft_site ft_site ft_row_pitch ft_row_pitch
    set x [expr {[$ft_core xMin] + int(ceil(double($x - [$ft_core xMin]) / $ft_site)) * $ft_site}]
    set y [expr {[$ft_core yMin] + int(round(double($y - [$ft_core yMin]) / $ft_row_pitch)) * $ft_row_pitch}]
    if {![dict exists $ft_rows $y]} {
        utl::error FLW 990 "channel_feedthrough.tcl: no row at [expr {double($y) / 1000}] um for [$inst getName]"
    }
    $inst setOrient [dict get $ft_rows $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}
set ft_core      $core
set ft_site      [expr {round(0.46 * $dbu)}]
set ft_row_pitch [expr {round(2.72 * $dbu)}]
proc feedthrough_row_up {y core pitch} {
    return [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $pitch)) * $pitch}]
}
proc feedthrough_row_down {y core pitch} {
    return [expr {[$core yMin] + int(floor(double($y - [$core yMin]) / $pitch)) * $pitch}]
}
set ft_row_above [feedthrough_row_up [expr {$row_y1 + $ft_halo}] $core $ft_row_pitch]
set ft_row_below [expr {[feedthrough_row_down [expr {$row_y0 - $ft_halo}] $core $ft_row_pitch] - $ft_row_pitch}]
set lower_top 0
foreach name {u_commit.u_macro u_coef0.u_macro u_coef1.u_macro u_coef2.u_macro} {
    set lower_top [expr {max($lower_top, [[[$block findInst $name] getBBox] yMax])}]
}
set ft_lower_above [feedthrough_row_up [expr {$lower_top + $ft_halo}] $core $ft_row_pitch]

# ----------------------------------------------------------------------
# Two rounds
# ----------------------------------------------------------------------
# The first round leads the nets of the first placement. The placement is
# then run again with the column buffers fixed, so that the placer draws
# each net's cells toward the column that it passes (in R35 the buffers
# were added after placement and the cells stayed far from their columns;
# an incremental placement places only unplaced cells and so moved
# nothing, R37). The second round leads the nets that cross the row only
# in the second placement, within what the columns have left.
set ft_dir [file dirname [info script]]
set ft_round 0
source [file join $ft_dir channel_feedthrough_round.tcl]

# The push unit's and slice 0's registers are spread over their own
# areas before the second placement (ADE_UNIT_ANCHORS, flow/floorplan.mk).
if {$::env(ADE_UNIT_ANCHORS)} {
    namespace eval ::ade_anchors [list source [file join $ft_dir unit_anchors.tcl]]
}

# The flow's own density and padding; timing-driven mode is left out,
# since its repairs are the resizer's next step.
set placement_args [list -force_center_initial_place -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend placement_args -routability_driven
}
global_placement {*}$placement_args
estimate_parasitics -placement
utl::info FLW 987 "channel_feedthrough.tcl: placement run again with the column buffers fixed"

set ft_round 1
source [file join $ft_dir channel_feedthrough_round.tcl]
