.. ======================================================================
.. route_r92.rst
.. Routes R91 to R93: the chain on a new machine, and the COEF window
.. mend laid out
.. ======================================================================

==========================================================================
R91 to R93: the chain on a new machine, and the COEF window mend
==========================================================================

The machine that held R90's build folder was replaced again, and the new
one started with an empty ``/var/cache``. Two chains were started side
by side, each ``make NUM_CORES=8 final`` from an empty build folder:

- R91 at commit 5f1c5f5 (R90's RTL and flow), in a clone of its own, to
  see whether make gives R90 again on this machine;
- R92 at commit 133b149 and later, with the COEF window mend of the
  RTL (a COEF access that has waited 224 cycles holds snap_ready low
  until it is issued, specification section 6.5), the new layout for
  that change.

R91 ran at a lower priority (nice 10) and was stopped by hand in its
route_fix stage to give R92 the cores; it has no final database.

1 R91: the chain of 5f1c5f5
===========================

=============  ========  ==================================================
Stage          Seconds   Against R88 and R90
=============  ========  ==================================================
synth          52        --
floorplan      31        --
place          971       --
cts            146       --
global_route   1,629     --
route          2,866     --
route_repair   3,580     the router 15,480, 3,490, 3,230, 1,131, 555, ...
                         22 to its end: as R80 and R88
route_clean    2,569     pass 1: 54 antenna nets, 742 diodes, 17 detoured
                         clock nets, the router ending at 17; pass 2: 458
                         to 12: as R82 and R88
route_fix      stopped   stopped by hand in its round
=============  ========  ==================================================

The stage times are longer than R88's because R92 ran beside it. Every
figure that the logs give through route_clean is R88's, so on this third
machine of the kind the chain repeats through route_clean; the route_fix
round, which parted between the first two machines, was not reached.

2 R92: the mended RTL
=====================

Synthesis, floorplan, placement, clock tree and global routing ran as
usual (52, 33, 985, 141 and 1,660 s, beside R91). The placement is a new
one, since the netlist changed: the crossing report (``make cut-report``,
which now reads its budgets from the placed database) gives these bus
nets at the worst cuts against R91's placement, which is R90's.

==============  ==========================  ==========================
Band            R91 (R90's placement)       R92
==============  ==========================  ==========================
north, budget   215 at x = 800 um           211 at x = 800 um
133
middle, budget  528 at x = 800 um           497 at x = 800 um
190
==============  ==========================  ==========================

Global routing ended with 1,507 of overflow (R90: 1,259), and the route
stage went on with it (``ADE_ROUTE_OVERFLOW``) to 1,053 violations after
its ten iterations (R90: 1,003).

2.1 route_repair and DRT-1231
-----------------------------

The route_repair stage's router stopped in its fourth iteration, after
the antenna round (592 nets over the ratio, 2,856 diodes) and the face
repair (230 pins joined, 4 left):

::

    [ERROR DRT-1231] Pin u_push/push_data\[30\]$_DFF_PN0_/RESET_B does not have access point
    Error: fillcell.tcl, 16 DRT-1231

This is the failure that the route_clean passes of R88 and R90 met at
other RESET_B pins, and that ``eco/clean_pass.sh`` meets by running the
pass again from its input with the wires of the pin's cell taken out
before the router. The route_repair stage now does the same (commit
b5b14b9, ``flow/route_repair.tcl``, FLW-0817 to FLW-0819): its second run
took out the wires of the 6 nets on that flip-flop and routed to the
router's end:

::

    [INFO FLW-0817] route_repair.tcl: pin u_push/push_data\[30\]$_DFF_PN0_/RESET_B without access point in an earlier run: wires of 6 nets on its cell taken out: ...
    the router: 16,689, 3,632, 3,161, 1,241, 604, ... 119, 114, 52, ... 14 after 57 iterations
    [INFO FLW-0929] face_access.tcl: 432 face pins, 7 joined again (10 shapes taken out, wires ROUTED), 0 left, ...

While the second run's router was working, the ``make`` process above it
was stopped by mistake together with R91's. The router and
``eco/clean_pass.sh`` ran on to their end and left the stage's results;
the stage's stamp was then written by hand as ``scripts/run_stage.sh``
writes it (the hash of the stage's own ``inputs.txt``, with the result
copied into the stage folder), after checking that the listing of the
inputs equals what the script computes, and ``make NUM_CORES=8 final``
went on from route_clean.

2.2 Stages
----------

=============  ========  ==================================================
Stage          Seconds   Result
=============  ========  ==================================================
synth          52        --
floorplan      33        --
place          985       --
cts            141       --
global_route   1,660     1,507 of overflow
route          2,522     1,053 violations after ten iterations
route_repair   about     first run stopped with DRT-1231 after about 11
               5,500     minutes; second run: the router 16,689 to 14, the
                         last face pass joins 7 and leaves none
route_clean    1,533     pass 1: 47 antenna nets, 772 diodes, 13 detoured
                         clock nets, the router 4,174, 920, 795, ... 14;
                         pass 2: 387 to 6, 7 antenna nets, 0 diodes
=============  ========  ==================================================

2.3 route_fix
-------------

The round (``eco/eco.tcl`` with the released kit) read the route_clean
database at -0.423 ns of setup and -0.072 ns of hold at slow with the
released parasitics (R90's input: -1.268 ns). It took out 4 delay cells,
resized 1,708 cells and inserted 344 buffers for 2,010 slew misses, ended
its setup repair with 13 endpoints over (RSZ-0062), inserted 16 hold
buffers, and ended at -0.121 ns of setup and +0.251 ns of hold at slow,
+0.051 ns of hold at fast, with estimated parasitics on the touched nets.
It kept 40,803 untouched nets' wires and routed 6,101 again; its router
ended at 89 violations.

In the previous session the first route_clean pass had stopped with
DRT-1231 at u_push/push_track[3]'s RESET_B. ``make NUM_CORES=8 final``
took the stage up from its start (the stage's work folder is emptied);
the first pass stopped with the same DRT-1231 in its sixth iteration
(3,793 violations at iteration 0, 139 at iteration 5)
and its rerun (FLW-0807, the 6 nets of that flip-flop taken out) went to
the router's end:

::

    [INFO FLW-0950] route_clean.tcl: 95 antenna violations before the second round, 365 diodes inserted
    [INFO FLW-0948] route_clean.tcl: 89 violations in the report, 30 nets named, 31 signal nets taken out to route again
    the router: 3,833, 847, 699, 335, 224, 127, ... 73, 142, ... 54, 52 at its end
    [INFO FLW-0816] clean.tcl: 44 of 52 markers of the report lie at turned SRAM faces and are left to the face passes; the pass reads the other 8
    [INFO FLW-0950] route_clean.tcl: 8 antenna violations before the second round, 99 diodes inserted
    the router: 662, 228, 170, 102, 65, ... 41, 18 at its end
    [WARNING FLW-0930] face_access.tcl: not repaired: commit_addr1\[6\] at 458.8 425.34: run to join met4 458850 423300 within met4 spacing of net commit_addr1\[5\]
    run_stage: route_fix done in 7190 s

The second pass's report held 18 violations: 14 shorts of net20764 with
COEF0 on met1 and met2, and 4 at commit_addr1[5] and [6] at u_commit's
east face.

2.4 route_edit: two faults and their repair
-------------------------------------------

The route_edit stage stopped (FLW-0809) with one face pin left,
commit_addr1[6] at u_commit's east face (458.8 um, y = 425.34 um). Its
router wire ran from the pin down the face in met4 into the row of
commit_addr1[5], crossing that net's met4 run (a short), and back up in
met2 0.05 um outside the face, past the pin's row. The face repair and
the row exit found no join, and the column exit
(``flow/face_columns.tcl``) took the net's met2 column at x = 477.25 um,
18 um away, and refused it because the driver's met1 hangs on the part
of that column above the row:

::

    [WARNING FLW-0811] face_columns.tcl: not laid: commit_addr1\[6\] at 458.8 425.34: met1 477250 428570 of a shape taken out lies on a kept shape

The column exit now also takes a met2 column that stands just outside the
face (the met4 clearance to the face applies to met4 columns), keeps a
via that joins the column to a kept wire, drops a patch (a rect of the
wire) with the shapes at its point, and carries a met3 run shorter than
met3's minimum area (0.24 um2) on past the column. On a copy of the
stage's input it laid the pin by a via on the pin, 0.5 um of met3 and a
via onto the met2 column at 458.85 um, with the column's end below the
row cut back.

Reading the second pass's report showed the other fault. The route_fix
round had buffered net20764 (load_slew20765 at (747, 512) um, in the
middle band above COEF0, to place15739 at (930, 107) um, in the channel
between COEF0 and COEF1), and both route_clean passes routed it from
fresh guides that the global route, which is allowed to congest there,
laid across COEF0 on met1 and met2 (x = 781 to 915 um, y = 335 to 492 um),
so the router left 14 shorts with the macro. The route_edit stage now
first runs ``flow/reroute_nets.tcl``: it takes the net out and routes it
again along guides laid by hand, east along the middle band just above
COEF0 and down the channel, with every face net written FIXED for the
router. A first run without the FIXED face nets left u_coef1.dout1[23]
and [24] without a wire and the face pass stopped with a segmentation
fault; the script now also stops when a signal net has no wire
(FLW-0826). ``tests/reroute_nets_negative.sh`` moves the net's sink out
of its guides and sees the script stop with FLW-0822.

::

    [INFO FLW-0823] reroute_nets.tcl: net20764 taken out, 19 guides laid
    the router: 44, 10, 8, 4, ... 2 from the 13th iteration to its end
    [INFO FLW-0824] reroute_nets.tcl: 2 violations in the router's report
    [INFO FLW-0929] face_access.tcl: 432 face pins, 5 joined again (6 shapes taken out, wires ROUTED), 0 left, ...
    [INFO FLW-0810] face_columns.tcl: 0 nets with face pins left, 0 pins left by met3 to their met2 or met4 column, ...
    run_stage: route_edit done in 261 s
    run_stage: final done in 133 s

The router rerouted commit_addr1[6] itself (its short with
commit_addr1[5] was in the report), and its 2 remaining markers (met3
spacing of that net inside u_commit's face) were joined again by the
face repair, so the column exit had nothing left to lay on this route.
Both changes are in commit 9e41172, at which R92's final database was
made.

Picture: ``route_r92.png`` (the whole layout, R92's final GDS,
``scripts/gds_picture.py``).

3 Sign-off of R92
=================

``signoff run signoff/shimoda_ade.toml -j 6 ... --record`` on R92's final
database (commit 9e41172), first with the pending rows of R90, then
with R92's rows: **SIGNOFF OPEN**, 23 groups passing (R90: 26).

================  =========================================================
Group             R92
================  =========================================================
slack             open: setup -0.265 ns at slow (func) from the input
                  push_ready to u_push/commit_din0[20], 2 of 11,016
                  endpoints, 0.479 ns in all; typical +3.293 ns; every hold
                  item passes, +0.020 ns at fast (R90: setup +0.146 ns)
routing           open: 2 met4 spacing markers at u_coef1.dout1[23] and
                  [24] (972.007 um, y = 295.46 and 302.26 um) (R90: pass)
drc               open: 4 m4.2 markers at the same two places (R90: pass)
lvs               pass
antenna           open: 3 nets, net18608 on met3 at u_commit's addr0[4]
                  (11,285.60 against 10,607.12), net20764 on met4 at
                  place15739/A (3,828.23 against 3,236.16), net23684 on
                  met3 at _2843_/A2 (5,620.53 against 5,568.92) (R90: 2)
clocks            open: port skew 0.797 ns at slow (125 of 545 over 0.5
                  ns, u_push/push_data[59]), clock-pin slew 456.03 ps at
                  typical at u_intake.snap_ready (32 of 5,144 over 150 ps)
                  (R90: 0.676 ns, 574.14 ps)
electrical        open: slew over 0.5 ns on 473 pins at slow, 53 at
                  typical, worst u_commit.u_macro/addr0[4] 1.011 ns;
                  capacitance and fanout pass (R90: 504, 66)
================  =========================================================

The function groups ran on the testbench of commit e8e6c99 (the acc_hold
test and coef_b2b over eight phases): bench 16 of 16, coverage 100% of
lines and branches, mutants 29 of 30 and 20 of 20. Figures: cell area
475,686 um2, wire length 2,551,073 um, power 107.71 mW, 24,202 timed
endpoints.

The routing and DRC markers are the notch of the ECO on R90's
u_coef1.dout1[10]: the face repair's met3-met4 via stands 0.35 um
outside COEF1's west face, its met4 pad (0.33 um square) ends 0.185 um
short of the pin (0.38 um tall), and the 0.30 um stub between them steps
in by 0.015 um from the pad and 0.04 um from the pin:

::

    edge-pair: (972.1,295.27;972.1,295.31)/(971.915,295.31;971.915,295.295)
    edge-pair: (972.1,295.61;972.1,295.65)/(971.915,295.625;971.915,295.61)

Of the 112 face stubs whose pad stands clear of the pin, the other 110
leave a gap at least as wide as met4's spacing (0.875 um at
u_coef1.dout1[25]) and no notch.

The ECO on R92 (``make NUM_CORES=8 eco``) stopped in its round's router
after the fourth iteration:

::

    [INFO DRT-0199]   Number of violations = 16383.
    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 5187 violations.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.

on net u_push/_0891_ (vias at x = 679 to 829 um, y = 498.6 to 510.2 um,
in the middle band above COEF0). The same script in the route_fix stage
ran its 20 iterations to 89 violations.

4 R93: the notch repair
=======================

Commit 75676da adds ``flow/face_notches.tcl`` to the face passes of the
route_edit stage and of the ECO: a face pin's met4 stub whose via pad
stands less than met4's spacing clear of the pin is covered by a met4
patch of the pin's height from the pad's far edge into the pin. It also
runs the ECO round's router with a seeded net order (``eco/route_seed.tcl``,
``ECO_ROUTE_SEED`` = 1). ``make NUM_CORES=8 final`` then ran the
route_edit stage again on the same route_fix database (229 s; the
reroute and the face passes gave R92's figures) and the final stage:

::

    [INFO FLW-0827] face_notches.tcl: 2 face pin stubs widened to the pin's height, 0 left

``signoff run signoff/shimoda_ade.toml -j 6 ... --record`` on R93's
final database, with R92's pending rows less routing and drc:
**SIGNOFF OPEN**, 25 groups passing. Routing, DRC and LVS pass; every
other figure is R92's (slack, antenna, clocks and electrical open as in
the table of section 3).

=================  ==================  ==================
Group              R92                 R93
=================  ==================  ==================
routing            2 met4 markers      pass
drc                4 m4.2 markers      pass
groups passing     23                  25
=================  ==================  ==================

Own checks on R93's final database (``build/final/6_final.odb``), each
run by its make target as ``make signoff`` runs it:

=====================  ======  ===============================================
Check                  Result  Figure
=====================  ======  ===============================================
four-state reset       pass    ``scripts/run_xprop.sh``
floorplan, placed      fail    utilization 45.8% against 45%, as since R75
floorplan, routed      pass    every item
band density           fail    densest 50 um bins 89.1% north, 86.2% west
                               column, 83.0% middle band
IR drop                pass    12.60 mV on VDD (0.79%), 13.40 mV on VSS
                               (0.84%)
clock report           fail    slow: 49 of 535 core_clk port registers over
                               0.5 ns, worst +0.543 ns at
                               u_push/push_data[22]; fast passes
dout nets              fail    1 of 224 over 15 fF, u_acc2.u_macro/dout1[28]
                               83.4 um, 19.28 fF
scan shift             pass    9 chains
route-edit-test        pass    FLW-0809, FLW-0822 and FLW-0815 on bad inputs
cut-report             fail    16 cuts over their budgets (133 and 190)
cut-report-test        pass    budget 17 fails, no ACC0 stops with exit 2
=====================  ======  ===============================================

The kit-update ECO on R92 and R93 is recorded in ``runs/eco_r93.rst``.
Hand-off views written from R93's final database (``make handoff`` with
``HANDOFF_DB`` set to it and the released kit's extraction rules) pass
the LEF check and fail the view check by 1 ps: push_data[59]'s output
hold slack at slow is +7.811 ns in the Liberty view against +7.827 ns
flat (tolerance 15 ps; -15.0 ps at the port's widest, +11.6 ps for its
setup).

5 Not run or not met
====================

- Setup at slow from push_ready (-0.265 ns, 2 endpoints), 3 antenna
  nets, port skew and clock-pin slew, and slew on 473 pins stay open at
  the block level (rows in ``signoff/pending``).
- net20764's guides are written for R92's route. The reroute stage stops
  (FLW-0821, FLW-0822) when the net or its pins are elsewhere, so a
  different route_fix round needs its own guides or none.
- The own checks' misses: utilization at placement (45.8%), band density,
  the clock report at slow, one dout net and the crossing budget.
- The route_repair stage's stamp in R92 was written by hand (section
  2.1).
