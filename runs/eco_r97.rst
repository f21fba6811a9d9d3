.. ======================================================================
.. eco_r97.rst
.. Kit-update ECO on R97's final database, and on R96's
.. ======================================================================

=====================================================
R97e: the kit-update ECO on R97
=====================================================

R97 (``runs/route_r96.rst``) is the layout with the route_trim stage's
clock edits for the port registers. The ECO ran on its final database by
``make NUM_CORES=8 eco-trim`` in ``build`` with the scripts as at commit
2930c5f: the eco stage (the round, ``eco/eco_round.tcl`` around
``eco/eco.tcl``, which makes no clock edit of its own, its router to its
own end, the two route_clean passes and the face passes) and the
eco_trim stage (the round again on that routed database with the
updated kit's extracted parasitics, its passes, the port buffer step,
the views and the GDS).

1 The eco stage (3,236 s)
=========================

- The round (updated kit, its own view at slow): setup -0.549 ns at its
  input; hold21259 kept as a delay cell (-0.434 ns of room); 390 banned
  instances swapped; slew repair 1,079 cells resized and 282 buffers;
  setup repair of 41 endpoints, 50 cells sized up, to -0.367 ns; 6 hold
  buffers, hold +0.261 ns at slow and +0.052 ns at fast; 1,645 delay
  cells kept from the sizing; 1 net whose pins changed touched; 6,286
  touched nets, 6,103 untouched nets rerouted.
- The router, to its own end: 44,128, 17,955, 15,765, 5,195, 1,383 ...
  15 after 20 iterations, no stop.
- route_clean pass 1: 55 antenna nets, 165 diodes, 5 detoured clock
  nets; 15 markers, 8 nets named, 13 taken out; the router 1,862, 377,
  299, 78, 74, then 14 (at SRAM faces). Pass 2: no diode round (2
  antenna nets), 4 nets; the router 64, 0.
- Face passes: no face pin left, 1 stub widened.

2 The eco_trim stage (1,462 s)
==============================

- The round on the eco stage's routed database with the updated kit's
  extracted parasitics (its own view at slow): setup -0.990 ns at its
  input, -0.542 ns after the setup repair; hold21259 kept (-0.406 ns of
  room); 17 flip-flops still missing setup, 16 capture clock buffers
  kept (15 clkdlybuf4s18_1 and a clkbuf_2 at u_push/commit_din0[20]),
  none at u_core_reset_sync.stage1 (its bound from core_rst_n is no
  clocked setup); hold +0.052 ns at fast; 277 touched nets, 362
  untouched nets rerouted; the router 2,373, 678, 495, 118, 23, 17, 17,
  0.
- route_clean pass 1: 4 antenna nets, 45 diodes, 4 detoured clock nets;
  the router 245, 12, 7, 5, 5, 0. Pass 2: no marker; the router 64, 0.
- Port buffer step: push_data[59]'s driver 1,026.7 um from the pin,
  port_buffer_0 beside it; the router 47, 1, 1, 0.
- Face passes: no face pin left; views and GDS.

3 Own checks
============

``make eco-checks``: ``scripts/count_banned.py`` 0 banned cells in the
netlist (53,731 cells) and the database (144,066 instances) (COUNT
BANNED PASS); ``scripts/area_growth.py`` 475,942.7 to 486,969.5 um2,
+2.317% (AREA GROWTH PASS). ``make frozen-except`` wrote 1,095 names
into the ECO configuration, whose area goal is now 3% over R97's
475,942.7 um2 (490,221.0 um2).

4 Sign-off
==========

``make NUM_CORES=8 eco-signoff`` (``signoff run
signoff/shimoda_ade_eco.toml -j 8 ... --record``): **SIGNOFF OPEN**, 27
groups passing (ECO on R95: 27; ECO on R90: 24).

================  ==========================================  =========================
Group             ECO on R97                                  ECO on R95 / on R90
================  ==========================================  =========================
routing, drc,     pass                                        pass / 1 notch marker
lvs
antenna           pass (0 nets)                               0 / 1 nets
frozen, goals     pass (area 486,970 um2 against 490,221.0)   pass / pass
slack             open: setup -0.261 ns at slow from          setup -0.197 / -0.687 ns
                  push_ready to u_push/commit_din0[20], and
                  -0.061 ns on the 13.333 ns bound from
                  core_rst_n to u_core_reset_sync.stage1
                  (2 endpoints, 0.322 ns in all); hold
                  +0.029 ns (fast), removal +0.066 ns (fast,
                  shift), recovery pass
clocks            open: port skew 0.601 ns at slow in mode    0.844 / 0.805 ns;
                  func (108 of 545 over 0.5 ns) at            501.79 / 629.43 ps
                  g_lane[9] multiplier[5]; typical 0.346 and
                  fast 0.216 ns pass; shift 0.694 ns against
                  1.2 ns; clock-pin slew 496.56 ps at
                  typical (58 pins)
electrical        open: slew on 658 pins at slow, 154 at      677 / 791 pins at slow
                  typical; worst u_commit.u_macro/addr0[4]
                  1.214 ns
================  ==========================================  =========================

Figures: cell area 486,970 um2, wire length 2,564,855 um, power
109.73 mW. The setup miss from push_ready is the block's critical input
path (+0.072 ns on R97 with the released kit) under the updated wire
capacitance; the round's capture buffer at commit_din0[20] left it
-0.542 ns in its own view. The bound from core_rst_n needs less delay
than hold21259 gives, and no delay master meets the bound, the hold at
stage1 and the removal in shift at once (``runs/route_r96.rst``,
section 2).

5 Hand-off
==========

``make NUM_CORES=8 handoff`` (90 s) and ``make handoff-check`` from the
ECO database: the LEF check passes (365 signal pins where the database
has them, 60 met5 feed points of each rail), the view check passes
within -4.0 to +5.3 ps:

::

    ss_100C_1v60  core_clk  output  hold       82     6.334     6.334     -3.8  push_data[12]
    ss_100C_1v60  core_clk  output  setup      82    -1.612    -1.612     +5.3  push_data[5]
    tt_025C_1v80  core_clk  output  hold       82     3.499     3.499     -4.0  push_beat[0]
    LEF CHECK PASS
    VIEW CHECK PASS (tolerance 15 ps)

Picture: ``eco_r97.png`` (the ECO's GDS).

6 The ECO on R96
================

The same make target on R96's final database (the first three clock
edits) ran to its end (eco 2,706 s, eco_trim 1,540 s), and sign-off ran
on copies of its databases with the ECO configuration as committed for
R95 (``-j 4``, not recorded): SIGNOFF FAIL with 26 groups passing.
frozen failed because the except list was R95's (17 changes not in it);
antenna failed at u_push/net24084 on met4 (3,762.10 against 3,651.92);
setup -0.237 ns from push_ready (3 endpoints), port skew 0.747 ns at
g_lane[6].u_lane/first, clock-pin slew 503.84 ps, slew on 672 pins at
slow. R96's databases were replaced by R97's, and the list was not
written for it.

7 Not run or not met
====================

- Setup at slow from push_ready (-0.261 ns) and the core_rst_n bound
  (-0.061 ns) with the updated kit.
- Port skew 0.601 ns at slow; the ECO makes no clock edit of its own.
- Slew on 658 pins at slow; clock-pin slew 496.56 ps at typical.
