.. ======================================================================
.. eco_r93.rst
.. Kit-update ECO on R92's and R93's final databases
.. ======================================================================

==============================================
R93 ECO: the kit-update ECO on the mended RTL
==============================================

R92 and R93 (``runs/route_r92.rst``) are the layouts of the RTL with the
COEF window mend; R93 signs off OPEN with 25 groups passing. The ECO
(``make NUM_CORES=8 eco``, ``eco/eco.tcl`` and the route_clean passes)
ran on their final databases in ``build``.

1 Runs
======

Three runs were started; the block's sign-off ran beside the second at
-j 6.

===  =========  =======================================================
Run  Commit     Result
===  =========  =======================================================
1    9e41172    R92's database: 3 delay cells out, 390 banned instances
                swapped, 6,295 touched nets, 5,970 wires removed; the
                round's router 44,042, 18,038, 16,383, then 5,187 in its
                fourth iteration, and stopped (DRT-0206)
2    75676da    R93's database, the router's net order drawn from seed 1
                (``-or_seed 1``): the same figures and the same stop
3    (see 2.1)  R93's database, the round's router held to iterations 0
                to 2 (``ECO_ROUTE_ITERATIONS`` = 2), the route_clean
                passes after it
===  =========  =======================================================

The stop, in runs 1 and 2 alike:

::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 5187 violations.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 476 DRT-0206

The router names u_push/_0891_ (the input of the buffers place13104 and
place13097, with vias at x = 679 to 829 um, y = 498.6 to 510.2 um, in the
middle band above COEF0). The block's route_fix stage ran the same script
on R92's route_clean database through its 20 iterations to 89 violations
(``runs/route_r92.rst``), so the stop depends on the ECO's own netlist
and route. The seed changed no figure of the router, so it was taken out
again; the ECO's router now ends after its third iteration, before the
one that stopped, and leaves the rest to the route_clean passes.

2 Run 3
=======

``make NUM_CORES=8 eco`` at commit 40fc5bf on R93's database (2,809 s):

- ``eco/eco.tcl``: 3 delay cells out, 390 banned instances swapped,
  6,295 touched nets; the router 44,042, 18,038, 16,383 and its end after
  iteration 2, without the stop;
- route_clean pass 1 (held to 16 iterations): 38 antenna nets, 164
  diodes; the report's 12,954 violations name 6,006 nets, 6,005 signal
  nets taken out; the router 46,366, 18,660, 16,012, 5,460, 1,808, 786,
  ... 59, 56; the face passes join 15 pins again and leave none;
  48 antenna nets after it;
- route_clean pass 2: FLW-0816, 15 of 56 markers at faces, 41 read, 11
  nets named, 14 signal nets taken out; no diode (the pass adds none);
  the router 188, 21, 14, 5, 5, 0; 48 antenna nets;
- the face passes on pass 2's database: 432 face pins, none left, 1 stub
  widened by the notch repair;
- views and GDS.

Own checks (``make eco-checks``): ``scripts/count_banned.py`` 0 banned
cells in the netlist (53,693 cells) and the database (144,042
instances), COUNT BANNED PASS; ``scripts/area_growth.py`` 475,686.2 to
486,054.9 um2, +2.180% (AREA GROWTH PASS). ``make frozen-except`` wrote
1,078 names (1,075 cells moved, 3 removed) into the ECO configuration,
whose area goal is now 3% over R93's 475,686.2 um2 (489,956.8 um2).

The first pass's diode round ran before its router routed the 6,005 nets
again, and the second pass inserts no diode, so 48 nets end over their
antenna ratio (the ECO on R90, whose first pass took out 42 nets: 1).

3 Sign-off
==========

``signoff run signoff/shimoda_ade_eco.toml -j 12 ... --record`` with the
pending rows of the ECO on R90 less routing and drc: **SIGNOFF OPEN**, 26
groups passing (the ECO on R90: 24), routing, DRC, LVS, frozen and goals
among them.

================  =========================================================
Group             ECO on R93
================  =========================================================
routing, drc      pass (ECO on R90: 1 notch marker, 2 m4.2 markers)
antenna           open: 48 nets (ECO on R90: 1)
slack             open: setup -1.022 ns at slow from push_ready to
                  u_push/commit_din0[20], 14 endpoints, 3.863 ns in all;
                  hold -0.685 ns at slow from core_rst_n to
                  u_core_reset_sync.stage1; removal in shift -0.813 ns from
                  core_rst_n, 57 endpoints (ECO on R90: setup -0.687 ns,
                  hold passed)
clocks            open: port skew 0.851 ns at slow (150 of 545), clock-pin
                  slew 497.75 ps at typical (66 pins)
electrical        open: slew on 645 pins at slow, 77 at typical
================  =========================================================

Figures: cell area 486,055 um2, wire length 2,561,638 um, power 109.75
mW. The round's repair with estimated parasitics, the three router
iterations and a first pass that reroutes 6,005 nets leave timing and
antennas worse than the ECO on R90, whose router ran 20 iterations.

4 Hand-off
==========

``make NUM_CORES=8 handoff handoff-check`` from the ECO database: the LEF
check passes, the view check fails at push_data[59], the port register
with the latest clock arrival, by 1 to 4 ps over the 15 ps tolerance:

::

    ss_100C_1v60  core_clk  output  hold       82     6.301     6.301    -18.9  push_data[59]
    ss_100C_1v60  core_clk  output  setup      82    -1.664    -1.663    +16.5  push_data[59]
    tt_025C_1v80  core_clk  output  hold       82     3.474     3.474    -16.2  push_data[59]
    VIEW CHECK FAIL (tolerance 15 ps)

Every other port of the three corners lies within 15 ps. The views (GDS,
LEF, Liberty, netlist, SPEF, SDC) are written in ``build/handoff``.
Picture: ``eco_r93.png`` (the ECO's GDS).

5 Not run or not met
====================

- The ECO's antenna, slack, clocks and electrical groups stay open
  (rows in ``signoff/pending``); the reset input's hold and removal
  misses are new with this ECO and their cause is not traced.
- The hand-off view check misses at push_data[59] (cause not traced).
- The round's router is held to three iterations for a DRT-0206 stop
  whose cause in the router is not traced.
