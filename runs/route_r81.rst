.. ======================================================================
.. route_r81.rst
.. Route R81: met3 row exits at the turned SRAMs' faces
.. ======================================================================

======================================================================
R81: met3 row exits at the turned SRAMs' faces
======================================================================

R81 reruns R80's route_repair, route_clean and final stages
(``runs/route_r80.rst``) with one change. R80's LVS short and its nine
router-check markers lay at u_commit's east face (x = 458.8 um): the
router's wire of commit_addr1[4] runs down the first met4 track outside
the face, across the rows of commit_addr1[5] to [7], so the face repair
(``flow/face_access.tcl``) found no met4 run for those three pins, and
their own router access stayed (a short of [5] with [4], met3 spacing
and a met3 short to the macro's obstruction).

``flow/face_rows.tcl`` now runs after the face repair's last pass in each
route_clean pass. A face pin that the repair leaves is led out by met3 in
its own row: a met3-met4 via on the pin, placed as far out as the met3
obstruction's spacing allows (0.13 um inside the face), and met3 along
the row to the far end of the net's met3 wire in that row. The net's
met3 and met4 shapes between the face and that wire are taken out when
nothing else of the net hangs on them, and the new shapes are checked
against the other face pins and the nearby nets' met3 and met4 shapes at
spacing. The pitch of the face pins (0.68 um) equals the met3 pitch, so
neighbouring row exits stand 0.38 um apart.

1 Run
=====

``make NUM_CORES=8 final`` at commit 65f2d4c. The route_repair stage ran
again because the flow's reports folder had lost its report since R80
(the route_clean stage reads it); its stamp was cleared by hand and it
reached R80's figures again (22 router violations at its end, 2,969 s).
Route_clean took 1,960 s and final 144 s.

- Route_clean pass 1: 54 antenna nets, 742 diodes; the router 3,480 to
  44 after 64 iterations, as in R80; the last face pass leaves 3 pins,
  and one of them (commit_addr1[7]) gets a row exit.
- Pass 2: the report's 9 nets routed again, the router 130 to 12; the
  last face pass leaves 4 pins, and 3 of them (commit_addr1[5] to [7])
  get row exits. Left: net21324 at COEF1's east face (x = 1369.6 um,
  y = 424.66 um), whose wire has no met3 in the pin's row. No signal net
  is without a wire; 9 antenna nets.

The router's own report (12 violations) is written before the face
passes, so it still names the three u_commit pins and two COEF1 nets
that those passes join cleanly afterwards.

Close-up of u_commit's east face (``route_r81_commit_face.png``,
``scripts/gds_picture.py`` with a window of 452 to 468 by 419 to 431 um):
the SRAM's met4 pins enter from the left, commit_addr1[4] leaves its pin
on met4 and turns down the first track outside the face, and the three
pins below it leave by met3 (green) in their own rows.

A second method for a net without a met3 wire in the row (take out the
met4 shapes at the face and run met3 along the row and across to the
point where they met the rest of the net) was tried on net21324 in a
sandbox. Its met3 jog came within spacing of net21378's met3, and the
method was not committed.

2 Sign-off
==========

``signoff run signoff/shimoda_ade.toml -j 7 --record`` on R81's results
(figures in ``runs/signoff.csv``): **SIGNOFF OPEN, 23 groups passing**;
open routing, antenna, parasitics, slack, clocks and electrical, each
under its pending row. The pending row of lvs is removed with this
record. The timing, antenna, parasitic and electrical figures equal R80's,
since only face wires changed.

=============  ===============================  ===============================
Group          R80                              R81
=============  ===============================  ===============================
drc            clean (its stale pending row     clean
               failed the group)
ir             0.70% (its stale pending row     0.70% on VDD and VSS
               failed the group)
lvs            9 of 10: one short,              clean, 10 of 10
               commit_addr1[4] with [5]
routing        9 markers at u_commit's east     2 met4 spacing markers,
               face                             net21324 with COEF1's
                                                obstruction
antenna        9 nets (worst 915.90 on met2)    same
parasitics     1 partial net (net17364)         same
slack          setup -0.704 ns (52), hold       same
               -1.190 ns slow (14)
clocks         slew 592.13 ps, port skew        same
               2.157 ns (167 of 549)
electrical     slew on 2,035 pins at slow       same
=============  ===============================  ===============================

The slew misses at slow were sorted by pin: 779 are antenna diode pins,
139 clock buffer, clock gate and register clock pins, and 1,113 other
data pins, all but 10 at 0.9 ns or less. The worst two (1.733 ns) are the
inputs of clkbuf_leaf_28 and delaybuf_94 on delaynet_95_core_clk, whose
clkbuf_16 driver and three clkbuf_16 sinks lie within 570 um of each
other while its routed wire is 2,705 um long (1,041 um on met2, 542 um on
met1, 709 um on met3, 413 um on met4), with 538 fF and 3.4 kohm
extracted. Neither repair of the flow touches clock nets, so such a
detour stays.

The worst hold path (u_combine.g_port0[1].csb to u_acc1's csb0, -1.190
ns at slow) has the same cause. At slow the register's clock arrives at
4.98 ns and the SRAM's clk0 at 8.44 ns, through delaybuf_97 to _95 and
clkbuf_leaf_28, whose delay on that net is 1.73 ns:

::

      3  562.1323    0.6365    0.7347    5.1414 ^ delaybuf_95_core_clk/X
      2   86.1080    0.1835    1.7264    6.8678 ^ clkbuf_leaf_28_core_clk_root/X
                     0.0944    0.0027    8.4446 ^ u_acc1.u_macro/clk0
                                         8.3913   data required time
                                        -7.2013   data arrival time
                                        -1.1899   slack (VIOLATED)

A scan of R81's routed clock nets finds 17 whose wire is more than
twice the half perimeter of their pins. In a sandbox on the route_clean
database (not committed), their wires were taken out with the face nets
written FIXED, the design routed again globally, and the router run for
21 iterations (421, 42, 28, 4, then 2 violations). The three nets of the
SRAM branch came out about half as long:

============================  ==========  ==========  ====================
Net                           Before um   After um    Pins' half perimeter
============================  ==========  ==========  ====================
delaynet_95_core_clk          2,704.8     1,443.4     796.7
delaynet_96_core_clk          2,168.2     862.0       726.0
delaynet_97_core_clk          2,366.2     1,116.5     882.6
clknet_1_0_0_core_clk_root    800.1       448.7       393.9
============================  ==========  ==========  ====================

Routing the detoured clock nets again in the route_clean stage is the
next fix to try for both misses. It was not timed or signed off here.

3 Own scripts on the final database
===================================

Run on R81's final database (``build/final/6_final.odb``), each script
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
``scripts/report_placed_timing.tcl``      fail: 2 of 224 dout nets over 15 fF, the same two as
                                          in R80 (25.79 fF at u_acc2.u_macro/dout1[17])
``scripts/check_floorplan.tcl``           pass, every item, scan_enable included
========================================  ======================================================

The floorplan check's scan-enable item failed on R80 (562 flip-flops).
The cause was the check itself: its trace back to scan_en crossed only
buffers and inverters, and the hold repair had put a delay cell
(dlygate4sd3_1, hold22479) into lane 10's branch of the scan enable's
tree. The trace now crosses delay cells too, passes on R80's and R81's
final databases, and a new negative case (one scan enable tied to its
flip-flop's data net) fails it.

Pictures: ``route_r81.png`` (R81's final GDS), ``route_r81_commit_face.png``
(u_commit's east face), ``placement_r81.png`` (the final database's cells
and bands, ``scripts/layout_picture.py``).
