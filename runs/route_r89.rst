.. ======================================================================
.. route_r89.rst
.. Route R89: route_fix on the new machine with the rerun of its
.. passes, the face joins laid by rule, and the block's sign-off
.. ======================================================================

==========================================================================
R89: route_fix on the new machine, face joins laid by rule
==========================================================================

R88 (``runs/rebuild_r88.rst``) rebuilt the chain through route_clean on
the new machine and found two faults: the route_fix round's first
route_clean pass stopped with DRT-1231, and the route_edit stage's edits,
drawn for R85's route, stopped on R88's (FLW-0805). R89 runs route_fix
with the rerun of ``eco/clean_pass.sh`` (commit fe52dbb) and replaces the
hand-placed edits by a repair by rule, then signs the block off.

1 route_fix
===========

``make NUM_CORES=8 route-fix`` at commit b630cc3 in ``build`` (every
earlier stage up to date from R88):

- the round (``eco/eco.tcl``): its routed database is the same file as
  R88's, byte for byte (MD5 e6aa37fa...), in 25 minutes;
- pass 1: the first run stopped with DRT-1231 at
  u_combine.transport_address[4]'s RESET_B pin, as in R88; the rerun
  took out the wires of that cell's six nets (FLW-0807) and went
  through: router 3,023, 524, ... 26 violations after 51 iterations;
  the face passes joined 9 pins again, face_rows laid 2 (commit_addr1[5]
  and [7]) and left 2 (coef_addr1[7] at COEF0, coef_addr1[23] at COEF2,
  each met by its neighbour addr1[4]'s met4 run in that neighbour's
  row); 8 antenna nets. Its database is the same file as sandbox run E
  of the previous session (MD5 6c37a6a6...), so the round and the pass
  repeat exactly at 8 threads;
- pass 2, not held: 116 diodes for 8 antenna nets, then the router on
  the 17 nets of pass 1's report and the antenna round: 632, 209, 144,
  62, ... 27 at iteration 16, 85 at iteration 17, and after iteration
  23 it stopped with DRT-0206 (checkConnectivity error: net21516 and
  net21524, addr1[6] and [5] at COEF0, one pin not visited), as the
  ECO on R87's first pass had on net21610 and net21516. No database.

The second pass is now held to 16 router iterations, as the ECO's are
(``FIX_CLEAN2_ITERATIONS`` in the Makefile). The pass was run again
alone, by the Makefile's own command line for it, on pass 1's database,
and the stage's result and stamp were then written as
``scripts/run_stage.sh`` writes them (a ``make -n`` of the stage had
also run the stage script, which stamped route_clean's database as the
stage's result; the copy was replaced by the pass's output before any
later stage read it). Held pass 2: router 27 violations; the face
passes joined 12 pins again and left 1 (coef_addr1[7]); 3 antenna nets.

2 Face joins by rule (route_edit)
=================================

``flow/face_edits.tcl`` no longer holds edits. It runs the face passes
of the route_clean passes' end and then the column exits of the new
``flow/face_columns.tcl``, and stops with FLW-0809 when a pin is left:

- a pin that both face passes leave, whose net has no met3 wire in the
  pin's row, is left by a met3-met4 via on the pin, met3 along its own
  row to the net's nearest met4 column outside the face (or a met2
  column that crosses the row), a via there, and the column extended to
  the row or cut back to it;
- where that column crosses a neighbouring face net's met4 run in the
  neighbour's own row that ends in a via down to met3, the neighbour's
  run is laid in met3 too, from a via on its pin to the same far end;
- every new shape is checked at the layer's spacing against the other
  face pins and the other nets' met2 to met4 shapes, power straps
  included.

On R88's pass-1 database (sandbox) the stage joined coef_addr1[7] and
coef_addr1[23] by their met4 columns at x = 914.94 and 1,825.74 um, with
net21610's and net21680's runs laid in met3: the form of R87's edits.
On R89's route_fix database it joined coef_addr1[7], whose router wire
ran down the face over the pins of addr1[6] and [5] and reached its met2
column at x = 915.63 um by met3 in another row, by met3 in its own row
(y = 426.02 um) to that column: no pin left, 19 s. A dump of every
macro net's wire before and after shows coef_addr1[7]'s wire alone
changed.

The stage's check is seen to fail: ``tests/face_edits_negative.sh``
replaces the first face net's wire on the route_fix database by a met4
segment into the macro, and the script stops with FLW-0809 and writes
no database (run on R88's pass-1 database: net23175 at
u_coef0.u_macro/din0[0]).

Picture of COEF0's east face around coef_addr1[7], met3 green, met4
yellow, met2 red (``scripts/gds_picture.py`` with the window x = 908 to
922 um, y = 419 to 433 um on R89's final GDS): ``route_r89_face_coef0.png``.
The whole layout: ``route_r89.png``.

3 Sign-off
==========

``make NUM_CORES=8 final`` (route_edit 19 s, final 153 s), then the
block part of ``make signoff`` at -j 6 (856 s): **SIGNOFF FAIL**, 23
groups passing.

================  =========================================================
Group             R89
================  =========================================================
routing           FAIL: 3 met1 and 3 met2 shorts between coef_addr1[7] and
                  COEF0's obstruction, x = 882.05 to 898.24 um,
                  y = 454.41 to 472.61 um
lvs               FAIL: 1 fault at the SRAM's edge, a wire touching its
                  inner met1 at (882.05, 482.05) um
slack             FAIL on its pending row alone: setup +0.147 ns, hold
                  +0.033 ns (R87: -0.182 ns)
antenna           open: 3 nets, feedthrough_0_97_column and
                  feedthrough_0_100_column on met2 (1,217.84 and 1,212.29
                  against 400), net20692 on met3 at u_acc2's addr1[2]
                  (11,901.73 against 11,676.32)
clocks            open: port skew 0.676 ns at slow (72 of 549), clock-pin
                  slew 574.12 ps at typical (35 of 5,136)
electrical        open: slew over 0.5 ns on 503 pins at slow (66 typical,
                  1 fast), worst place15028/A 1.424 ns
drc               pass
================  =========================================================

Own checks: xprop, scan shift (9 chains), IR drop (12.80 mV), the
floorplan check on the final database pass; utilization on the placed
database, band density and the clock report (17 of 535 port registers
over 0.5 ns with estimated parasitics) fail as in R87; the placed-timing
report's dout check fails on 1 of 224 nets.

Cause of the routing and LVS misses: pass 2 took coef_addr1[7] out for
its 5 face markers with net21610 in pass 1's report, and its fresh
global route (``-allow_congestion``) led the net from its flip-flop at
(938.5, 432.8) um to its other sink at (844.8, 509.7) um across COEF0's
north-east corner on met1 and met2, through gcells that the macro's
obstruction closes; the router kept to those guides. All 26 markers of
pass 1's report lay at faces. R90 (``runs/route_r90.rst``) leaves such
markers to the face passes.
