# ----------------------------------------------------------------------
# face_edits_bad_input.tcl
# A route with a face pin that no face pass can join (for
# tests/face_edits_negative.sh)
# ----------------------------------------------------------------------
# Reads BAD_IN, takes the first signal pin on a turned SRAM's face whose
# net has another pin, replaces the net's whole wire by one met4 segment
# from the pin's centre 2 um into the macro along the pin's row, and
# writes BAD_OUT. The net then has no wire outside the face: the face
# repair finds no join, and neither the row exit nor the column exit has
# a wire of the net to reach.
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set done ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$inst getOrient] ne "R90"} continue
    set box [$inst getBBox]
    foreach it [$inst getITerms] {
        set net [$it getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set b [$it getBBox]
        if {[$b xMax] == [$box xMax]} {
            set inward -2000
        } elseif {[$b xMin] == [$box xMin]} {
            set inward 2000
        } else {
            continue
        }
        set xc [expr {([$b xMin] + [$b xMax]) / 2}]
        set yc [expr {([$b yMin] + [$b yMax]) / 2}]
        set enc [odb::dbWireEncoder]
        $enc begin [$net getWire]
        $enc newPath [$tech findLayer met4] ROUTED
        $enc addPoint $xc $yc
        $enc addPoint [expr {$xc + $inward}] $yc
        $enc end
        set done "[$net getName] at [$inst getName]/[[$it getMTerm] getName]"
        break
    }
    if {$done ne ""} break
}
if {$done eq ""} {
    puts "BAD_INPUT none: no face pin found"
    exit 1
}
puts "BAD_INPUT $done"
write_db $::env(BAD_OUT)
