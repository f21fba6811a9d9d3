# ----------------------------------------------------------------------
# pins.tcl
# North and west edge pins of shimoda_ade
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc byte_pins {bus byte} {
    set names {}
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend names "$bus\[[expr {8 * $byte + $bit}]\]"
    }
    return $names
}

proc bus_pins {bus width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Spreads the pins evenly from low to high along one edge, on the layer's
# routing tracks, and places them on the die boundary. The pins are fixed,
# because the placement stage runs its own pin placer on any pin that is not.
proc place_edge {names layer_name fixed low high vertical} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set pitch [expr {$vertical ? [lindex [$grid getGridPatternX 0] 2] : [lindex [$grid getGridPatternY 0] 2]}]
    set start [expr {$vertical ? [lindex [$grid getGridPatternX 0] 0] : [lindex [$grid getGridPatternY 0] 0]}]
    set width [$layer getMinWidth]
    set count [llength $names]
    set step  [expr {($high - $low) / double($count)}]
    set index 0
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 901 "pins.tcl: port $name does not exist"
        }
        set along [expr {$low + ($index + 0.5) * $step}]
        set track [expr {$start + round(($along - $start) / $pitch) * $pitch}]
        if {$vertical} {
            set location [list [expr {double($track) / $dbu}] [expr {double($fixed) / $dbu}]]
        } else {
            set location [list [expr {double($fixed) / $dbu}] [expr {double($track) / $dbu}]]
        }
        place_pin -pin_name $name -layer $layer_name -location $location \
            -pin_size [list [expr {2.0 * $width / $dbu}] 1.0] -force_to_die_boundary
        incr index
    }
}

# ----------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------
# Frozen order, west to east: snapshot bytes 3i, 3i+1 and 3i+2, then push
# byte i, for i = 0 to 7 (snapshot byte 23 does not exist). Bit 0 of each
# byte is at the west. The handshake and push control pins sit at the
# middle, between the fourth and fifth group.
set north {}
for {set group 0} {$group < 8} {incr group} {
    foreach byte [list [expr {3 * $group}] [expr {3 * $group + 1}] [expr {3 * $group + 2}]] {
        if {$byte < 23} {
            lappend north {*}[byte_pins snap_data $byte]
        }
    }
    lappend north {*}[byte_pins push_data $group]
    if {$group == 3} {
        lappend north snap_valid snap_ready push_valid push_ready
        lappend north {*}[bus_pins push_track 5] {*}[bus_pins push_beat 2] push_commit
    }
}

place_edge $north met2 [$die yMax] [$core xMin] [$core xMax] 1

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------
# South to north: APB beside the bridge, then clocks, resets and test
# controls, then the scan ports. They span the top 597.5 um of the west
# edge, the west column and the north band of the floorplan they were
# frozen on (north band 200 um); with the north band at 151.8 um their
# lowest 48.3 um face the middle band's west end. They keep their places.
set west {}
lappend west {*}[bus_pins apb_prdata 32] apb_pslverr apb_pready
lappend west {*}[bus_pins apb_pwdata 32] {*}[bus_pins apb_paddr 12]
lappend west apb_pwrite apb_penable apb_psel apb_presetn apb_pclk
lappend west test_mode scan_en core_rst_n core_clk
lappend west {*}[bus_pins scan_in 9] {*}[bus_pins scan_out 9]

set west_low [expr {[$core yMax] - round(597.5 * $dbu)}]
place_edge $west met3 [$die xMin] $west_low [$core yMax] 0

# ----------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------
set placed [concat $north $west]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        utl::error FLW 902 "pins.tcl: port [$bterm getName] has no place on the north or west edge"
    }
}
utl::info FLW 903 "pins.tcl: [llength $north] pins on the north edge, [llength $west] on the west edge"
