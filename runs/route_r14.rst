.. ======================================================================
.. route_r14.rst
.. Clock trees, global and detailed routing of the R12 placement
.. ======================================================================

=================================================
Clock trees and routing of the second floorplan
=================================================

1 Runs
======

Run R14 takes R12's placement (commit 47c160d) through the clock-tree and
global-route stages, and into detailed routing with the settings of commit
f16fddf. Those commits differ only in the global-route settings, and the
stages from global routing on were run with the flow's own make targets
for ``build/fp3`` rather than through ``scripts/run_stage.sh``, whose
stamps would have rebuilt the placement. Run R15 repeats R14's detailed
routing with one iteration only, to give a GDS for the first whole
sign-off run. Both run at 8 threads (R15 at 7).

2 Clock trees
=============

The tree stage took 4.4 minutes. ``flow/post_cts.tcl`` added 740 leaf
delay buffers, and the repair after it 650 hold buffers::

    [INFO FLW-0985] post_cts.tcl: 740 leaf delay buffers
    [INFO RSZ-0046] Found 693 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 650 hold buffers.

``scripts/report_clock_skew.tcl`` on the tree, with placement parasitics,
gives the arrivals below.

======  ========  ==========  ==========  ==========  ==========  ===============================
Corner  Clock     min ns      mean ns     max ns      skew ns     Worst port register
======  ========  ==========  ==========  ==========  ==========  ===============================
slow    core_clk  5.334       5.527       5.975       0.641       +0.163 ns (limit 0.500)
slow    apb_pclk  1.088       1.098       1.105       0.017       -0.010 ns (limit 0.600)
fast    core_clk  2.097       2.172       2.382       0.286       +0.081 ns
fast    apb_pclk  0.436       0.443       0.447       0.010       -0.006 ns
======  ========  ==========  ==========  ==========  ==========  ===============================

3 Global routing
================

With the stock reduction of 20% on every layer, the router stayed above
20,000 overflowing tracks through its third round of extra iterations
(23,377 in the report after 25 of them), while met3 and met4 were a third
used. The same database routed with no reduction ended with 423 in a
trial, and the stage then routed with none::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total           945031        384943           40.73%             0 /  0 /  0

The stage's repairs followed: 256 buffers and 259 resized cells for 331
slew misses, 200 hold buffers (worst hold -0.119 ns before, +0.050 ns
after), and 2,744 antenna diodes in five rounds of ``flow/antennas.tcl``.
Each is routed incrementally, which cannot move the nets already in
place, and 61,143 of the 368,405 guides that the stage saved were
congested. The detailed-route stage refused them::

    Error: detail_route.tcl, 8 Global routing failed

``flow/detail_route.tcl`` now routes the whole design globally again in
that case, with every cell in place. It ended with no overflow (40.7% of
the tracks used).

4 Detailed routing
==================

The first iteration of the detailed router took 22 minutes at 8 threads and
left 92,635 violations. The second iteration still held 87,860 at half its
course, so R14 was stopped. The router does not converge on this
placement: a global route with no capacity reduction places more wires on
met1 and met2 in the dense west column (90.5% in its densest bin) and
north band (75.2%) than their tracks can take beside the cells' pins.

5 Run R15
=========

R15 routed with two detailed-route iterations (``-droute_end_iter 1``
stops after the second) and then ran the fill, final and GDS stages. The
router left 74,985 violations::

    [INFO DRT-0199]   Number of violations = 92635.
    [INFO DRT-0199]   Number of violations = 74985.

Its report lists the first 10,000 of each kind. Of those 20,129, 16,300
lie on met1, 2,507 on met2 and 844 on met3, and they are shorts (10,000)
and metal spacing (10,000), with a few cut spacing and minimum-hole cases.
By area, 8,359 lie in the north band, 8,182 in the middle band, 2,886 in
the west column, 536 in the lower macro row and 166 in the upper one. The
dense bands' met1 takes more wires than the cells' pins leave room for,
which matches the global route's lack of a capacity reduction.

6 Sign-off of R15
=================

R15's database and GDS went through ``signoff run`` in three parts, from the
working tree that became commit ea81c5b: the groups that need no layout (7 of 7 passed, bench,
coverage, mutants, size and goals among them), the layout and timing
groups, and drc with lvs. The table gives the outcome of the second and
third parts. Every miss stands in ``signoff/pending``.

==============================  ======  =============================================================
Group                           Result  Figure
==============================  ======  =============================================================
placement, macros, grid         pass    every instance legal, taps placed, macros on the grid
corners, sdc, constrained,      pass    derates, budgets and exceptions as specified
exceptions
slack, setup                    pass    +0.164 ns slow, +3.793 ns typical, +5.139 ns fast (func)
slack, hold and removal         fail    hold -0.639 ns at COMMIT addr1[0], removal -0.054 ns in shift
clocks                          fail    u_push.write_row[0] 0.558 ns after the mean (at most 0.5)
electrical                      fail    2,357 slew misses at the slow corner, one capacitance miss
routing, antenna                fail    25,190 shorts, 437 nets over the antenna ratio
parasitics                      fail    388 nets without full parasitics at the slow corner
gatesim (final), equiv, rtl,    error   the final netlist does not read in Yosys
structure, crossings, power,
ir
lvs                             fail    1,678 shorts
drc                             fail    16 of 19 items: m1.2 7,913, m2.2 1,830, m3.2 788, and met5
                                        and via4 spacing in the supply grid near (1855, 486) um
record                          error   no runs/signoff.csv yet
==============================  ======  =============================================================

The final netlist fails to read because ``flow/post_cts.tcl`` gives each
leaf delay buffer the name of the net that it drives, and Verilog allows
no cell and net of one name::

    ERROR: Cannot add cell `\clknet_1_0__leaf_g_lane[0].u_lane/g_single.sum_clk_delay0_0'
    because a signal with the same name was already created

The gate-level runs on the synthesized netlist passed (12 of 12). The
project's own scripts on R15's final database gave a static drop of 0.39%
(96.8 mW), all nine chains flushed, the four-state reset simulation passed,
the dout nets stayed within 27.7 um and 7.17 fF, and the north band's
densest bin reached 88.6% with the tree, repair buffers and diodes.

7 Open items
============

- Detailed routing does not converge. (Runs R25 and R26 later found the
  count falling by half an iteration from the fourth iteration on, when
  continued; see ``runs/route_r23.rst``.) The reduction must return to the
  global route, which then needs more routing room: a lower density in
  the north band and the west column, fewer repair and hold buffers, or
  a taller middle band.
- R15's GDS carries the violations of two iterations, so its sign-off
  run shows which checks run and what they find, not a routed design.
- Each leaf delay buffer of ``flow/post_cts.tcl`` needs a name of its own.
