.. ======================================================================
.. eco_r80.rst
.. Kit-update ECO on R80's final database
.. ======================================================================

==============================================
R80 ECO: the kit-update ECO on R80's database
==============================================

1 Run
=====

``make NUM_CORES=8 eco`` on R80's final database (``runs/route_r80.rst``),
with ``ECO_ROUTE_ITERATIONS=8`` in the environment, at the commit of this
record. ``eco/extract.tcl`` and ``eco/eco.tcl`` ran at 8 threads; the
stage took 1,457 s.

- Input with the updated kit (extracted with the scaled rules): setup
  -1.513 ns at slow, hold -0.455 ns at fast.
- 414 banned instances swapped to allowed cells of the same function.
- repair_design: 924 slew misses, 733 cells resized, 230 buffers in 905
  nets; setup repair: 60 endpoints to +0.003 ns at slow (116 cells sized
  up, 4 cloned); hold repair: 192 endpoints, 77 hold buffers, -0.268 ns
  left at ``u_core_reset_sync.stage1`` (RSZ-0064).
- Legalization of the 1,582 unlocked cells, largest move 204.1 um; the
  tie-cell padding is taken off for the check (``eco/eco.tcl`` gives the
  reason: DPL-0011 on six locked tie cells beside the input's diodes in
  the first start of this run).
- 4,423 touched nets, 4,064 wires removed; face nets FIXED (4 pins joined
  again, 9 left), the router for 9 iterations: 27,326, 11,741, 9,958,
  4,929, 4,010, 3,574, 3,410, 3,276, 3,163; the face pass then joined 9
  pins again and left 4 (commit_addr1[4] to [7] at u_commit, as in R80);
  46,931 untouched wired nets kept and 2,080 rerouted by the router; no
  net with more than one pin and no wire; 50 antenna nets.

An earlier start of the same stage with the router to its own end (64
iterations, the default of ``eco/eco.tcl``) reached the same nine counts
and was stopped after them: each later iteration took two to three
minutes while the count fell by about 4% an iteration, which did not fit
the session. The ECO's routing is therefore unfinished, as in R33.

2 Own checks
============

``make NUM_CORES=8 eco-checks``: no banned instance in the ECO netlist or
the database (COUNT BANNED PASS, 0 of each family); cell area 463,487.0 to
472,430.6 um2, +1.930% against the limit of +3% (AREA GROWTH PASS).

3 Hand-off views
================

``make NUM_CORES=8 handoff-check`` wrote the 11 views from the ECO
database (GDS, LEF, Liberty at ss, tt and ff each in a session of its
own, netlist, SPEF for each corner, SDC of each mode) in 78 s and checked
them: the LEF has the 365 signal pins where the database has them, and 60
met5 supply pins for each rail (30 west, 30 east, up to 1.74 um) at the
60 strap ends of the database (LEF CHECK PASS); the Liberty views' port
slacks read within -3.8 to +4.3 ps of flat timing of the block at every
corner (VIEW CHECK PASS, tolerance 15 ps). The views carry the ECO
database's unfinished routing (section 1) and its sign-off misses
(section 4); they are not a release.

Picture: ``eco_r80.png`` (the ECO's GDS, ``scripts/gds_picture.py``).

4 Sign-off
==========

``make NUM_CORES=8 eco-signoff`` (``signoff/shimoda_ade_eco.toml``, 8
threads, figures in ``runs/signoff.csv``): **SIGNOFF FAIL, 19 groups
passing**; failed rtl, frozen, parasitics and goals, open routing,
antenna, drc, lvs, slack, clocks and electrical.

- routing: the unfinished reroute, about 3,200 router-check markers
  (met1 to met4 shorts 675, 918, 757, 447; met3 and met4 spacing 173 and
  200) and 209 net shorts; DRC 3 of 12 items (m1.2 681, m2.2 303 and
  others); LVS 8 of 10 (7 shorts in the extracted layout, 4,860 faults at
  the SRAMs' edges); 50 antenna nets; R33 on R26's database: 4,993
  router violations.
- slack: setup -5.399 ns at slow (138 endpoints) from u_intake.held_start
  to a clock gate's GATE in u_update, on the unfinished wires; output
  setup -0.844 ns at push_data[44]; every hold item passes.
- electrical: slew on 1,976 pins and capacitance on 47 at slow, worst
  u_slice2/wire23422 (372.4 fF), nets of the unfinished reroute.
- clocks: port skew 2.421 ns at slow (206 of 549), clock-pin slew 642.4
  ps at typical.
- parasitics: net17364, as on the block level.
- frozen: 573 placement changes against 389 that the configuration's
  except list allows, and 16 of its names match no change: the list was
  written for the ECO on R26's database and is not yet written again for
  R80's.
- goals: cell area 472,430.6 um2 against the goal of 441,502.9 um2,
  which was 3% over R26's input; the goal is set with this record to 3%
  over R80's input (477,391.6 um2), which the own check measures at
  +1.930%; the sign-off run above read the earlier figure.
- rtl: passes; its pending row (R26's database predating the value
  slices) is to be removed.

5 Not run or not met
====================

- The ECO's router to its own end (section 1), and an antenna repair in
  the ECO.
- The frozen table's except list for R80's database.
- ``signoff run ... --release`` and the tag: the block is not signed off.
