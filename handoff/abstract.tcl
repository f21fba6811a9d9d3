# ----------------------------------------------------------------------
# abstract.tcl
# LEF abstract with supply pins at the feed points
# ----------------------------------------------------------------------
#
# openroad -threads 1 -exit handoff/abstract.tcl
# Reads HANDOFF_DB and writes HANDOFF_LEF. The database is not written.

foreach name {HANDOFF_DB HANDOFF_LEF} {
    if {![info exists ::env($name)]} {
        puts "FAIL abstract: $name is not set"
        exit 1
    }
}
if {![file exists $::env(HANDOFF_DB)]} {
    puts "FAIL abstract: missing $::env(HANDOFF_DB)"
    exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set met5  [[ord::get_db_tech] findLayer met5]

# ----------------------------------------------------------------------
# Supply pins as the flow left them
# ----------------------------------------------------------------------
# pdngen makes every met5 strap a pin over its whole length, and the
# straps cleared over the lower macro row keep their full-length pins.
# A top that took those pins would connect anywhere along the block.
proc pin_extent {bterm} {
    set longest 0
    set count 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set longest [expr {max($longest, [$box getDX], [$box getDY])}]
            incr count
        }
    }
    return [list $count $longest]
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------
# One pin at each end of a met5 strap that reaches the west or east edge
# of the core, a square of the strap's width. These are the points from
# which the IR-drop run and sign-off feed the grid.
proc strap_ends {net} {
    global core met5
    set ends {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $met5} continue
            if {[$box getDX] <= [$box getDY]} continue
            set width [$box getDY]
            if {[$box xMin] <= [$core xMin]} {
                lappend ends [list [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]]
            }
            if {[$box xMax] >= [$core xMax]} {
                lappend ends [list [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -unique $ends]
}

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        puts "FAIL abstract: no supply net or pin $net_name"
        exit 1
    }

    lassign [pin_extent $bterm] count longest
    puts [format "abstract: %s had %d pin shapes, longest %.2f um" $net_name $count [expr {double($longest) / $dbu}]]

    set ends [strap_ends $net]
    if {[llength $ends] == 0} {
        puts "FAIL abstract: no met5 strap of $net_name reaches the west or east edge"
        exit 1
    }

    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $met5 {*}$end
    }

    lassign [pin_extent $bterm] count longest
    puts [format "abstract: %s now has %d pin shapes, longest %.2f um" $net_name $count [expr {double($longest) / $dbu}]]
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ----------------------------------------------------------------------
# met5 obstruction
# ----------------------------------------------------------------------
# The bloated obstruction covers met5 up to the die edge, over the feed
# points. It is cut back to the inner edges of the end pins, so that the
# chip's straps can reach the pins across the core margin.
set west [$core xMin]
set east [$core xMax]
foreach net_name {VDD VSS} {
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$core xMin]} { set west [expr {max($west, [$box xMax])}] }
            if {[$box xMax] >= [$core xMax]} { set east [expr {min($east, [$box xMin])}] }
        }
    }
}
set die [$block getDieArea]
set rect [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($west) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double($east) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

set channel [open $::env(HANDOFF_LEF)]
set text [read $channel]
close $channel
set found [regsub {(\n    LAYER met5 ;\n)     RECT [^\n]*;\n(  END\nEND shimoda_ade)} $text "\\1$rect\n\\2" text]
if {$found != 1} {
    puts "FAIL abstract: no single met5 obstruction at the end of the LEF"
    exit 1
}
set channel [open $::env(HANDOFF_LEF) w]
puts -nonewline $channel $text
close $channel
puts "abstract: met5 obstruction$rect"
