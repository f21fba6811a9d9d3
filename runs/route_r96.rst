.. ======================================================================
.. route_r96.rst
.. Routes R96 and R97: clock edits for the port registers in the
.. route_trim stage
.. ======================================================================

==========================================================================
R96 and R97: clock edits for the port registers
==========================================================================

R95 (``runs/route_r94.rst``) left the port registers of core_clk
0.796 ns from the mean clock arrival at slow (R90: 0.676 ns; the
specification's limit 0.5 ns), and the ECO on R95 0.844 ns (ECO on R90:
0.805 ns). This record gives the cause in the tree, the trials, and the
layouts R96 and R97, both from R93's route_fix database through the
route_trim stage with the clock edits of ``eco/port_skew.tcl``
(``ECO_PORT_SKEW = 1``), route_edit and final. Every stage before
route_trim is up to date by its content stamp.

1 Cause
=======

Clock arrivals at slow on R95's final database with sign-off's
parasitics (``clock_arrival`` as sign-off measures it; a scratch script
walked each register's clock path up the tree):

- The 157 registers below delaybuf_101_core_clk, 100 of them port
  registers, stood +0.572 to +0.796 ns from the mean (5.528 ns): the
  push_data registers behind the output clock gates 2, 3, 4 and 7
  (leaves 26, 28, 29, each gate behind a delay buffer of its own:
  u_push/delaybuf_99, delaybuf_93, u_push/delaybuf_88) and the operand
  registers of lanes 7, 9, 10 and 11. Their path runs through four of
  the tree's delay buffers in a row below clkbuf_3_3_0 (delaybuf_103,
  104, 102, 101; 0.40 to 0.49 ns each).
- u_push/push_valid stood at +0.674 ns on clkbuf_leaf_71_core_clk_root_regs,
  the last leaf of the SRAM-side tree, whose path runs through eight
  delay buffers (delaybuf_170 to 177).
- The 17 operand registers of lane 19 stood -0.675 to -0.681 ns, below
  clkbuf_leaf_38 and their clock gate, the earliest port registers.
- Taking delaybuf_101 out alone would have cost the paths into
  push_data[59] about 0.4 ns of setup, through the delay cell
  u_push/hold23486 (1.16 ns at slow), which the hold at push_data[59]
  no longer needed (hold slack 2.94 ns at slow on R95).

2 Trials
========

On R95's final database, then R96's, at each corner with sign-off's
parasitics (scratch scripts, not committed):

=====  ==========================================================  ==========================================
Trial  Edits                                                       Result at slow
=====  ==========================================================  ==========================================
A      delaybuf_101 out; push_valid to leaf 28's net; a clkbuf_2   0.558 ns (u_intake.held_track[0]);
       at lane 19's operand gate; edited nets without wires        push_valid -0.720 ns; push_data[59]
                                                                   setup -0.221 ns from push_beat[0]
B      as A with push_valid behind a clkbuf_2 of its own on        0.558 ns; push_valid -0.550 ns, lane 19
       leaf 28's net                                               -0.502 ns; hold unchanged at every corner
C      on R96's final database: delaybuf_100, delaybuf_93,         0.545 ns (u_intake.held_track[0]); lane
       u_push/delaybuf_88, u_push/delaybuf_99 out; edited nets     6 and push_data within 0.45 ns; hold at
       estimated from the placement, the rest extracted            fast -0.098 ns at g_lane[8]
                                                                   multiplicand[6], left to the round's
                                                                   hold repair
=====  ==========================================================  ==========================================

A net whose pins change loses its extracted parasitics in these trials;
trials A and B left the edited nets without wires, and R96 shows what
that missed (2.1 below). Trial C estimated the edited nets from the
placement and read the rest from sign-off's extraction.

The reset input's bound in the ECO (0.035 ns short at slow through the
delay cell hold21259) was tried on the ECO on R95's database with
sign-off's parasitics, each delay master in place of hold21259 in turn:
dlygate4sd3_1 (the one laid) leaves the bound at -0.036 ns; every
smaller delay cell, clkdlybuf4s50_1 the nearest, meets the bound
(+0.407 ns) but leaves hold at fast at u_core_reset_sync.stage1
(-0.004 ns) and removal at slow in mode shift at u_sched.burst_counts
(-0.010 ns) short. No master meets all three; the cell stays as it is.

3 R96: edits 1 to 3
===================

``make NUM_CORES=8 final``, the route_trim stage with edits 1 to 3 of
``eco/port_skew.tcl`` (delaybuf_101 out, push_valid behind a clock
buffer of its own on leaf 28's net, lane 19's operand gate behind a
clock buffer of its own).

=============  ========  ==================================================
Stage          Seconds   Figures
=============  ========  ==================================================
route_trim     1,764     edits in the round's view: 0.835 ns at the input
                         (R93's route_fix database, the flow's SDC),
                         0.715 after delaybuf_101, 0.698 after push_valid
                         (clkbuf_2), 0.581 after lane 19
                         (clkdlybuf4s15_1); setup at slow -0.470 ns after
                         the edits; hold23486 taken out (0.639 ns of
                         room); setup -0.114 ns after the repair, capture
                         buffers at commit_din0[20] and [22] as in R95;
                         114 touched nets; the router 14 after 20
                         iterations; route_clean passes as in R95
route_edit     250       0 router violations; no face pin left
final          159       --
=============  ========  ==================================================

``signoff run signoff/shimoda_ade.toml -j 6 ... --record``: **SIGNOFF
OPEN**, 26 groups passing, open antenna (net20764), clocks, electrical.
Setup +0.054 ns at slow (push_ready to u_push/commit_din0[23]), hold
+0.022 ns. Port skew 0.673 ns at slow (73 of 545 over) at
g_lane[6].u_lane/first, +0.673 ns.

3.1 What R96 showed
-------------------

With delaybuf_101 out, delaybuf_102 drives the three leaves of
delaybuf_101 as well, and its own delay rose: every register below it
came about 0.22 ns later than on R95. The push_data registers came to
+0.59 to +0.64 ns (R95 +0.77 to +0.80), lane 6's operand registers,
below leaf 25 and delaybuf_100, from +0.45 to +0.67 ns; push_valid
-0.172 ns, lane 19 -0.335 ns, u_intake.held_track[0] +0.541 ns. Trials
A and B had left the merged net without wires and missed this. R96's
own checks: clock report (estimated parasitics) 0 of 535 port registers
over 0.5 ns at slow and fast (R95: 49 of 535 over at slow); the other
checks as on R95.
R96's database was replaced by R97's; the ECO on R96 (``runs/eco_r97.rst``)
ran to its end.

4 R97: edits 1 to 4
===================

``make NUM_CORES=8 final`` with the script as at commit 2930c5f, edit 4 added:
the delay buffers of four clock gates taken out (delaybuf_100 of lane
6's operand gate, delaybuf_93 of output gate 4, u_push/delaybuf_88 of
output gates 7 and 3, u_push/delaybuf_99 of output gate 2), as trial C.

=============  ========  ==================================================
Stage          Seconds   Figures
=============  ========  ==================================================
route_trim     1,416     edits in the round's view: as R96, then 0.592 ns
                         at push_valid (-0.592) after edit 4; setup at
                         slow -0.510 ns after the edits; hold23486 and
                         hold23280 taken out (0.741 and 0.720 ns of
                         room); setup -0.114 ns after the repair, hold
                         +0.223 ns at slow and +0.051 ns at fast; capture
                         buffers at commit_din0[20] (-0.114 to +0.196 ns)
                         and [22] (-0.015 to +0.293 ns), both
                         clkdlybuf4s18_1; 136 touched nets (3 by their
                         pins), 290 untouched nets rerouted; the router
                         1,411, 455, 327, 96, 63, 17 ... 14 after 20
                         iterations; route_clean pass 1: 2 antenna nets,
                         40 diodes, 3 detoured clock nets, the router
                         261 ... 5; pass 2: 2 markers in the report, 4
                         nets, the router 93, 12, 13, 2, 0
route_edit     252       net20764 along its guides, 0 router violations;
                         no face pin left; 2 stubs widened
final          121       --
=============  ========  ==================================================

Picture: ``route_r97.png`` (R97's final GDS).

4.1 Sign-off of R97
-------------------

``signoff run signoff/shimoda_ade.toml -j 6 ... --record``: **SIGNOFF
OPEN**, 26 groups passing, three open (antenna, clocks, electrical).

================  ==================================  ==========================
Check             R97                                 R95 / R90
================  ==================================  ==========================
setup, slow       +0.072 ns, push_ready to            +0.060 / +0.146 ns
                  u_push/commit_din0[23]
hold              +0.021 ns (fast, snap_data[70] to   +0.023 / +0.035 ns
                  g_lane[8] multiplicand[6])
routing, DRC,     pass                                pass / pass
LVS
antenna           1 net: net20764 on met4             1 / 2 nets
                  (3,828.23 against 3,236.16)
port skew, slow   0.543 ns at u_intake.held_track[0]  0.796 / 0.676 ns
(mode func)       (+0.543 ns; 24 of 545 over 0.5 ns)
port skew,        0.320 and 0.210 ns, pass            0.459 and 0.289 ns
typical, fast
port skew, shift  0.668 ns at u_chain1/unloading      0.796 ns (limit 1.2)
                  (limit 1.2 ns), pass
clock-pin slew,   452.74 ps (32 pins)                 455.41 / 574.14 ps
typical
slew              482 pins at slow, 108 at typical    482, 108 / 504, 66
cell area         475,943 um2                         475,989 / 474,633 um2
power             107.65 mW                           107.71 mW / --
================  ==================================  ==========================

The 24 port registers still over 0.5 ns at slow are
u_intake.held_track[0..4], held_start and held_valid (+0.51 to
+0.54 ns, leaves 50 and 57 of the SRAM-side tree) and lane 9's 17
operand registers (+0.51 to +0.52 ns, leaf 26). Lane 6's operand
registers stand at +0.46 ns, push_data at +0.41 ns, push_valid at
-0.165 ns, lane 19's operand registers at -0.33 ns, and the earliest
port registers are lane 18's at -0.474 ns.

4.2 Own checks on R97
---------------------

The own checks' make targets on R97's final database
(``CHECK_STAGE=routed`` and the other database variables, as in ``make
signoff``):

=====================  ======  ===============================================
Check                  Exit    Result
=====================  ======  ===============================================
run_xprop.sh           0       XPROP PASS
check-floorplan        2       placed (R92's placement): utilization 45.8%
                               against 45%
check-floorplan        0       routed: pass
bands                  2       89.1% north, 86.6% west column, 83.0% middle
ir                     0       VDD 0.79%, VSS 0.84% (limit 3%)
clock-report           0       estimated parasitics: 0 of 535 port registers
                               over 0.5 ns at slow (+0.460 ns at
                               g_lane[15] multiplier[5]) and fast
                               (+0.183 ns); R95: 49 over at slow
reports (dout nets)    2       1 of 224 over 15 fF: u_acc2 dout1[28], 19.28 fF
scan-shift             0       9 chains flush
route-edit-test        0       4 negative tests fail as they should, the
                               clock edits' among them
cut-report             2       16 cuts over the crossing budget (R92's
                               placement)
cut-report-test        0       passes
=====================  ======  ===============================================

5 Not run or not met
====================

- Port skew 0.543 ns at slow against the limit of 0.5 ns: the 24 port
  registers over it (4.1) were left; no edit was tried on leaves 26, 50
  and 57.
- Global-route overflow: R92's placement (1,507) is kept; no other
  placement of the mended RTL was tried.
- net20764's antenna violation (the route_edit stage's reroute adds no
  diode).
- Slew on 482 pins at slow and 108 at typical, and clock-pin slew at
  typical (32 pins); the route_trim stage repairs no slew.
- The clock edits name instances of the tree that the cts stage built
  on R92's placement; a new placement or tree stops the route_trim stage
  at the first name missing, and the edits must be found again.
- The trials ran in scratch scripts that are not committed; their
  estimates of the edited nets differ from the routed result (3.1).
