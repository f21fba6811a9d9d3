.. ======================================================================
.. eco_r26.rst
.. Kit-update ECO on R26's database
.. ======================================================================

==============================================
R30: the kit-update ECO on R26's database
==============================================

1 Run
=====

The block is not signed off, so the kit-update ECO was developed and run
on its best routed database, R26's ``6_final.odb``, copied with its
results into a build folder of its own. ``make -o final NUM_CORES=4 eco``
derived the update from the installed kit (``eco/derive_update.py``) and
ran ``eco/eco.tcl`` and the GDS merge on that database; ``-o final`` keeps
make from rebuilding the frozen stages, whose content stamps belong to
R26's 12-thread build. The ECO stage took 40 minutes at four
threads, most of it in the detailed router.

The update bans 10 cells of the installed Liberty (a2111oi_0 and _1,
nand4_1, nand4b_1, nand4bb_1, nor4_1, nor4b_1, nor4bb_1, o2111ai_1 and
dlygate4sd1_1; the kit has no _0 drive of the other families) and scales
the wire capacitance of met1 and met2 by 1.15 and of met3 to met5 by 1.10
in the platform's layer RC and in the coupling and fringe columns of
every capacitance table of the kit's three calibre-derived rules files
and the platform's ``rcx_patterns.rules``. Resistance tables are left as
they are.

2 Swaps
=======

Every banned instance of the input was replaced by the drive-2 cell of
its family. The input holds three of the banned cells:

================================  ========  ================================
Banned cell                       Count     Replacement
================================  ========  ================================
sky130_fd_sc_hd__nand4_1          339       sky130_fd_sc_hd__nand4_2
sky130_fd_sc_hd__o2111ai_1        6         sky130_fd_sc_hd__o2111ai_2
sky130_fd_sc_hd__nor4_1           4         sky130_fd_sc_hd__nor4_2
total                             349
================================  ========  ================================

The drive-2 cells are twice as wide (nand4_2 and nor4_2 4.60 um against
2.30 um). Fill was removed, every cell that the ECO left unchanged was
locked, and the legalizer placed the swapped, resized and new cells. Of
the 339 nand4 swaps, 282 had to move; with the cells that the repair
resized, 756 cells of the input moved, on average 0.1 um and at most
230.9 um. Macros, taps, pins and the outline were not moved, which the
sign-off check ``frozen`` confirms.

3 Timing
========

Slack before the update is R26's database with the installed rules,
after it the same database with the updated rules, and after the ECO the
ECO database, each extracted by OpenRCX with maximum RC at the slow corner
and minimum RC at the fast one. The first three columns come from the
ECO's own session (``eco.log``); the last is the sign-off command's on
the ECO database, which also times the typical corner. Setup is the
worst of the core_clk group and of the max-delay paths; hold is the
worst of every group.

==========  ========  ==============  ==============  ==============  ==============
Corner      Check     Before update   After update    ECO repaired    ECO sign-off
==========  ========  ==============  ==============  ==============  ==============
slow        setup     -0.037          -0.305          +0.008          -4.711
slow        hold      -0.176          -0.265          +0.063          -0.570
fast        setup     +4.894          +4.808          +4.901          +5.255
fast        hold      -0.111          -0.136          -0.090          -0.225
typical     setup     --              --              --              +3.762
typical     hold      --              --              --              -0.361
==========  ========  ==============  ==============  ==============  ==============

Figures are in ns. The update alone costs 0.268 ns of setup at the slow
corner (core_rst_n into the core reset synchronizer's first stage, then
the core_clk paths at -0.273 ns). The swaps move no worst path.
repair_design resized 782 cells and inserted 172 buffers on 1,007 slew
misses, repair_timing resized 6 cells for setup and inserted 118 hold
buffers; one hold path at the fast corner (into
u_core_reset_sync.stage1, -0.090 ns) was left (RSZ-0064). The repaired
figures rest on extracted parasitics for unchanged nets and on wire-load
estimates for changed ones (EST-0027), before detailed routing.

The sign-off figures are far worse, because the ECO's detailed routing is
unfinished (section 5): 27,578 of 49,282 nets have no or partial
parasitics, and the worst setup path (-4.711 ns, from
u_update.stage_address[18] to u_update.held_sum[2][8]) runs on such
nets. These figures judge the routing, not the repair.

4 Area
======

``scripts/area_growth.py`` counts every cell but fill, decap and taps::

                  cells     area (um2)
    input         51520       428643.6
    ECO           51810       436262.2
    growth +1.777% (limit +3.0%)
    AREA GROWTH PASS

The swaps add about 2,200 um2, the repair buffers and resizing the rest.
``scripts/count_banned.py`` finds no banned instance in the ECO netlist
(49,073 cells) or in the ECO database (140,743 instances), where the
input holds 349 in both.

5 Routing
=========

The ECO destroyed the wires of the 4,243 nets on swapped, resized, moved
or new cells, and of 607 further nets. Those 607 are untouched nets whose
wire has a turn followed by a point with a wire extension: the detailed
router reads such a turn wrongly and stopped the first attempt with
DRT-1010 (non-orthogonal wire) on 77 segments of nets that the ECO had
not touched, although every one of them is orthogonal in the database.
The incremental global route then ran with the input's overflow allowed,
and the router ran one iteration (``ECO_ROUTE_ITERATIONS``, default 0),
as the budget of the session allowed::

    [INFO DRT-0199]   Number of violations = 619552.
    Total wire length on LAYER met1 = 625997 um.
    Total wire length on LAYER met2 = 1324910 um.
    Total wire length on LAYER met3 = 619828 um.
    Total wire length on LAYER met4 = 289424 um.
    Total number of vias = 409976.
    [INFO ANT-0002] Found 357 net violations.

The router's first pass laid far more than the 4,850 rerouted nets (R26
has 1,127,714 um on met1 and 927,460 um on met2), and its violations rose
from 3,557 to 619,552. The probable cause is that the incremental global
route, with its congestion iterations on the input's overflowing guides,
gave untouched nets new guides, so that the router moved their wires
too. This is not yet confirmed. The next attempt keeps the untouched
nets' guides (no congestion iterations in the incremental route) and
runs the router's later iterations, as the route_repair stage does.

Diode insertion was tried once before detailed routing. It found 694
nets over the ratio, nearly all of them the input's, placed 1,760
diodes and then stopped the global router with GRT-0183 (heap underflow)
on the clock net delaynet_133_core_clk. The ECO now only checks antennas
after routing.

6 Sign-off
==========

``make -o final -o eco NUM_CORES=4 ECO_SIGNOFF_OUT=... eco-signoff`` ran
``signoff run signoff/shimoda_ade_eco.toml -j 4 ... --record`` once on
the ECO database, with the inherited misses already on the pending list
under shimoda_ade_eco. It ended::

    SIGNOFF FAIL shimoda_ade_eco (not signed off): 22 passed; failed: parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The ECO's own parts pass. ``frozen`` passes all seven items (placement
with the 756 listed moves, pins, pin order, outline, met5 and via4), so
macros, pins, outline and the top of the grid are unchanged. ``corners``
passes with the updated rules on every corner and notes that each corner
takes the project's own rules file as given. ``equiv`` and ``rtl`` prove
the ECO netlist against synthesis and the RTL, so the swaps and buffers
change no function. The cell-area goal (at most 441,502.9 um2) passes
with 436,262.2 um2. ``grid``, ``ir``, ``macros``, ``placement``,
``power``, ``bench``, ``gatesim``, ``coverage`` and ``mutants`` pass.

The misses split as follows. Inherited from R26's unfinished routing, in
the same groups as R26's own run:

=============  ==========================================  ==========================================
Check          R26                                         ECO R30
=============  ==========================================  ==========================================
antenna        390 nets                                    357 nets
electrical     3,293 slew misses (slow)                    2,344 slew and 51 capacitance misses (slow)
clocks         clock-pin slew 755.97 ps (typical)          826.46 ps (typical), 1,941 of 4,990 pins
                                                           (clock nets rerouted too)
=============  ==========================================  ==========================================

Caused by the ECO's unfinished detailed routing (section 5):

=============  ==========================================  ==========================================
Check          R26                                         ECO R30
=============  ==========================================  ==========================================
routing        3,291 markers, 693 net shorts               22,973 markers, 27,572 of 49,414 signal
                                                           nets open; 35,538 nets rerouted
drc            11 of 14 items (m1.2 393)                   23 of 26 items (m2.2 115,457, m1.6 29,358,
                                                           m2.7 24,548, m3.2 15,381)
parasitics     pass                                        27,578 of 49,282 nets without full parasitics
lvs            145 shorts                                  26,347 opens, 143 shorts, 9,535 wires at the
                                                           SRAMs' edges
slack          setup -0.002 ns, hold -0.189 ns             setup -4.711 ns (slow), hold -0.570 ns
                                                           (slow), removal -0.075 ns (shift, fast)
=============  ==========================================  ==========================================

The slack, LVS and clock-slew figures of the ECO follow from the opens,
since sign-off extracts what is routed. The parasitics check fails
outright, as it was not on the pending list for the run, and has been
listed since with the run's figures, as have the others. The figures of
the run are recorded in ``runs/signoff.csv`` under shimoda_ade_eco.

7 Open
======

* The ECO's detailed routing. Its first iteration leaves 619,552
  violations and 27,572 open nets. Guides of untouched nets are to be
  kept, and the router's later iterations run, before its timing can be
  judged. Until then the ECO's slack, parasitics and LVS figures do not
  describe a finished layout.
* Antenna repair. Diode insertion before detailed routing stopped the
  global router with GRT-0183 on a clock net, so the ECO inserts no
  diodes. 357 nets stay over the ratio.
* Hold at the typical corner. The flow and the ECO repair at the slow and
  fast corners only, while sign-off also times the typical one.
* The input itself is not signed off (R26), so every inherited miss
  stays open with it.

``tests/eco_update_negative.sh`` (in CI) and ``tests/eco_checks_negative.sh``
(``make eco-test``, on a routed database) were each seen to fail on their
bad inputs: a Liberty without the nor4 family, rules without met3, a layer
RC without met2, the input database with its 349 banned instances, and a
copy of it with every drive-1 cell taken to drive 4 (+52.216% area).
