.. ======================================================================
.. route_r80.rst
.. Route R80: repair after global routing, antenna diodes, face spacing
.. ======================================================================

======================================================================
R80: repair after global routing, antenna diodes, face spacing
======================================================================

R80 rebuilds the block from this record's commit in a new build folder
(the machine's earlier build folders were gone), at 8 threads, with four
changes drawn from R79's sign-off (``runs/route_r79.rst``):

1. **Repair after global routing** (``flow/global_route.tcl``). The
   flow's stock repair after global routing (repair_design, then setup
   and hold repair on the global route's parasitics, each followed by
   legalization and an incremental route) runs again. R79 had no repair
   after the tree stage, and its sign-off found 19 capacitance misses, a
   clock-pin slew of 1,903.5 ps, setup -3.355 ns and hold -0.994 ns. The
   incremental routes now take three iterations each (the stage's
   wrapper), where R73's took the router's 50 and ran over 38 minutes.
2. **Antenna diodes before the router's continuation**
   (``flow/route_repair.tcl``): the route_repair stage inserts diodes on
   the route stage's wires at a ratio margin of 30%, before the face
   repair writes any net FIXED, and the router then runs to its own end.
   The route_clean stage runs a second round on the nets still over the
   ratio, before its face pass, with the fill cells taken out and placed
   again (``flow/route_clean.tcl``).
3. **Face runs against other nets** (``flow/face_access.tcl``): every run
   that the face repair lays is checked at met4 spacing against the met4
   shapes of the nets near the turned macro (R79's m4.2 marker and two
   router-check misses came from two neighbouring pins' runs), a second
   track outside the face is tried, and a run that passes over another
   pin of its own net is split at that pin's centre line, so that the
   wire has a point inside the pin (R79's two partial nets).
4. **Feed points of the revised grid** (``signoff/shimoda_ade.power.toml``,
   ``make power-sources``): generated again from the IR script's source
   files of this build's grid. The IR script now writes both rails'
   source files before it analyses either.

1 Run
=====

``make NUM_CORES=8 final`` from this record's commits (c692fd8 for the
stages up to route_repair, ec21998 for route_clean's two passes), in a
new build folder. Stage times at 8 threads: synthesis 36 s, floorplan
18 s, placement 596 s, clock tree 86 s, global route 943 s, route 2,248
s, route_repair 3,055 s for its hook, route_clean 2,187 s (both passes),
final 130 s.

Global route stage (the repair after global routing, on the global
route's parasitics):

- the first global route leaves 1,259 of overflow (as R75 and R79);
- repair_design: 716 slew and 4 capacitance misses, 485 buffers in 695
  nets, 636 cells resized (193 s);
- setup: 68 endpoints, WNS to +0.009 ns (40 buffers, 80 cells sized up);
- hold: 971 endpoints, from -1.522 ns to -0.143 ns at
  ``u_core_reset_sync.stage1`` (RSZ-0064: not every hold check within
  the margin);
- each incremental route 16 to 25 s; the stage's report: WNS -0.13 ns,
  TNS -0.65 ns on global-route parasitics.

Route stage, violations after each of its ten iterations: 40,146,
21,546, 20,817, 6,476, 2,626, 1,640, 1,367, 1,205, 1,090, 1,014, 1,003.

Route_repair stage:

- antenna check on the route stage's wires: 580 nets, 652 pins; the
  repair found 939 violations at its margin and inserted 2,856 diodes;
- face repair: 432 face pins, 228 joined again (467 shapes taken out),
  6 left (runs within met4 spacing of another net's wire, or a join too
  deep in the face);
- the router's continuation to its end (64 iterations): 15,480, 3,490,
  3,230, 1,131, 555, ... 349 (iteration 13), 207 (23), 114 (27), 64 (33),
  31 (38 to 45), 22 (47 to its end);
- the last face pass: 5 joined, 4 left; 54 antenna nets.

Route_clean stage, pass 1: 54 antenna nets, 742 diodes (fill taken out
and placed again), 8 nets of the report taken out, the router 3,480,
656, 551, 218, ... 47, 44 after 64 iterations; 9 antenna nets. Pass 2
(no diodes): 9 nets of pass 1's report (44 markers) taken out, the
router 130, 18, 15, 13, 12 and 12 to its end; the last face pass leaves
4 face pins (commit_addr1[5] to [7] at u_commit's west face, net21324 at
COEF2); 9 antenna nets, no signal net without a wire.

Record of the build folder: a ``make NUM_CORES=6 eco`` started after the
final stage found every stage stamp changed (the stamps count the thread
count), restarted synthesis and emptied the flow's results folder before
it was stopped (synthesis and floorplan had run again). The results were
restored from the stage folders' copies, the synthesis, floorplan and
placement stamps were written again by ``scripts/run_stage.sh`` with a
command that does nothing (the placement stamp equals the one that the
clock-tree stage recorded as its predecessor, so the chain is the
original one), ``5_route.sdc`` was written again from the flow's SDC
after the tree (``set ::clock_tree_built 1``, propagated clocks), and
the final stage's flow steps ran again: its database is byte for byte
the stage's copy. The synthesis netlist that sign-off reads is that of
the restarted synthesis of the same RTL; sign-off's equivalence check
proves it against the final netlist (6 of 6 items).

2 Sign-off
==========

``signoff run signoff/shimoda_ade.toml -j 7 --record`` on R80's results
(figures in ``runs/signoff.csv``): **SIGNOFF FAIL, 20 groups passing**;
failed ir, drc and lvs, open routing, antenna, parasitics, slack, clocks
and electrical.

=============  ===============================  ===============================
Group          R79                              R80
=============  ===============================  ===============================
drc            3 of 4, m4.2 once at COEF0       clean (fails only because its
                                                pending row is still listed)
ir             stops: feed points on no wire    clean: 0.70% worst drop on VDD
                                                and VSS from the 60 feed points
                                                of each rail (fails only
                                                because its pending row is
                                                still listed)
lvs            clean                            9 of 10: one short,
                                                commit_addr1[4] with [5]
routing        2 met4 spacing misses (COEF0)    9 markers at u_commit's west
                                                face, commit_addr1[4] to [7]
antenna        620 nets                         9 nets (worst 915.90 on met2)
parasitics     2 partial nets                   1 partial net (net17364)
slack          setup -3.355 ns (99), hold       setup -0.704 ns (52), hold
               -0.994 ns typical (453)          -1.190 ns slow, -0.685 ns
                                                typical (14), all into u_acc1's
                                                csb0
clocks         slew 1,903.5 ps, port skew       slew 592.13 ps, port skew
               2.133 ns (208 of 549)            2.157 ns (167 of 549)
electrical     19 capacitance misses, slew      capacitance passes; slew on
                                                2,035 pins at slow (clock leaf
                                                and delay buffers' inputs,
                                                1.733 ns)
=============  ===============================  ===============================

The pending rows of ir and drc are removed with this record. The own
band check on the final database: densest 50 um bins 95.1% north, 85.7%
west column, 87.1% middle band (fail; R79 88.2%, 82.3%, 73.8%): the
diodes (3,598) and the repair's buffers land in the bands.

The face pins left: the router's wire of commit_addr1[4] runs on the
first met4 track outside u_commit's west face across the rows of
commit_addr1[5] to [7]; the face repair keeps that wire (outside the
face it is clean) and writes the net FIXED, so no run of [5] to [7]
reaches its pin at met4 spacing and the router, which does not move a
FIXED net, leaves the three pins with its own access (a short between
[4] and [5], met3 and met4 spacing to the macro). A repair that frees
the blocking net, or lays the four pins' runs on nested tracks, is not
yet written.

3 Own scripts on the final database
===================================

Run on R80's final database (``build/final/6_final.odb``), each script
directly, with the environment that ``make signoff`` gives it:

========================================  ======================================================
Script                                    Result
========================================  ======================================================
``scripts/run_xprop.sh``                  pass
``scripts/scan_shift.sh``                 pass, 9 of 9 chains flush
``scripts/ir_drop.tcl``                   pass: 12.10 mV (0.76%) on VDD, 12.60 mV (0.79%) on
                                          VSS at 1.60 V and 99.3 mW, from the 60 feed points
``scripts/report_clock_skew.tcl``         fail at slow: 17 of 535 core_clk port registers over
                                          0.5 ns, worst -0.522 ns (lane 9), on estimated
                                          parasitics; pass at fast
``scripts/report_bands.tcl``              fail: 95.1% north, 85.7% west column, 87.1% middle
``scripts/report_placed_timing.tcl``      fail: 2 of 224 dout nets over 15 fF,
                                          u_acc2.u_macro/dout1[17] (112.3 um, 25.79 fF) and
                                          dout1[29] (97.1 um, 22.53 fF)
``scripts/check_floorplan.tcl``           fail: scan_enable, 562 flip-flops whose scan enable
                                          the script does not trace to scan_en; a trace by hand
                                          of one of them (g_lane[10].u_lane/first) reaches
                                          scan_en through eight buffers of the repairs, so the
                                          cause is not yet found; every other item passes
========================================  ======================================================

Pictures: ``route_r80.png`` (R80's final GDS, ``scripts/gds_picture.py``),
``placement_r80.png`` (the final database's cells and bands,
``scripts/layout_picture.py``).
