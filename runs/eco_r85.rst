.. ======================================================================
.. eco_r85.rst
.. Kit-update ECO on R85's final database
.. ======================================================================

==============================================
R85 ECO: the kit-update ECO on R85's database
==============================================

The ECO's reroute on R80's and R81's databases stayed unfinished: after
nine router iterations 3,163 and 3,058 violations, most of them shorts
with the ACC and COEF macros' obstructions on long nets that the
incremental global route had led over the macros (``runs/eco_r81.rst``).
This record traces that to its cause and changes the ECO's route, which
the block's own repair after routing (route_fix, ``runs/route_r85.rst``)
shares.

1 Cause
=======

Runs on R82's final database, each the ECO's own script
(``eco/eco.tcl``) up to its global route, counting the touched nets
whose new guides lie over a macro's interior (3 um inside its edge):

- ``make eco`` with routing obstructions over the macros' interiors on
  met3 and met4 (``flow/macro_keepout.tcl``): the router 28,039, 11,209,
  9,306, 4,474, 3,288, 2,939, 2,601, 2,348, 2,268 in nine iterations;
  of the 2,268 markers 2,252 lay inside a macro or on its edge (820 on
  the new obstructions, 1,006 at ACC0 and ACC1), 16 outside.
- The global route of the 4,269 touched nets with the flow's capacity
  reductions: 226 nets with guides over a macro's interior; with no
  reduction: 146; with 50 congestion iterations in place of 10: 226;
  with every net's old guides deleted first: 210 (130 with no
  reduction). The global router counts the routed wires of the other
  nets as used capacity, finds the channels full, and takes the shorter
  overflow across a macro.
- With every signal wire detached from its net during the global route
  and attached again after it (the touched nets' wires destroyed): 23
  nets, those of face pins, and the router 30,178, 13,018, 11,741,
  2,464, 583, 268, 108, 57, 27 in nine iterations. The global route then
  sees no congestion and puts the touched nets mostly on met1 and met2,
  and the detailed router finds room around the other wires.

``eco/eco.tcl`` now detaches the wires for its global route, holds the
macros' interiors closed on met3 and met4 until its router has
finished, and lets the router run twenty iterations. The route_clean
passes after it (``ECO_CLEAN_PASSES``, now on by default) take the
report's nets again and repair antennas.

2 Run
=====

``make NUM_CORES=8 eco`` on R85's final database at the commit of this
record.

- ``eco/extract.tcl``: the input's setup at slow in the ECO's own view
  (OpenRCX, the flow's SDC) -1.298 ns with the released rules, where
  sign-off reads -0.182 ns on the same database (the difference is not
  traced), and -1.752 ns with the updated ones.
- ``eco/eco.tcl``: 1 delay cell taken out of a path that misses setup;
  403 banned instances swapped (R81: 414; R85's route_fix round had
  resized some); the 470 nets of the turned SRAMs' pins kept from
  buffering; repair_design 1,332 slew misses (1,025 cells sized, 273
  buffers in 406 nets); setup repair 32 endpoints (44 cells sized, 3 pin
  swaps, 1 clone) to 0.000 ns in the round's own view; hold repair 33
  endpoints, 12 buffers (-0.115 ns left at u_core_reset_sync.stage1 in
  the round's view, RSZ-0064); 6,389 touched nets, 6,039 wires removed;
  the router 42,447, 18,211, 16,663, 4,179, 1,271, 261, 144, 96, ... 68
  after 20 iterations (R81's ECO: 3,058 after nine); the face passes
  join 37 pins and leave commit_addr1[5] and [7] at u_commit's east
  face, next to commit_addr1[4]; 50 antenna nets; no net without a wire.
- route_clean pass 1 (``eco/clean.tcl``): 161 diodes for 50 antenna
  nets; 3 detoured clock nets and the report's 35 nets taken out (38);
  the router 1,556, 292, 232, 112, 83, ... 71 after its 40 iterations
  (``ECO_CLEAN_ITERATIONS``); the face passes leave 4 pins
  (coef_addr1[7] at COEF0, coef_addr1[23] at COEF2, commit_addr1[5] and
  [7] at u_commit), of which ``flow/face_rows.tcl`` leads one out by
  met3; 4 antenna nets; no net without a wire.
- route_clean pass 2, to the router's end, was still running when this
  section was written, and the session's end stopped it (section 4 runs
  the ECO again to its end). Its database, the ECO
  database, netlist and GDS, ``make eco-checks``, ``make
  frozen-except``, the ECO's sign-off and the hand-off views were not
  made on R85.

3 Own check on the first pass's database
=========================================

``scripts/area_growth.py`` on R85's final database and pass 1's
database: 474,782.9 to 484,661.1 um2, +2.081% against the limit of +3%
(AREA GROWTH PASS). The banned-cell count needs the ECO netlist, which
was not written.

4 Second run, to views and sign-off
===================================

The ECO ran again on a copy of R85's final database, with the ECO
scripts of commit 9ef977a (``eco/finish.tcl`` after the second pass),
since R86 (``runs/route_r86.rst``) ran in ``build`` at the same time:
``make NUM_CORES=6 eco-run eco-gds`` with ``FINAL_DB``, ``RESULTS`` and
``ECO_OUT`` pointed at the copy and at a folder of its own.

- ``eco/eco.tcl``: as in section 2 (1 delay cell out, 403 swaps,
  repair_design 1,332 slew misses, 1,025 sized, 273 buffers; setup 32
  endpoints, 44 sized, 3 pin swaps; hold 33 endpoints, 12 buffers,
  RSZ-0064; then repair_design again after the hold repair, 159 slew
  misses, 1 buffer; 6,391 touched nets); the router 42,700, 18,187, 16,794,
  4,410, 1,128, 413, 199, 97, ... 68 after 20 iterations; the face
  passes left commit_addr1[5] and [7], of which ``flow/face_rows.tcl``
  led [7] out by met3.
- route_clean pass 1 (40 iterations): 221 diodes for 62 antenna nets,
  39 nets taken out, the router 2,054 to 67; the face passes left
  coef_addr1[7], coef_addr1[23] and commit_addr1[5] (blocked by
  net21610, net21680 and commit_addr1[4]).
- route_clean pass 2 to the router's end (64 iterations): 124, 73, 67,
  ... 58; its face passes left only commit_addr1[5]. Then
  ``eco/finish.tcl``: round 1 laid 59 diodes for the 5 antenna nets and
  took out commit_addr1[5]'s wire, and its router left 114 violations
  after 10 iterations; round 2 took out commit_addr1[5]'s and
  commit_addr1[4]'s wires, and the router ended in a segmentation
  fault. No database.
- Pass 2 again from pass 1's database, held to 20 router iterations and
  without the finishing rounds (12 threads, the settings that the
  Makefile now gives): 124, 73, 67, ... 65 after 20 iterations; the
  face passes left commit_addr1[5] alone (65 of pass 1's 67 router
  markers lay on nets of the SRAMs' pins, where the face pass lays the
  joins); 5 antenna nets; no net without a wire.
- ``eco/write_views.tcl`` (12 threads) and the GDS (``make eco-gds``).

Own checks (the commands of ``make eco-checks`` on these files):
``scripts/count_banned.py`` 0 banned cells in the netlist (53,634 cells)
and the database (COUNT BANNED PASS); ``scripts/area_growth.py``
474,782.9 to 484,818.7 um2, +2.114% (AREA GROWTH PASS).
``scripts/frozen_except.py`` wrote the frozen except list again from
this ECO: 68,917 cells in the input, 1,041 moved, 1 removed, 1,042
names.

Hand-off views (``handoff/run.sh`` and ``handoff/check.sh`` with
``HANDOFF_DB`` at this ECO's database and ``BUILD`` at a folder of its
own, 3 threads): 11 views; LEF CHECK PASS; VIEW CHECK PASS, the
Liberty views within -5.1 to +4.5 ps of flat timing at every corner
(tolerance 15 ps). Each corner's timing view is written in a session of
its own (``handoff/timing_model.tcl``).

5 ECO sign-off
==============

``signoff run signoff/shimoda_ade_eco.toml -j 14`` with ``start`` at
the copy of R85's final database and ``eco`` at this ECO's folder,
``--record``. A run of the layout groups before it (``--only
routing,antenna,drc,lvs,parasitics,slack,clocks,electrical,frozen,goals``)
found DRC, LVS and parasitics passing, whose pending rows from R81's
ECO were then taken out, and the other rows written for this ECO.

SIGNOFF OPEN shimoda_ade_eco: 25 groups pass (R81's ECO: 22), among them DRC, LVS, parasitics, frozen (1,042 changes allowed), goals and IR; open:

- routing: 2 met4 spacing markers between commit_addr1[5] and u_commit's
  obstruction (458.3 um, y = 423.30 and 423.51 um);
- antenna: 5 nets (feedthrough_0_8_column on met2, 796.88 against 400;
  feedthrough_0_3_column, 541.26; net20667 on met3, 2,983.14 against
  2,773.88; and 2 more);
- slack: setup -0.612 ns at slow (41 of 11,000 endpoints) from
  u_regs/win_group[1] to u_sched.win_rdata[30]; every hold item passes;
- clocks: port registers 0.804 ns from the mean at slow (72 of 549),
  clock-pin slew 625.08 ps at typical (57 of 5,136 pins);
- electrical: slew on 803 pins at slow (74 typical, 4 fast), worst
  1.733 ns; capacitance passes.

6 Not run or not met
====================

- The ECO's router check: commit_addr1[5] at u_commit's east face, as on
  the block.
- 5 antenna nets; setup -0.612 ns at slow with the updated kit (41
  endpoints); port registers 0.804 ns from the mean at slow; clock-pin
  slew 625 ps at typical (57 pins); slew at slow on 803 pins. Each has
  its row in ``signoff/pending``.
- The finishing rounds (``eco/finish.tcl``) do not serve yet: the second
  round's router crashed.
- The ECO ran on a copy of R85's final database beside ``build``, so its
  stage stamp in ``build`` is not written; ``make eco`` on R85's final
  database gives the same commands.

Picture: ``runs/eco_r85.png`` (``scripts/gds_picture.py`` on the ECO's
GDS).
