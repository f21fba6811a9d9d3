.. ======================================================================
.. floorplan_change.rst
.. Second floorplan, placements R10 to R13 and trial global routes
.. ======================================================================

=================================================
Second floorplan and its trial global routes
=================================================

1 Change
========

Runs R8 and R9 overflowed in global routing because the update, push
formatter and register file in the lower west area exchanged data with port
registers in channels up to 1,400 um away, through an 86 um middle band.
The floorplan of specification section 9 replaced it. The ACC macros stand
upright and mirrored in the upper row, with their write ports facing the
north band and their read ports facing a middle band of 168.3 um. COMMIT
joins the COEF macros in the turned lower row, and a 291 um column west of
ACC0 takes the register file and the bridge beside their pins. The core is
unchanged. The design review table (section 4) holds the findings on this
change.

Every run below is ``make BUILD=build/NAME place`` at 8 threads (R13 at 6),
followed by ``scripts/trial_global_route.tcl`` on its placement, which
routes every net but the clock nets, since the trees are not built yet.

2 Runs
======

The table gives each run's settings and results. Slack is from
``scripts/report_placed_timing.tcl`` at the slow corner with ideal clocks.

=====  ========================================  ==========  ==========  ============  ========================
Run    Settings                                  WNS ns      Cell um2    Overflow      Densest bin
=====  ========================================  ==========  ==========  ============  ========================
R10    density 0.50, routability off, logic      +1.891      375,867     10,827        middle band 65.1%
       allowed beside the lower row's pins
R11    R10, every lower channel blocked          +0.825      388,884     11,307        west column 92.8%
R12    R11, density 0.55, routability on         +2.134      390,981     288           west column 90.5%
R13    R10, density 0.55, routability on         +1.941      390,527     10,601        lower row 60.3%
=====  ========================================  ==========  ==========  ============  ========================

The overflow is the router's total after 30 extra iterations with the
stock capacity reduction of 0.2 on met1 to met4. On R10 the reductions of
0.45, 0.35, 0.10 and 0.10 gave 22,226, twice as much, so the flat 0.2
stays.

3 Cause and fix
===============

In R10 the overflow lay over the macros, where the capacity is zero::

    violation type: Horizontal congestion
            srcs: net:net16717
            comment: capacity:0 usage:1 overflow:1

Only 481 nets ran over a macro, but each crossed dozens of routing cells.
They joined cells that the placer had put in the lower channels at the
pins' height, such as the update's delayed COEF words
(``u_update.coefficient_delay``, ``u_update.coefficient_late``) at
x = 1,397 um, y = 337 to 440 um, to cells in the next channel or the middle
band. The shortest path runs straight across a macro, and the router kept
it there once the channel mouths were full (``runs/trial_route_r10.png``).

Blocking every lower channel for the global placer (R11) moved that logic
into the middle band and the west column, but the overflow only moved with
it. With the placer's routability mode as well (R12), cells in crowded
routing cells are inflated and spread, and the overflow fell to 288, at
the west faces of the lower macros and at two channel mouths
(``runs/trial_route_r12.png``). Routability mode with logic beside the
lower pins (R13) left the crossings of R10.

4 Open items
============

- In R12 the north band's densest 50 um bin is 75.2% and its 95th percentile
  67.1%, above the specification's 65%. Routability mode inflates the lanes
  and raises the placer's target past what the 85% partial blockage allows
  for. A run with a 70% blockage was started from R12's settings.
- The west column of R12 is 59.8% dense, with a densest bin of 90.5%.
- The trial routes leave the clock trees out, so the stage's own global
  route after the tree decides.
