.. ======================================================================
.. route_r87.rst
.. Route R87: route_fix again with R85's recipe, and scripted edits of
.. the face joins; trial T1 of a second round with clock-sink buffers
.. ======================================================================

==========================================================================
R87: route_fix again, face joins edited on the routed database
==========================================================================

R85's sign-off (``runs/route_r85.rst``) left routing and LVS open on
face joins that the route_fix stage's passes leave blocked by another
face net's wire: a met4 short between coef_addr1[7] and net21610 at
COEF0's east face, and two met4 spacing markers at commit_addr1[5] on
u_commit's east face. The router and the face passes route the same
joins again in every run (R81 to R86 and the ECO on R85), and the
finishing rounds of ``eco/finish.tcl`` joined coef_addr1[7] in a trial
and left commit_addr1[5] (R86's record).

1 Cause, read from R85's database
=================================

The wires near the two faces were dumped from R85's route_fix output
with the face repair's decoder (``fa_decode`` of
``flow/face_access.tcl``):

- u_commit (turned R90, east face at x = 458.80 um): the address pins
  addr1[5], [6], [7] and [4] lie in the met3 rows y = 424.66, 425.34,
  426.02 and 426.70 um. addr1[6] and [7] leave by a met3-met4 via on the
  pin and met3 in their own rows. commit_addr1[4]'s own row is closed
  at x = 470.7 um by a VDD met3 strap at y = 426.875 um (within met3
  spacing), so the router led it by a met4 jog at x = 459.54 um down
  into addr1[5]'s row and east on met3 there. commit_addr1[5] then
  reached its pin by a met4 jog at x = 458.62 um along the face, inside
  the spacing of the macro's met4 obstruction: the two markers.
- COEF0 (east face at x = 914.20 um): coef_addr1[7] (row y = 426.02 um)
  left its pin by met4 up to the row of addr1[4] (net21610,
  y = 426.70 um) and east there, over net21610's own met4 run in that
  row: the short.

2 Change
========

A new stage, route_edit (``make route-edit``, between route_fix and
final, ``flow/face_edits.tcl``), draws the four joins as the face
repair draws those of the neighbouring pins: a via on the pin (u_commit)
or a met4 stub out of the pin and a via past the face (COEF0), met3 in
the pin's own row, and a met4 jog on a free track (x = 460.46 um at
u_commit, 914.94 um at COEF0) to the rest of the net's wire. Each edit
names the items it takes out of the wire, and the stage stops with
FLW-0805 when one is missing (seen to fail on the stage's own output:
``tests/face_edits_negative.sh``, ``make route-edit-test``). The new
shapes get route guides for a later reroute. A face-repair pass runs
after the edits as the route_clean passes end: 432 face pins, 0 left.

Pictures of the edited faces, 11 um square, met3 green and met4 yellow
(``scripts/gds_picture.py`` with a window on R87's final GDS):
``route_r87_faces_commit.png`` (u_commit, x = 455 to 466 um,
y = 420 to 431 um) and ``route_r87_faces_coef0.png`` (COEF0, x = 910 to
921 um, y = 421 to 432 um).

3 Run
=====

Commands at commit 2c25eff: ``make NUM_CORES=8 route-fix`` (route_fix's
inputs had changed since R85 and its stamp was gone after R86), then
``make NUM_CORES=8 final``, then ``make NUM_CORES=8 signoff`` at b72e72c.

- route_fix: R85's recipe gave R85's round again: 36 delay cells out,
  6,809 touched nets and 6,308 wires removed, the round's router
  45,599, 18,383, 16,570, 4,319, 955, ... 21 after 20 iterations;
  route_clean pass 1 from 2,595 and pass 2 from 626, as in R85, each
  ending at 20 violations in its report (R85's record gives 26 for
  both; the difference is not traced); 58 minutes in all. The four
  edits below found every wire item they were drawn for on R85's
  database, so the face nets' routes are R85's;
- route_edit: the four edits found every item they take out (so the
  route is R85's), then the face pass left no pin; under a minute;
- final: 107 s.

4 Sign-off
==========

``signoff run signoff/shimoda_ade.toml -j 8 --record`` (from ``make
signoff``) on R87's results, after a pre-check of routing, LVS, DRC and
antenna (``--only``), which found routing and LVS passing; their
pending rows were then removed. **SIGNOFF OPEN, 25 groups passing**
(R85: 23); open antenna, slack, clocks and electrical, each under its
pending row.

=====================  ===============================  ===============================
Item                   R85                              R87
=====================  ===============================  ===============================
routing                met4 short coef_addr1[7] to      pass (6 of 6 items)
                       net21610 (5 markers), 2 markers
                       at commit_addr1[5]
lvs                    1 short (the same)               pass (10 of 10 items)
drc                    clean                            clean
setup, slow            -0.182 ns (5), push_ready to     the same
                       u_push/commit_din0[6]
hold                   pass, +0.033 ns                  pass, +0.033 ns
slew at slow           476 pins, worst 1.655 ns         the same
antenna                3 nets                           the same 3 nets
port skew, slow        0.680 ns (72 of 549)             the same
clock-pin slew, tt     574.56 ps (27 pins)              the same
cell area              474,783 um2                      the same (no cell changed)
=====================  ===============================  ===============================

The own scripts that ``make signoff`` runs on the final database give
R85's results: floorplan check fails on utilization (45.8% against
45%, as since R75), band density fails (93.9% north, 92.0% west
column, 86.8% middle band), IR drop passes (0.76% VDD, 0.80% VSS), the
port-register skew script fails at slow (17 of 535 over 0.5 ns with
estimated parasitics) and passes at fast, the four-state reset
simulation passes (XPROP PASS). ``make signoff`` ran the scan shift on
the clock-tree database, since the script's stage chain ended at the
route stage; run again on R87's final database (``SCAN_DB``), it passes
all 9 chains (SCAN SHIFT PASS), and make now gives it that database.

Picture: ``route_r87.png`` (R87's final GDS, ``scripts/gds_picture.py``).

5 Trial T1: a second round with local clock buffers
====================================================

In a sandbox, at 6 threads, R85's route_fix output with the four edits
went through the route_fix recipe once more with the clock-sink buffers
of ``eco/clock_sinks.tcl`` (``ECO_CLOCK_SINK_SLEW=0.2``; R85's 20%
margin, no repair after hold, no finishing rounds), then route_clean's
two passes and the flow's final stage. The round's extraction now sees
the routed wires of the nets that R85's round had led by estimates.

- the round: 1 delay cell out; 112 clock pins over 0.2 ns, 42 local
  clock buffers; 1,580 touched nets (R85's round: 6,809), 1,437 wires
  removed; the router 16,343 to 45 after 20 iterations; route_clean
  pass 1 ended at 15 violations, pass 2 at 18; the face passes left no pin.
- sign-off groups (``--only clocks,electrical,slack,antenna,routing,
  parasitics``, ``-j 4``) against R87:

  ================  ======================  =====================================
  Item              R87                     T1
  ================  ======================  =====================================
  clock-pin slew    574.56 ps (27 pins)     pass
  port skew, slow   0.680 ns (72 of 549)    0.910 ns (73 of 549)
  setup, slow       -0.182 ns (5)           -0.222 ns (18), u_intake.held_start
                                            to u_combine.g_port1[2].address[3]
  hold              +0.033 ns               +0.026 ns
  slew at slow      476 pins, 1.655 ns      466 pins, 1.702 ns
  antenna           3 nets                  1 net (u_slice3/net23352, 408.60
                                            against 400 on met1)
  parasitics        pass                    pass
  routing           pass                    a met3 short commit_addr1[4] to [7]
                                            at (459.31, 426.70) um, where the
                                            rerouted commit_addr1[7] met the
                                            edited join, and 8 met1 shorts of
                                            u_slice1/transport_clk with
                                            u_acc1's macro
  ================  ======================  =====================================

The local buffers close the clock-pin slew, but the trunk-hung
registers that they serve move the port registers further from the
mean, the rerouted clock net crosses an SRAM, and the slew misses stay
(466 pins, on the "wire" buffer nets of R85's round). T1 was not taken
into the flow.

6 Not run or not met
====================

- Antenna (3 nets), setup at slow (-0.182 ns, the input push_ready
  through u_push's write path), port skew (0.680 ns), clock-pin slew
  (574.56 ps) and slew (476 pins at slow) are open as in R85.
- The edits are drawn for this route alone; a rerun of route_fix that
  routes differently stops the route_edit stage (by design), and the
  edits must be drawn again.
- T1's sign-off ran only the groups listed; T1 has no record of DRC or
  LVS.
