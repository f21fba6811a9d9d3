# ----------------------------------------------------------------------
# place_check.tcl
# Stops global placement on loose constraints, macros or supplies
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------
# Port buffers and scan cells are in by now, so the constraints are read
# again with the floorplan's strict queries and check_setup.
source [file join [file dirname [info script]] constraint_check.tcl]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    utl::error FLW 961 "place_check.tcl: no macros in the design"
}

set wrong {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend wrong "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend wrong "$name outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend wrong "$name off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
            && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend wrong "$name overlaps [$other getName]"
        }
    }
}
if {[llength $wrong]} {
    utl::error FLW 962 "place_check.tcl: illegal macros: [join [lrange $wrong 0 5] {, }]"
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
# Cells added since the floorplan (port buffers) get their supplies from
# the database's connection rules here. The flow would apply them only at
# its final report. A supply pin that no rule reaches stays open and
# fails, and so does an unconnected shape or fixed instance on the grid.
global_connect

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} {
    utl::error FLW 963 "place_check.tcl: [llength $loose] supply pins unconnected: [lrange $loose 0 5]"
}

set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
foreach net {VDD VSS} {
    set report $report_dir/3_pdn_$net.rpt
    file delete $report
    set failed [catch {check_power_grid -net $net -floorplanning -error_file $report}]
    if {$failed || ([file exists $report] && [file size $report] > 0)} {
        utl::error FLW 964 "place_check.tcl: $net has unconnected shapes or instances, see $report"
    }
}

utl::info FLW 965 "place_check.tcl: constraints, [llength $macros] macros and both supplies are clean"
