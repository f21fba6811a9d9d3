# ----------------------------------------------------------------------
# ir_drop.tcl
# Static IR drop fed at the met5 strap ends
# ----------------------------------------------------------------------
#
# openroad -threads 4 -exit scripts/ir_drop.tcl
# Reads IR_DB (default BUILD/place/3_place.odb) and writes the source
# files, node voltages and ir_drop.rpt under IR_OUT (default BUILD/ir).
# IR_SRAM_MW replaces the specification's 6 mW per SRAM for the negative
# test only.

set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file   [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build/place/3_place.odb"}]
set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set out_dir   [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "$build/ir"}]
file mkdir $out_dir

set supply       1.60
set limit_pct    3.0
set sram_power   [expr {[info exists ::env(IR_SRAM_MW)] ? $::env(IR_SRAM_MW) / 1e3 : 0.006}]
set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8
set cell_lib     $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib     $build/kit/${sram_master}_TT_1p8V_25C.lib
set sdc_file     $build/constraints/shimoda_ade.sdc

set report [open $out_dir/ir_drop.rpt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
    flush $report
}

# Any error ends the run with a FAIL line and exit 1.
proc fail {message} {
    out "FAIL ir_drop: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
foreach file [list $db_file $cell_lib $sram_lib $sdc_file $flow_home/platforms/sky130hd/setRC.tcl] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# ----------------------------------------------------------------------
# SRAM view without power
# ----------------------------------------------------------------------
# The solver adds a power set on an instance to the timer's own, so a
# run-time copy of the SRAM view with its clock energy and leakage at zero
# is read. Each SRAM then draws the specification's 6 mW alone.
set channel [open $sram_lib]
set text [read $channel]
close $channel
set energies [regsub -all {((?:rise|fall)_power\(scalar\)\s*\{\s*values\()"[^"]*"} $text {\1"0"} text]
set leakages [regsub -all {(leakage_power\s*\(\)\s*\{\s*value\s*:\s*)[0-9.eE+-]+} $text {\10} text]
incr leakages [regsub -all {(cell_leakage_power\s*:\s*)[0-9.eE+-]+} $text {\10} text]
if {$energies == 0 || $leakages == 0} {
    fail "no power found to clear in $sram_lib"
}
set sram_quiet $out_dir/${sram_master}_no_power.lib
set channel [open $sram_quiet w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_quiet
    read_db $db_file
    set ::env(SIGNOFF_MODE) func
    read_sdc $sdc_file
} message]} {
    fail "could not read the design: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------
# Buffers added by repair after the floorplan have no supply nets until
# the final stage connects them, and the solver would leave them out.
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose > 0} {
    fail "$loose supply pins on no net after global_connect"
}

# ----------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------
# The flow's layer RC has the kit's sheet resistance on met1 to met5, but
# its via3 and via4 values are a ninth and a sixty-fifth of the kit's.
# The kit's nominal cut resistances (kOhm) are set over them.
source $flow_home/platforms/sky130hd/setRC.tcl
set_layer_rc -via mcon -resistance 9.3e-3
set_layer_rc -via via  -resistance 4.5e-3
set_layer_rc -via via2 -resistance 3.41e-3
set_layer_rc -via via3 -resistance 3.41e-3
set_layer_rc -via via4 -resistance 0.38e-3

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The run is at the slow corner's 1.60 V. With the SRAMs' power fixed,
# their current is highest at the lowest supply, and 3% of 1.60 V is also
# the margin that the slow-corner timing assumes.
#
# Standard cells take the timer's vectorless estimate from the ss Liberty,
# 0.1 toggles per cycle at the inputs propagated through the logic, with
# scan_en and test_mode held low by the func constraints. Before the clock
# tree is built, its buffers are missing from the estimate.
if {[catch {
    estimate_parasitics -placement
    set_power_activity -input -activity 0.1 -duty 0.5
} message]} {
    fail "no power estimate: $message"
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 7} {
    fail "[llength $srams] SRAMs found, 7 expected"
}
foreach name $srams {
    set_pdnsim_inst_power -inst $name -power $sram_power
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------
# One source at each end of a met5 strap that reaches the west or east
# edge of the core, sized to the strap's width. The solver moves a source
# that touches no node of the grid to the nearest one, which is the
# strap's first via, about 14 um from its end.
proc strap_ends {net_name voltage file} {
    global block dbu core
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name"
    }
    set west 0
    set east 0
    set lines {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
            set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
            if {[$box xMin] <= [$core xMin]} {
                lappend lines [format "%.3f, %.3f, %.3f, %.3f" [expr {double([$box xMin]) / $dbu + $width / 2}] $y $width $voltage]
                incr west
            }
            if {[$box xMax] >= [$core xMax]} {
                lappend lines [format "%.3f, %.3f, %.3f, %.3f" [expr {double([$box xMax]) / $dbu - $width / 2}] $y $width $voltage]
                incr east
            }
        }
    }
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
    return [list $west $east]
}

# ----------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------
out "Static IR drop of $db_file"
out [format "Supply %.2f V (ss_100C_1v60), %d SRAMs at %.1f mW, limit %.1f%% per rail" \
    $supply [llength $srams] [expr {$sram_power * 1e3}] $limit_pct]
out ""

set limit_mv [expr {$supply * $limit_pct * 10.0}]
set misses 0
# Both rails' source files are written before either is analysed, since
# make power-sources generates the sign-off feed points from them.
set ends [dict create]
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
    dict set ends $net_name [strap_ends $net_name $voltage $out_dir/$net_name.vsrc]
}
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
    set vsrc $out_dir/$net_name.vsrc
    lassign [dict get $ends $net_name] west east
    out "$net_name sources: $west at the west edge, $east at the east edge ($vsrc)"
    if {$west + $east == 0} {
        fail "$net_name has no met5 strap end on either edge"
    }

    # A missing edge is a miss of its own, and the drop is still computed
    # from the other edge.
    foreach {edge count} [list west $west east $east] {
        if {$count == 0} {
            out "FAIL $net_name no met5 strap reaches the $edge edge"
            incr misses
        }
    }

    utl::teeStringBegin
    set status [catch {
        analyze_power_grid -net $net_name -vsrc $vsrc \
            -voltage_file $out_dir/$net_name.voltage.csv -error_file $out_dir/$net_name.error.rpt
    } message]
    set log [utl::teeStringEnd]
    if {$status} {
        fail "$net_name analysis stopped: $message"
    }
    if {![regexp {Worstcase IR drop:\s*(\S+)\s*V} $log -> drop] ||
        ![regexp {Total power\s*:\s*(\S+)\s*W} $log -> power]} {
        fail "$net_name: no result in the analysis report"
    }

    set drop_mv [expr {$drop * 1e3}]
    set ok [expr {$drop_mv <= $limit_mv}]
    if {!$ok} {
        incr misses
    }
    out [format "%-4s %-4s worst drop %6.2f mV (%.2f%% of %.2f V), limit %.1f mV, total power %.1f mW" \
        [expr {$ok ? "PASS" : "FAIL"}] $net_name $drop_mv [expr {$drop_mv / $supply / 10.0}] $supply \
        $limit_mv [expr {$power * 1e3}]]
}

close $report
exit [expr {$misses > 0}]
