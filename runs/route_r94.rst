.. ======================================================================
.. route_r94.rst
.. Routes R94 and R95: the route_trim stage on R93's route_fix database,
.. and the ECO round's guards
.. ======================================================================

==========================================================================
R94 and R95: the route_trim stage, and the ECO round's guards
==========================================================================

R93 (``runs/route_r92.rst``) and the kit-update ECO on it
(``runs/eco_r93.rst``) missed figures that R90 and the ECO on R90 had
met. This record traces the causes on R93's databases, gives the trials
of the mends, and the layouts R94 and R95 built with them. Both start
from R93's route_fix database (the stages up to route_fix are up to date
by their content stamps, commit 8be5918 and later).

1 Causes
========

1.1 The ECO round's router stop (DRT-0206)
------------------------------------------

The router named u_push/_0891_, the net from u_push/_4825_ (inv_16) to
five buffers in the middle band above COEF0, with two of its pins not
reached. On R93's final database the net also held three antenna diodes
(ANTENNA_419 to 421, beside three of its loads). In the ECO's routed
database those three diodes hang on net24190, the output of
clone24191, a clone of u_push/_4825_ that the setup repair made, with a
clkbuf_16 (clone24190) 500 um away as its only other load. The net
_0891_ kept its driver and its five loads, so the round (eco/eco.tcl),
which counts a net as touched when one of its cells changed, attached
its old wire again, which still reached the diodes' pins, under the new
guides that the incremental global route had laid for it. That net's
wire is the one that the router could not join after its fourth
iteration.

A net whose pins change while its cells stay is what the clone move and
the diode's move make; R90's ECO did not meet one on its critical path.

1.2 The ECO's hold and removal misses from core_rst_n
-----------------------------------------------------

R93's block path from the reset input core_rst_n to
u_core_reset_sync.stage1 runs through one delay cell, hold21259
(dlygate4sd3_1, 0.506 ns at typical). With the updated kit the flow's
constraints, which the round reads, count that path as missing its
13.333 ns bound (-0.254 ns at slow in the round's view), so

- the ECO on R93 took hold21259 out as a delay cell on a path that
  misses setup, and its hold repair did not lay it again: sign-off found
  hold -0.685 ns at slow on that path and removal -0.813 ns in mode
  shift from the same input;
- in a first run of the route_trim stage (below), the setup repair
  sized hold21259 up to a faster cell, and the round's own hold report
  at slow went from +0.223 to -0.262 ns at u_core_reset_sync.stage1;
  the trial T2 (below) shows the same, hold21259 as clkbuf_4.

1.3 The block's setup from push_ready
-------------------------------------

The path runs from the input push_ready at the north edge through 19
cells to u_push/commit_din0[20] at the west end of the middle band; in
R93 a buf_6 (u_push/wire23564) drove 153 fF of wire into the next
long-haul buffer (0.479 ns of slew there, 0.63 ns of delay after it).
The route_fix round had ended at -0.121 ns with estimated parasitics on
the touched nets. The capture flip-flop's clock comes 0.5 ns before the
mean arrival, against which the input's budget counts.

2 Trials on R93's final database
================================

Each in a clone of its own, on R93's final database, with the updated
kit, as the ECO runs.

===  ============================================================  =============================================
Run  Change                                                        Result
===  ============================================================  =============================================
T2   the ECO round with its guards (first form of                  router 40,847, 18,009, 16,174, then 1,923 in
     eco/eco_round.tcl: pins-changed nets touched, diodes back     iteration 4 ... 24, 15, 15: 20 iterations,
     on their pins, delay cells kept for hold), router to its      no stop; 2 of 3 delay cells out (hold21259
     own end (20 iterations)                                       kept, -0.415 ns of room), 3 diodes back, 3
                                                                   nets repinned, 6,291 touched; route_clean
                                                                   pass 1: 48 antenna nets, 216 diodes, 1 net
                                                                   left; pass 2: 0 markers
T2 sign-off (slack only)                                           setup -1.031 ns at slow (14 endpoints); hold
                                                                   -0.506 ns at slow at stage1, hold21259 sized
                                                                   to clkbuf_4 by the setup repair; removal
                                                                   -0.642 ns in shift (44 endpoints)
T3   a second round on T2's routed database, sizing alone,         the round's view at slow -1.298 to -0.865 ns;
     margin 0.15 ns                                                stopped in its router to give the cores to R95
===  ============================================================  =============================================

The guards as committed (eco/eco_round.tcl) also keep the delay cells
from the setup repair's sizing, which T2 lacked.

3 R94: route_trim by sizing
===========================

``make NUM_CORES=8 final`` at commit 8be5918, the route_trim stage with
the setup repair's moves limited to sizing (``ECO_SETUP_SEQUENCE =
sizeup,swap``) and a margin of 0.15 ns.

- First run: the round sized hold21259 (1.2 above) and was stopped; the
  guard that keeps delay cells from sizing was added.
- Second run (1,686 s): the round's first face pass found
  commit_addr1[6] unjoined at u_commit's east face (the pin that the
  route_edit stage joins by a met2 column) and took out
  commit_addr1[5]'s wire, which blocked it; the router led
  commit_addr1[5] again onto commit_addr1[6]'s met4 at the face, and
  the route_edit stage stopped with that pin left (FLW-0809). The
  stage now leaves such a pin to the route_edit stage
  (``ECO_FACE_BLOCKERS = 0``).
- Third run: route_trim 1,671 s, route_edit 324 s, final 164 s. The
  round (released kit, its own view at slow): setup -0.470 to -0.149 ns
  (9 endpoints, 20 cells sized up, 1 pin swap), hold +0.223 ns at slow
  and +0.051 ns at fast after 3 hold buffers, 1,637 delay cells kept
  from sizing, 44 touched nets; route_clean pass 1: 2 antenna nets, 41
  diodes, none left.

``signoff run signoff/shimoda_ade.toml --only slack,antenna,clocks``:

================  ==============================================================
Check             R94
================  ==============================================================
setup, slow       -0.081 ns, push_ready to u_push/commit_din0[20] (1 endpoint);
                  the data arrives 0.37 ns earlier than in R93, now falling, and
                  the flip-flop's setup time for a fall is 0.44 ns
hold              +0.025 ns
antenna           1 net: net20764 on met4 at place15739/A (3,828.23 against
                  3,236.16), the net that the route_edit stage routes along its
                  own guides
port skew         0.803 ns at slow (125 of 545 over 0.5 ns)
clock-pin slew    454.73 ps at typical (32 pins)
================  ==============================================================

4 R95: route_trim with the repair's own moves and capture clock buffers
=======================================================================

``make NUM_CORES=8 final`` at commit 9367218: the route_trim stage's
setup repair takes the tool's own moves (unbuffer, sizeup, swap, buffer,
clone, split) to a margin of 0.15 ns, and a flip-flop that still misses
setup gets a clock buffer of its own (``ECO_CAPTURE_SKEW``, rule in
``eco/eco_round.tcl``). A run with the moves alone (commit d50d150)
ended its round at -0.114 ns in the round's view and was stopped for
this one.

=============  ========  ==================================================
Stage          Seconds   Figures
=============  ========  ==================================================
route_trim     1,376     the round (released kit, its own view at slow):
                         setup -0.470 to -0.114 ns (9 endpoints, 18 cells
                         sized up, 1 pin swap, 3 clones), hold +0.223 ns at
                         slow and +0.051 ns at fast after 3 hold buffers,
                         3 antenna diodes put back on their pins, 2 nets
                         whose pins changed touched; capture buffers:
                         u_push/commit_din0[20] -0.114 to +0.196 ns and
                         commit_din0[22] -0.015 to +0.293 ns (both
                         clkdlybuf4s18_1, hold 0.127 and 0.063 ns); 71
                         touched nets, 153 untouched nets rerouted; the
                         router 823, 296, 200, 22, 17 ... 14 after 20
                         iterations (net20764's shorts across COEF0 and
                         the face markers at u_commit);
                         route_clean pass 1: 2 antenna nets, 40 diodes, 3
                         detoured clock nets, 5 nets taken out, the router
                         211 ... 5, 0 antenna nets; pass 2: 3 of 5 markers
                         left to the face passes, 4 nets, the router 77,
                         12, 13, 2, 0
route_edit     272       net20764 along its guides, 0 router violations;
                         no face pin left; 2 stubs widened
final          147       --
=============  ========  ==================================================

Picture: ``route_r95.png`` (R95's final GDS).

4.1 Sign-off of R95
-------------------

``signoff run signoff/shimoda_ade.toml -j 6 ... --record`` with the
slack row taken out of ``signoff/pending``: **SIGNOFF OPEN**, 26 groups
passing (R93: 25; R90: 26), three open.

================  ==================================  ==========================
Check             R95                                 R93 / R90
================  ==================================  ==========================
setup, slow       +0.060 ns, push_ready to            -0.265 / +0.146 ns
                  u_push/commit_din0[23]
hold              +0.023 ns (fast, snap_data[70] to   +0.020 / +0.035 ns
                  g_lane[8] multiplicand[6])
routing, DRC,     pass                                pass / pass
LVS
antenna           1 net: net20764 on met4             3 / 2 nets
                  (3,828.23 against 3,236.16)
port skew, slow   0.796 ns (125 of 545 over)          0.797 / 0.676 ns
clock-pin slew,   455.41 ps (32 pins)                 456.03 / 574.14 ps
typical
slew              482 pins at slow, 108 at typical    473, 53 / 504, 66
cell area         475,989 um2                         475,686 / 474,633 um2
power             107.71 mW                           107.71 mW / --
================  ==================================  ==========================

Worst setup path at slow (mode func), from ``timing/func/ss_100C_1v60``:
the input push_ready (input delay 5.3 ns on the mean arrival's register)
through wire3925, u_push/_4115_, the long-haul buffers wire20894,
wire20893, place16842, place16841, place16840, u_push/_4823_ to
_4825_, place13104, place13103, _5445_, place12910, wire22198,
wire23564 and wire22197 to u_push/commit_din0[23]: +0.060 ns. The
capture buffers stand in front of commit_din0[20] and [22].

The port-skew miss lies in the tree as R93 built it: 157 registers, 100
of them port registers, hang below the tree's delay buffers delaybuf_101
to delaybuf_104 at +0.57 to +0.80 ns from the mean (analysis on R93's
database with sign-off's parasitics), and push_valid, outside that
branch, stands at +0.672 ns. Taking delaybuf_101 out would bring that
branch within the bound but leave push_valid to push_data[59] about
0.28 ns short of setup through its hold delay cell; no clock ECO was
run.

4.2 Own checks on R95
---------------------

The own checks' make targets on R95's final database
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
clock-report           2       estimated parasitics: 49 of 535 port registers
                               over 0.5 ns at slow (+0.543 ns), fast within
reports (dout nets)    2       1 of 224 over 15 fF: u_acc2 dout1[28], 19.28 fF
scan-shift             0       9 chains flush
route-edit-test        0       3 negative tests fail as they should
cut-report             2       16 cuts over the crossing budget (R92's
                               placement)
cut-report-test        0       passes
=====================  ======  ===============================================

5 Not run or not met
====================

- Port skew 0.796 ns at slow (R90: 0.676 ns): no clock ECO was run.
- Global-route overflow: R92's placement (1,507) is kept; no other
  placement of the mended RTL was tried.
- net20764's antenna violation (the route_edit stage's reroute adds no
  diode).
- Slew on 482 pins at slow and 108 at typical; the route_trim stage
  repairs no slew.
- The trials T2 and T3 ran on R93's final database in clones of their
  own, with the forms of the guards given above; T3 was stopped.
- R94's own checks were not run; its database was replaced by R95's.
