# ----------------------------------------------------------------------
# dump_pins.tcl
# Block pins and met5 supply straps of a database
# ----------------------------------------------------------------------
#
# openroad -threads 1 -exit handoff/dump_pins.tcl
# Reads HANDOFF_DB and writes HANDOFF_PINS, one shape a line in um:
# die, core, pin NAME DIRECTION USE LAYER box, strap NET box.

foreach name {HANDOFF_DB HANDOFF_PINS} {
    if {![info exists ::env($name)]} {
        puts "FAIL dump_pins: $name is not set"
        exit 1
    }
}
if {![file exists $::env(HANDOFF_DB)]} {
    puts "FAIL dump_pins: missing $::env(HANDOFF_DB)"
    exit 1
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {box} {
    global dbu
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [expr {double($value) / $dbu}] }
}

set channel [open $::env(HANDOFF_PINS) w]
puts $channel [join [list die {*}[microns [$block getDieArea]]] "\t"]
puts $channel [join [list core {*}[microns [$block getCoreArea]]] "\t"]

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $channel [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                [[$box getTechLayer] getName] {*}[microns $box]] "\t"]
        }
    }
}

foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            puts $channel [join [list strap $net_name {*}[microns $box]] "\t"]
        }
    }
}
close $channel
