.. ======================================================================
.. eco_r87.rst
.. Kit-update ECO on R87's final database
.. ======================================================================

==============================================
R87 ECO: the kit-update ECO on R87's database
==============================================

R87 (``runs/route_r87.rst``) is R85's route with four face joins drawn
again by the route_edit stage; its sign-off passes routing and LVS. The
ECO ran on it from ``make``, in ``build``, for the first time since R81
(the ECO on R85 ran on a copy beside ``build``, ``runs/eco_r85.rst``).

1 First run: DRT-0206 in the first route_clean pass
===================================================

``make NUM_CORES=8 signoff`` at commit b72e72c, after the block's
sign-off and own scripts:

- ``eco/eco.tcl``: 6,391 touched nets, 6,040 wires removed (the ECO on
  R85: 6,391);
  the router 42,714, 18,185, 16,792, 4,419, 1,057, ... 68 after 20
  iterations (R85's ECO: 42,700, 18,187, 16,794, 4,410, 1,128, ... 68);
  the face passes left no pin.
- route_clean pass 1, held to 40 iterations: the router 1,844 (iteration
  0), 367, 270, 109, ... 55 by iteration 16, 100 in iteration 17, 62
  after iteration 22, then ``[ERROR DRT-0206] checkConnectivity error``
  on net21516 and net21610, two COEF0 face nets (net21610 is addr1[4],
  one of the nets that the route_edit stage drew again; net21516 is
  addr1[6], beside it). For each the router reported "1 pin not
  visited": the wire from the driver, a hold cell of the route_fix
  stage's hold repair (hold21611 and hold21517, dlygate4sd3_1), was not
  joined to the rest of the net (for net21610 its met2 at x = 915.63 um
  ended at y = 420.90 um, short of the met2-met3 via at y = 426.70 um).
  No database. ``make signoff`` went on to ``make eco-checks``, which
  started the ECO again; it was stopped.

The cause is not traced further. The counts place the break in the
router's later iterations, which rip up in stubborn and guide tiles
(R86's second pass stopped with DRT-0206 after its 29th iteration), and
the ECO on R85 (the same nets without the edits) did not meet it. Both
route_clean passes of the ECO are now held to 16 iterations
(``ECO_CLEAN_ITERATIONS``, ``ECO_CLEAN2_ITERATIONS``), ending before
iteration 17.

2 Second run, to views
======================

``make NUM_CORES=8 eco`` at commit d92baa6 with the passes held to 16
iterations (the Makefile's settings of commit 609047b), 3,546 s:

- ``eco/eco.tcl``: as in the first run (1 delay cell out, 403 banned
  instances swapped, 6,391 touched nets, the router 42,714 to 68 after
  20 iterations, the face passes leave no pin);
- route_clean pass 1: 58 antenna nets, 213 diodes; the report's 68
  violations name 35 nets, 37 signal nets taken out; the router 1,844
  (iteration 0) to 55 (iteration 16); no signal net without a wire;
- route_clean pass 2: the router 130 to 56; the face passes join 39
  pins again and leave none; no signal net without a wire;
- views and GDS (``eco/write_views.tcl``, ``make eco-gds``).

Own checks (``make eco-checks``): ``scripts/count_banned.py`` 0 banned
cells in the netlist (53,634 cells) and the database (COUNT BANNED
PASS); ``scripts/area_growth.py`` 474,782.9 to 484,798.7 um2, +2.110%
(AREA GROWTH PASS). ``make frozen-except``: 68,917 cells in the input,
1,041 moved, 1 removed, 1,042 names, the same list as the ECO on R85's
(the committed configuration is unchanged).

Hand-off views (``make handoff-check`` in ``build``, from this ECO's
database): 11 views; LEF CHECK PASS (365 signal pins, 60 feed points of
each rail); VIEW CHECK PASS, the Liberty views within -5.1 to +4.5 ps of
flat timing at every corner (tolerance 15 ps), each corner written in a
session of its own.

3 ECO sign-off
==============

``signoff run signoff/shimoda_ade_eco.toml -j 11 --record`` with
``start`` at R87's final database and ``eco`` at ``build/eco/results``,
after a pre-check of routing and antenna (``--only``) whose results were
written into the pending rows: **SIGNOFF FAIL, 24 groups passing**. DRC
failed with no pending row: 2 m4.2 markers (met4 spacing) at
(972.01, 214.37) and (972.01, 214.71) um, where the router check finds
its marker at u_coef1.dout1[10]. A DRC row was then written, and the
sign-off was run again (section 4).

=====================  ===============================  ===============================
Item                   ECO on R85                       ECO on R87
=====================  ===============================  ===============================
routing                2 markers at commit_addr1[5]     1 marker at u_coef1.dout1[10]
                                                        (COEF1's face, 972.0, 214.54 um)
drc                    clean                            2 m4.2 markers (the same place)
lvs                    clean                            clean
antenna                5 nets                           4 nets
setup, slow            -0.612 ns (41)                   -0.607 ns (41), 12.11 ns in all
hold                   pass                             pass
slew at slow           803 pins, 1.733 ns               799 pins, 1.764 ns
port skew, slow        0.804 ns (72 of 549)             0.804 ns (72 of 549)
clock-pin slew, tt     625.08 ps (57 pins)              625.06 ps (43 pins)
cell area growth       +2.114%                          +2.110%
=====================  ===============================  ===============================

Picture: ``eco_r87.png`` (the ECO's GDS, ``scripts/gds_picture.py``).

4 ECO sign-off with the DRC row
===============================

The same command again (``-j 14``, ``--record``), with the pending row
shimoda_ade_eco:drc: **SIGNOFF OPEN, 24 groups passing**; open routing,
DRC, antenna, slack, clocks and electrical, each under its pending row,
with the figures of section 3 (figures in ``runs/signoff.csv``).

5 Not run or not met
====================

- The met4 spacing place at u_coef1.dout1[10] (router check and DRC),
  4 antenna nets, setup -0.607 ns at slow with the updated kit, port
  skew 0.804 ns, clock-pin slew 625 ps and slew on 799 pins at slow.
- The cause of the first run's DRT-0206 is not traced; holding the
  passes to 16 iterations avoids it in this run and is not shown to
  avoid it in others.
- The release bars (``--release``) were not run: neither level is
  signed off.
