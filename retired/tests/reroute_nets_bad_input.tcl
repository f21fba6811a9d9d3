# ----------------------------------------------------------------------
# reroute_nets_bad_input.tcl
# A route whose rerouted net has a pin outside its guides
# ----------------------------------------------------------------------
# Reads BAD_IN, moves the sink of net20764 (place15739) 40 um west, out of
# the guides that flow/reroute_nets.tcl lays for the net, and writes
# BAD_OUT (for tests/reroute_nets_negative.sh).
read_db $::env(BAD_IN)
set block [ord::get_db_block]
set inst [$block findInst place15739]
if {$inst eq "NULL"} {
    puts "no instance place15739"
    exit 1
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x - 40000}] $y
puts "BAD_INPUT place15739 moved from $x $y to [expr {$x - 40000}] $y"
write_db $::env(BAD_OUT)
