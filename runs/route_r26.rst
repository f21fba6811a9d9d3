.. ======================================================================
.. route_r26.rst
.. Route repair stage in make signoff (R26)
.. ======================================================================

=================================================
R26: make signoff with the route repair stage
=================================================

1 Run
=====

R26 is ``make NUM_CORES=12 signoff`` at commit 45c7d87 in the clone and
build folder of R23. Synthesis to detailed routing were up to date by
their content stamps and were not run again; the new route_repair stage
(``flow/route_repair.tcl`` in the flow's pre-fill hook) continued the
detailed router on R23's routed database for six iterations, then placed
fill cells, and the final stage, the sign-off command and the own
scripts followed. The route stage's result became ``5_2_route.odb`` in
commit 8dd4623; R23's build folder received that file from its results
by hand, so that the stamp of the unchanged route stage held. A first
start with 21 iterations (commit 8dd4623) was stopped in its fourth
iteration at 06:27, when the later iterations proved too slow for the
session (about 10 minutes each, most of it a single-threaded tail).

The route_repair stage took 2,490 s (06:27 to 07:09), 2,476 s of it in the
router, and the final stage 177 s. Its iterations repeat R25's exactly::

    iteration 0    21,892 violations
    iteration 1    21,892
    iteration 2    21,901
    iteration 3    14,644
    iteration 4     5,992
    iteration 5     3,557

Of the 3,557 violations left, 2,414 lie in the middle band, 654 in the
lower macro row's channels and strips, 352 in the north band and 137 in
the upper row's channels and the west column; by kind, 1,555 met1 shorts,
593 met1 spacing misses, 464 met2 shorts, 366 met4, 245 met2 and 205 met3
spacing misses, 95 met4 and 25 met3 shorts, and 11 cut and recheck
items. Only 14 involve a supply net, where R23's met1 faults lay mostly
against the rails. The router's layers::

    Total wire length on LAYER met1 = 1127714 um.
    Total wire length on LAYER met2 = 927460 um.
    Total wire length on LAYER met3 = 577062 um.
    Total wire length on LAYER met4 = 135197 um.
    Total number of vias = 405375.
    [INFO ANT-0002] Found 390 net violations.
    [INFO DPL-0001] Placed 77952 filler instances.

2 Sign-off
==========

The sign-off command (``--record``, with the pending list of R23) ended::

    SIGNOFF OPEN shimoda_ade (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

==============================  ==============================  ==============================
Item                            R23                             R26
==============================  ==============================  ==============================
router's violations             20,835                          3,557
sign-off met1 shorts            7,690                           1,443
sign-off net shorts             3,949                           693
LVS shorts                      768                             145
DRC items failing               14 of 17 (m1.2 3,255)           11 of 14 (m1.2 393)
antenna nets                    380                             390
setup, slow                     +0.008 ns                       -0.002 ns (core_rst_n input)
hold, worst corner              -0.177 ns (typical)             -0.189 ns (typical)
clock-pin slew, typical         763.03 ps                       755.97 ps
slew misses, slow               3,292                           3,293
==============================  ==============================  ==============================

The new setup miss is the input core_rst_n into the core reset
synchronizer's first stage, whose budget R23 met by 8 ps. The clock-pin
slew stays where R23 put it with far fewer routing faults, so the shorts
alone do not cause it; R15's
148.65 ps was read while the nets of the leaf delay buffers had no
parasitics. Every open group stands in ``signoff/pending`` with R26's
figures; ``runs/signoff.csv`` holds the command's recorded figures.

3 Own scripts on the final database
===================================

As in R23, on R26's final database: XPROP PASS; the floorplan check
passes (utilization judged on the placed database, 44.1%); the band check
fails (north band 88.6%, west column 95.2%, middle band 93.3%); static
drop 0.46% on VDD and 0.39% on VSS at 96.8 mW; core_clk port registers
within +0.160 ns of the mean at the slow corner; 320 dout nets within
27.7 um and 7.17 fF; SCAN SHIFT PASS on nine chains. make signoff exits
1, as the band check fails.

4 Picture
=========

``runs/route_r26.png`` (``scripts/gds_picture.py`` from R26's GDS).

5 After the run
===============

The commit that records R26 rewrites only the comment above the detailed
routing settings in ``flow/config.mk``. That file is an input of every
stage, so the next ``make signoff`` in R26's build folder runs every
stage again, as a clean checkout does.
