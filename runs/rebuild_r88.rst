.. ======================================================================
.. rebuild_r88.rst
.. R88: make from an empty build folder on a new machine
.. ======================================================================

=====================================================
R88: make from an empty build folder on a new machine
=====================================================

The machine that held R87's build folder was replaced; the new machine
(the same kind: 15 cores, the same OpenROAD 26Q2, Yosys 0.69 and kit)
started with an empty ``/var/cache``. R88 is ``make NUM_CORES=8 final``
from a fresh checkout of commit 73a9105 into an empty ``build``, the first
rebuild of the whole chain from committed files since R80. It asks
whether make gives R87 again.

Answer: no. Every stage up to route_clean gave the figures of the earlier
runs exactly; the route_fix stage's repair round parted from R85's at its
setup repair, and its first route_clean pass stopped with DRT-1231. There
is no final database of R88, and neither sign-off level ran on this
machine. R87 and the ECO on R87 stay the last signed-off runs; their
databases are gone with the old machine.

1 Stages
========

=============  ========  ==================================================
Stage          Seconds   Against the earlier runs
=============  ========  ==================================================
synth          44        --
floorplan      21        --
place          650       --
cts            97        --
global_route   1,316     --
route          2,539     ten iterations end at 1,003 violations, as R80
route_repair   3,851     939 antenna violations, 2,856 diodes; the face
                         repair joins 228 pins and leaves 6; the router
                         15,480, 3,490, 3,230, 1,131, 555, ... 22 to its
                         end; the last face pass joins 5 and leaves 4: all
                         as R80
route_clean    2,441     pass 1: 54 antenna nets, 742 diodes, 17 detoured
                         clock nets, the router 3,915, 738, 623, ... 17
                         after 64 iterations; pass 2: 458 to 12, 7 antenna
                         nets: all as R82
route_fix      stopped   stopped after about 32 minutes (section 2)
=============  ========  ==================================================

2 The route_fix stage
=====================

The round (``eco/eco.tcl`` with the released kit) read the route_clean
database with the same slack as R82's trial and R85: -1.268 ns at slow
with the released parasitics, -0.759 ns once the 36 delay cells were
taken out. ``repair_design`` then found the same 2,018 slew and 2
capacitance misses and ended with the same counts (1,664 cells sized, 356
buffers in 745 nets). From the setup repair on, the round parted from
R85's:

=============================  =====================  =====================
Item                           R85 (and R87)          R88
=============================  =====================  =====================
setup repair                   22 endpoints,          30 endpoints,
                               19 cells sized         28 cells sized up,
                                                      2 pin swaps
hold repair                    73 endpoints,          19 endpoints,
                               49 buffers             16 buffers
touched nets, wires removed    6,809, 6,308           6,726, 6,258
the round's router             45,599, 18,383,        46,005, 18,556,
                               16,570, 4,319, 955,    16,572, 4,404, 698,
                               ... 21 after 20        ... 20 after 20
face passes                    11 joined, 2 left      11 joined, 2 left
                                                      (commit_addr1[5], [7])
T joints split                 62 in 45 nets          64 in 47 nets
=============================  =====================  =====================

The stage's first route_clean pass then inserted 335 diodes (83 antenna
violations; R85: 302 for 59 nets), took out 2 detoured clock nets and 11
signal nets of the report, and its face pass left no pin. Its router
stopped in iteration 0, at 70%:

``[ERROR DRT-1231] Pin u_combine.transport_address\[4\]$_DFF_PN0_/RESET_B
does not have access point``

That flip-flop was sized up by the round's setup repair (sdfrbp_1 to
sdfrbp_2) and its origin moved 0.46 um west, to x = 617.78 um, between two
well taps; its RESET_B net (net19268) was among the round's touched nets,
which the round's own router had routed without the error. A probe of the
pass's database just before its router (the pass's script with the router
replaced by a dump) found no diode, filler or other cell over the
flip-flop. The cause is not traced. The stage left no database, so make
stopped before route_edit and final.

3 The route_edit stage on this route
====================================

``flow/face_edits.tcl`` was run by hand on the round's routed database
(``eco_routed.odb``, before the route_clean passes): it stops with
FLW-0805, since coef_addr1[7] has none of the items that its edit takes
out. In this route coef_addr1[7] leaves its pin at COEF0 by a met4 stub to
a met3-met4 via at x = 914.94 um and runs east by met3 in its own row, the
access that the edit draws; net21610 keeps the met4 run in its row that
the edit takes out. The edits were drawn for R85's route and do not
apply here, as the stage's check is meant to show. Whether the route_clean
passes of a finished route_fix stage would leave face pins at COEF0 or
u_commit was not seen.

4 What R88 shows
================

- ``make`` rebuilds the chain through route_clean from committed files,
  with the earlier runs' figures, on a new machine.
- The route_fix stage is not repeatable across machines: from identical
  figures through ``repair_design``, its setup repair took other endpoints
  (30 against 22); the cause is not traced. The stage's first pass then
  stopped with DRT-1231, which no earlier run met.
- The route_edit stage is tied to R85's route, and R85's route is not
  what make gives here. The block's face joins need a repair that does
  not depend on one route.
- ``.ci/run`` passed 7 of 7 on a clean clone of 73a9105 on this machine.

Picture: ``rebuild_r88.png``, the round's routed database
(``eco_routed.odb``), the last database of R88 with every net routed,
written as DEF, streamed to GDS by the flow's ``def2stream.py`` as the
``eco-gds`` target does, and drawn by ``scripts/gds_picture.py``.

5 DRT-1231: the route_clean passes run the router again
======================================================

In a sandbox on the round's routed database, at 6 threads:

- run A, the stage's first pass as it stands: DRT-1231 at the same pin,
  at the same point (iteration 0, 70%): the stop repeats on its input;
- run B, the same pass with the wires of the flip-flop's six signal and
  clock nets taken out just before its router: iteration 0 ended with
  3,023 violations and iteration 1 with 524, without DRT-1231 (stopped
  there);
- run C, a first form of the retry that read the pin from the run's log
  file: the log was not yet written when the error came back, no pin was
  read, and the pass stopped with FLW-0808 (the retry's own stop on an
  input without a readable pin, seen once);
- run D, a second form (commit 1e487fe): the router's messages captured
  with ``utl::teeStringBegin``, and on DRT-1231 the wires of the pin's
  cell's six nets taken out and the router run again in the same session
  (FLW-0807): iteration 0 of the second run ended with 4,408 violations,
  and the router then stood between 1,402 and 1,414 violations from its
  5th iteration to its 60th, where it was stopped (R85's pass: 2,595 to
  26). Running the router again in the session after its stop does not
  serve;
- run E, the committed form: ``eco/clean.tcl`` appends the DRT-1231 pin
  to a list (``CLEAN_PINS``) before the error stands, and
  ``eco/clean_pass.sh`` runs the pass again from its input while each
  failed run lists one more pin, at most four times; a pass that starts
  with pins listed takes out the wires of their cells' signal and clock
  nets just before its router (FLW-0807), as in run B: the first run
  stopped at the same pin and listed it, and the second run's router
  ended its iterations 0 and 1 with 3,023 and 524 violations, as run B.
  Run E went on to the pass's end: the router 3,023, 524, 436, 135, 74,
  ... 17 by iteration 8, then between 17 and 29, and 26 when it ended
  after 51 iterations (R85's first pass: 2,595 to 26 after 64); the face
  pass joined 9 pins and left 4 (coef_addr1[7] at COEF0, blocked by
  net21610's wire as in R85; coef_addr1[23] at 1,825.0 um, blocked by
  net21680's; commit_addr1[5] and [7] at u_commit), and the met3 row
  pass led 2 of them out and left 2; 8 antenna nets; no signal net
  without a wire. The stage's second pass was not run in the sandbox.

``eco/clean_pass.sh`` was seen to stop on a command that fails without
listing a pin (status 1 after one run) and on one that lists a new pin in
every run (status 1 after five runs).

Both route_clean passes of the route_fix stage and of the ECO use
``eco/clean.tcl``, so the retry serves both. On a route where no
DRT-1231 comes, the passes are unchanged.

6 Not run
=========

- ``make NUM_CORES=8 route-fix`` with the rerun (commit fe52dbb) was
  started in ``build`` and had not ended when this record was written.
- The route_fix stage to its end, route_edit, final, both sign-off
  levels, the own scripts on a final database, the ECO and the hand-off
  views: none ran on this machine.
- The cause of the setup repair's parting and of DRT-1231.
