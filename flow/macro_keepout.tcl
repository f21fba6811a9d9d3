# ----------------------------------------------------------------------
# macro_keepout.tcl
# Routing obstructions over the macros' interiors on met3 and met4
# ----------------------------------------------------------------------
# The SRAM's abstract obstructs met1 and met2 over the whole macro, but
# met3 and met4 only in strips around its own supply ring and pins, so
# that the global router counts tracks over the macro on those layers.
# On a routed database an incremental global route uses them: in the
# ECO on R80's and R81's databases, 2,151 and 2,289 of the router's
# markers were shorts with the ACC and COEF macros' obstructions on the
# nets that the incremental route led over them (runs/eco_r81.rst).
# R82's final database has no wire over a macro's interior on met3 or
# met4 (inset 1.5 um), so these obstructions, which cover the interior
# and leave the edge where the signal pins lie (1.06 um deep), block no
# legal route. They are taken out again once the router has finished,
# since they are not part of the design.
#
# ade_macro_keepout_create makes them and ade_macro_keepout_remove
# destroys them; both count what they did (FLW 978).
set ::ade_macro_keepouts {}

proc ade_macro_keepout_create {{inset_um 1.5}} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set inset [expr {round($inset_um * [$block getDbUnitsPerMicron])}]
    set macros 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        incr macros
        set box [$inst getBBox]
        foreach name {met3 met4} {
            set layer [$tech findLayer $name]
            if {$layer eq "NULL"} {
                utl::error FLW 979 "macro_keepout.tcl: no layer $name"
            }
            lappend ::ade_macro_keepouts [odb::dbObstruction_create $block $layer \
                [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
        }
    }
    if {$macros == 0} {
        utl::error FLW 979 "macro_keepout.tcl: the design has no macro"
    }
    utl::info FLW 978 "macro_keepout.tcl: [llength $::ade_macro_keepouts] routing obstructions over $macros macros (inset $inset_um um)"
}

proc ade_macro_keepout_remove {} {
    set count [llength $::ade_macro_keepouts]
    foreach obstruction $::ade_macro_keepouts {
        odb::dbObstruction_destroy $obstruction
    }
    set ::ade_macro_keepouts {}
    utl::info FLW 978 "macro_keepout.tcl: $count routing obstructions removed"
}
