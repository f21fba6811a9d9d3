# ----------------------------------------------------------------------
# report_clock_skew.tcl
# Clock insertion delay and port-register skew after the tree
# ----------------------------------------------------------------------
#
# openroad -threads 4 -exit scripts/report_clock_skew.tcl
# Reads SKEW_DB (default BUILD/cts/4_cts.odb) at SKEW_CORNER (slow or
# fast) and writes BUILD/reports/clock_skew_CORNER.rpt. Each corner runs
# in a session of its own.

set build     [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set db_file   [expr {[info exists ::env(SKEW_DB)] ? $::env(SKEW_DB) : "$build/cts/4_cts.odb"}]
set corner    [expr {[info exists ::env(SKEW_CORNER)] ? $::env(SKEW_CORNER) : "slow"}]
set out_dir   [expr {[info exists ::env(SKEW_OUT)] ? $::env(SKEW_OUT) : "$build/reports"}]
set pdk_root  [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
file mkdir $out_dir

# Port registers of a block with macros may lie within 3% of the period
# or 500 ps of the mean arrival, whichever is larger.
set bound_pct    3.0
set bound_ns     0.500
set sram_master  sky130_sram_1kbyte_1rw1r_32x256_8
set port_globs   {snap_* push_* apb_*}
set listed_pins  20

set report [open $out_dir/clock_skew_$corner.rpt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
    flush $report
}

proc fail {message} {
    out "FAIL clock_skew: $message"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------
set cell_libs {
    slow sky130_fd_sc_hd__ss_100C_1v60.lib
    fast sky130_fd_sc_hd__ff_n40C_1v95.lib
}
if {![dict exists $cell_libs $corner]} {
    fail "unknown corner $corner, slow or fast expected"
}
set cell_lib $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner]
set sram_lib $build/kit/${sram_master}_TT_1p8V_25C.lib
set sdc_file $build/constraints/shimoda_ade.sdc
foreach file [list $db_file $cell_lib $sram_lib $sdc_file $flow_home/platforms/sky130hd/setRC.tcl] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# ----------------------------------------------------------------------
# Design with propagated clocks, mode func
# ----------------------------------------------------------------------
if {[catch {
    read_liberty $cell_lib
    read_liberty $sram_lib
    read_db $db_file
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    source $flow_home/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
} message]} {
    fail "could not read the design: $message"
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------
# Clock buffers reached from the clock port through buffers and
# inverters alone. None means that the tree has not been built.
proc tree_buffers {port_name} {
    global block
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return 0
    }
    set count 0
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![regexp {__(clkbuf|buf|clkinv|inv)_\d+$} [$master getName] -> kind]} continue
            if {$kind eq "clkbuf"} {
                incr count
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $count
}

set buffers {}
foreach clock [all_clocks] {
    set name  [get_name $clock]
    set count [tree_buffers [get_full_name [lindex [get_property $clock sources] 0]]]
    if {$count == 0} {
        fail "$name has no clock tree"
    }
    dict set buffers $name $count
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------
# The arrival of the clock's rising source edge at a pin, in ns. A pin
# behind an odd number of inversions sees that edge as a fall, so the pin
# edge that arrives first is taken, since both lie within half a period
# of the source edge in a working tree. The early and late derates are
# equal, so their mean is the arrival without them, as the port budgets
# count it.
proc arrival {pin} {
    foreach key {max_rise max_fall min_rise min_fall} {
        set time($key) [get_property $pin arrival_$key]
        if {![string is double -strict $time($key)]} {
            fail "no clock arrival at [get_full_name $pin]"
        }
    }
    set edge [expr {$time(max_rise) <= $time(max_fall) ? "rise" : "fall"}]
    return [expr {($time(max_$edge) + $time(min_$edge)) / 2.0}]
}

proc summary {label times} {
    if {[llength $times] == 0} {
        out [format "%-22s %6d" $label 0]
        return
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    out [format "%-22s %6d %9.3f %9.3f %9.3f %9.3f" $label [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Register clock pins by clock, clock gates left out
set register_pins {}
set pin_clock {}
set inst_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set register_pins $name {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match *sdlclkp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict lappend register_pins $name $pin
        dict set pin_clock [get_full_name $pin] $name
        dict lappend inst_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
}

# SRAM clock pins by the clock that reaches them
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin [get_pins [$inst getName]/clk*] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            fail "[get_full_name $pin] is reached by [llength $clocks] clocks"
        }
        set name [get_name [lindex $clocks 0]]
        dict lappend sram_pins $name $pin
        dict set pin_clock [get_full_name $pin] $name
        dict lappend inst_pins [$inst getName] [get_full_name $pin]
    }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------
# Registers and SRAM pins at the far end of a path from an input port,
# and at the start of a path to an output port. Clock ports are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach glob $port_globs {
    foreach port [get_ports $glob] {
        if {[get_full_name $port] in $clock_ports} continue
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    fail "no ports match $port_globs"
}

set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $inst_pins $inst]} {
        foreach clock_pin [dict get $inst_pins $inst] {
            dict set port_pins $clock_pin 1
        }
    }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    if {[dict exists $pin_clock $name]} {
        dict set port_pins $name 1
    }
}
if {[dict size $port_pins] == 0} {
    fail "no register on a port path"
}

# ----------------------------------------------------------------------
# Report by clock
# ----------------------------------------------------------------------
out "Clock arrivals of $db_file, corner $corner, mode func, estimated parasitics"
set misses 0
foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]
    out ""
    out [format "%s, period %.3f ns, %d clock buffers" $name $period [dict get $buffers $name]]

    set registers {}
    foreach pin [dict get $register_pins $name] {
        lappend registers [arrival $pin]
    }
    if {[llength $registers] == 0} {
        fail "$name clocks no register"
    }
    set macros {}
    if {[dict exists $sram_pins $name]} {
        foreach pin [dict get $sram_pins $name] {
            lappend macros [arrival $pin]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]

    out [format "%-22s %6s %9s %9s %9s %9s" "" pins "min ns" "mean ns" "max ns" "skew ns"]
    summary "registers" $registers
    summary "SRAM clock pins" $macros
    summary "registers and SRAMs" [concat $registers $macros]

    # Port registers
    set bound [expr {max($bound_pct / 100.0 * $period, $bound_ns)}]
    set offsets {}
    foreach pin_name [dict keys $port_pins] {
        if {[dict get $pin_clock $pin_name] ne $name} continue
        set offset [expr {[arrival [get_pins $pin_name]] - $mean}]
        lappend offsets [list $pin_name [expr {abs($offset)}] $offset]
    }
    if {[llength $offsets] == 0} {
        out "port registers: none on $name"
        continue
    }
    set offsets [lsort -real -decreasing -index 1 $offsets]
    lassign [lindex $offsets 0] worst_pin worst_distance worst_offset
    set outside 0
    foreach entry $offsets {
        if {[lindex $entry 1] > $bound} {
            incr outside
        }
    }
    set ok [expr {$outside == 0}]
    if {!$ok} {
        incr misses
    }
    out [format "%-4s %s port registers: %d of %d more than %.3f ns from the mean %.3f ns, worst %+.3f ns at %s" \
        [expr {$ok ? "PASS" : "FAIL"}] $name $outside [llength $offsets] $bound $mean $worst_offset $worst_pin]
    foreach entry [lrange $offsets 0 [expr {$listed_pins - 1}]] {
        lassign $entry pin_name distance offset
        if {$distance <= $bound} break
        out [format "     %+8.3f ns  %s" $offset $pin_name]
    }
}

close $report
exit [expr {$misses > 0}]
