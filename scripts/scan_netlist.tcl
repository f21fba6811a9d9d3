# ----------------------------------------------------------------------
# scan_netlist.tcl
# Netlist and chain lengths for the shift simulation
# ----------------------------------------------------------------------

set database $::env(SCAN_DB)
set out_dir  $::env(SCAN_DIR)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------
# Cells with supply pins only (taps, decaps, fill) are left out, because
# they carry no signal and only slow the compile.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

# The leaf delay buffers after CTS carry the names of the nets they
# drive. Verilog keeps instances and nets in one name space, so such an
# instance is renamed here (the database file is not written).
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set suffix _cell
    while {[$block findNet $name$suffix] ne "NULL" || [$block findInst $name$suffix] ne "NULL"} {
        append suffix _cell
    }
    $inst rename $name$suffix
    incr renamed
}

write_verilog -remove_cells $physical $out_dir/shimoda_ade.v

# ----------------------------------------------------------------------
# Scan flops by clock port
# ----------------------------------------------------------------------
# The clock is followed back through tree buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

set flops {core_clk 0 apb_pclk 0}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set clock [clock_port $inst]
    if {![dict exists $flops $clock]} {
        utl::error FLW 991 "scan_netlist.tcl: [$inst getName] is clocked from '$clock'"
    }
    dict incr flops $clock
}

# ----------------------------------------------------------------------
# Expected lengths
# ----------------------------------------------------------------------
# The stitching cuts the core_clk flops into stripes of floor(k N / C)
# and puts every apb_pclk flop on the last chain.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    if {[$block findBTerm "scan_out\[$chains\]"] eq "NULL"} {
        utl::error FLW 992 "scan_netlist.tcl: scan_out\[$chains\] is missing"
    }
    incr chains
}
if {$chains < 2} {
    utl::error FLW 993 "scan_netlist.tcl: $chains scan inputs"
}

set core_chains [expr {$chains - 1}]
set core_flops  [dict get $flops core_clk]
set file [open $out_dir/chains.txt w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set length [expr {(($chain + 1) * $core_flops) / $core_chains - ($chain * $core_flops) / $core_chains}]
    puts $file "$chain $length core_clk"
}
puts $file "$core_chains [dict get $flops apb_pclk] apb_pclk"
close $file

utl::info FLW 994 "scan_netlist.tcl: $chains chains, [dict get $flops core_clk] core_clk and [dict get $flops apb_pclk] apb_pclk scan flops in [file tail $database], $renamed instances renamed"
