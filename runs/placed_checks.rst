.. ======================================================================
.. placed_checks.rst
.. Sign-off groups judged on the trial placement
.. ======================================================================

====================================
Sign-off checks on placement R4
====================================

1 Run
=====

The sign-off command was run at 4 cores on the database of run R4
(``3_place.odb``, commit 649f1dc for the configuration), with the layout
variable pointed at the placement instead of the final database. Only the
groups that a placed netlist can answer were selected::

    signoff run signoff/shimoda_ade.toml --only equiv,structure,crossings -j 4 -D layout=3_place
    signoff run signoff/shimoda_ade.toml --only size,rtl,placement,macros,grid,gatesim -j 4 -D layout=3_place

2 Results
=========

The command's own lines are given below::

    PASS  size         2 of 2 items passed, 15 s
    FAIL  grid         6 of 7 items passed, 19 s
            fail pins: 4284 supply pins are on no net of their kind (global_connect ties cells that were added late)
    PASS  macros       7 of 7 items passed, 26 s
    PASS  placement    4 of 4 items passed, 31 s
    PASS  rtl          6 of 6 items passed, 136 s
    PASS  gatesim      24 of 24 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 20 s
    PASS  crossings    7 of 7 items passed, 25 s
    FAIL  structure    5 of 7 items passed, 16 s
            fail constant_output: 9 constant outputs not listed: scan_out[0], ...
            fail unread_input: 9 unread inputs not listed: scan_in[0], ...
    figures: synth_cells=37152 die_area_um2=2.3964e+06 core_area_um2=2.33e+06 cell_area_um2=4.0155e+05

The scan-stitched netlist and the RTL are proved equal in functional mode,
and every testbench run passes on the synthesized and the placed netlists
from random and all-ones starts. The crossings check accepts the five
entries of the configuration.

3 Misses and their causes
=========================

The grid item fails on 1,071 repair buffers (4,284 supply pins) that the
placement stage adds after its last global_connect. The final stage
connects them, so the routed database does not carry this miss.

The structure items fail because the chains of R4 are not stitched. The
scan ports are then unread or constant, which stitching after global
placement removes.

4 Not run
=========

Timing, routing, antennas, power, IR drop, DRC and LVS need the routed
database and were not run here.
