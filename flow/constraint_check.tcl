# ----------------------------------------------------------------------
# constraint_check.tcl
# Stops the flow on a loose or unmatched constraint
# ----------------------------------------------------------------------

# The constraints are read once more with object queries that fail when a
# pattern matches nothing. The flow's own reading only warns. Each pattern
# of a list is tried on its own, because one that matches nothing is lost
# among the others.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
namespace eval ::constraint_check {}
foreach query $queries {
    rename ::$query ::constraint_check::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list ::constraint_check::QUERY {*}$args]]
        if {"-quiet" in $args} {
            return $found
        }
        if {[llength $found] == 0} {
            utl::error FLW 941 "constraint_check.tcl: QUERY $args matches nothing"
        }
        if {[llength $args] > 0 && [lsearch -regexp [lrange $args 0 end-1] {^-(of_objects|filter|hsc)$}] < 0} {
            foreach pattern [lindex $args end] {
                set options [list {*}[lrange $args 0 end-1] -quiet $pattern]
                if {[llength [uplevel 1 [list ::constraint_check::QUERY {*}$options]]] == 0} {
                    utl::error FLW 941 "constraint_check.tcl: QUERY $pattern matches nothing"
                }
            }
        }
        return $found
    }]
}
set failed [catch {source $::env(ADE_SDC)} message]
foreach query $queries {
    rename ::$query {}
    rename ::constraint_check::$query ::$query
}
if {$failed} {
    error $message
}

# Every endpoint constrained, every input and output with a delay, no
# unclocked register and no combinational loop.
if {![check_setup -verbose]} {
    utl::error FLW 942 "constraint_check.tcl: check_setup is not clean"
}
utl::info FLW 943 "constraint_check.tcl: every constraint matches and check_setup is clean"
