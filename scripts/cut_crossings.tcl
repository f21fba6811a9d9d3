# ----------------------------------------------------------------------
# cut_crossings.tcl
# Nets that cross north-south cut lines, against the horizontal tracks
# ----------------------------------------------------------------------
# usage: CUT_DB=DB openroad -threads 1 -exit scripts/cut_crossings.tcl
#
# For each cut line x = const, counts the signal and clock nets whose pins
# lie on both sides (each such net crosses the line at least once) and the
# horizontal tracks that the line leaves outside the macros on met1
# (0.34 um pitch) and met3 (0.68 um pitch). Pin positions are the
# instances' centres, and an SRAM pin its own position. The half-perimeter
# wire length of the same points is split into its east-west and
# north-south parts.
#
# With CUT_DUMP=FILE the script also writes the core, the macros, every
# instance and every net's pins to FILE, which scripts/cut_buses.py
# groups by bus for each band and cut.
if {![info exists ::env(CUT_DB)]} {
    puts stderr "cut_crossings.tcl: CUT_DB is not set"
    exit 1
}
read_db $::env(CUT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Netlist dump for the bus report
# ----------------------------------------------------------------------
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

if {[info exists ::env(CUT_DUMP)]} {
    set dump [open $::env(CUT_DUMP) w]
    puts $dump "CORE [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            puts $dump "MACRO [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
        }
        puts $dump "I [$inst getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[$inst getMaster] getName]"
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set line "N [$net getName] [$net getSigType]"
        foreach iterm [$net getITerms] {
            append line " [[$iterm getInst] getName]:[[$iterm getMTerm] getName]:[$iterm isOutputSignal]"
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            append line " PIN:[$bterm getName]:[um [expr {([$box xMin] + [$box xMax]) / 2}]],[um [expr {([$box yMin] + [$box yMax]) / 2}]]"
        }
        puts $dump $line
    }
    close $dump
}
set cuts  {400 600 818 1000 1200 1359 1600}
foreach cut $cuts { set crossing($cut) 0 }
set nets 0
set width_sum  0.0
set height_sum 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                puts stderr "cut_crossings.tcl: no shape for [$inst getName]/[[$iterm getMTerm] getName]"
                exit 1
            }
        } else {
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        lappend ys [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    }
    if {[llength $xs] < 2} continue
    incr nets
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set width_sum  [expr {$width_sum + $high - $low}]
    set height_sum [expr {$height_sum + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    foreach cut $cuts {
        if {$low < $cut && $high > $cut} { incr crossing($cut) }
    }
}
if {$nets == 0} {
    puts stderr "cut_crossings.tcl: no nets in $::env(CUT_DB)"
    exit 1
}
puts [format "%d nets, half-perimeter wire length %.0f um, of which %.0f um east-west" \
          $nets [expr {$width_sum + $height_sum}] $width_sum]
puts [format "%8s %8s %10s %11s %11s" "cut x um" "nets" "free um" "met1 tracks" "met3 tracks"]
foreach cut $cuts {
    set x [expr {round($cut * $dbu)}]
    set free [expr {double([$core yMax] - [$core yMin]) / $dbu}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < $x && [$box xMax] > $x} {
            set free [expr {$free - double([$box yMax] - [$box yMin]) / $dbu}]
        }
    }
    puts [format "%8d %8d %10.1f %11d %11d" $cut $crossing($cut) $free \
              [expr {int($free / 0.34)}] [expr {int($free / 0.68)}]]
}
