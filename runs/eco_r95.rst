.. ======================================================================
.. eco_r95.rst
.. Kit-update ECO on R95's final database, with the round's guards and a
.. second round
.. ======================================================================

=====================================================
R95e: the kit-update ECO with the round's guards
=====================================================

R95 (``runs/route_r94.rst``) is the layout of the mended RTL with the
route_trim stage. The ECO ran on its final database by ``make
NUM_CORES=8 eco-trim`` in ``build`` at commit 9367218, and its eco_trim
stage again at commit e2a4cf3 with the port buffer step: the eco stage
(the round, ``eco/eco_round.tcl`` around ``eco/eco.tcl``, with its
router to its own end, then the two route_clean passes and the face
passes) and the eco_trim stage (the round again on that routed database
with the updated kit's extracted parasitics, then its passes, the views
and the GDS).

1 The eco stage (2,719 s)
=========================

- The round (updated kit, its own view at slow): setup -0.556 ns, hold
  +0.262 ns at slow and +0.041 ns at fast at its input; of the 3 delay
  cells on setup-missing paths, hold21259 stays (hold or removal room
  -0.433 ns) and u_push/hold23486 and hold23280 go (+0.439 and +0.414
  ns); 390 banned instances swapped; slew repair 1,085 cells resized and
  277 buffers; setup repair 42 endpoints, 55 cells sized up, 4 pin swaps,
  6 clones, to -0.321 ns; 4 hold buffers; hold +0.262 ns at slow and
  +0.052 ns at fast; 1,636 delay cells kept from the sizing; 1 net whose
  pins changed touched; 6,268 touched nets, 5,948 wires removed.
- The router, to its own end: 40,962, 18,170, 16,012, 4,736, 1,177, 538,
  357, 191, 133, 46, 30, 30, 12, 12, 12, 12, 12, 24, 17, 17 after 20
  iterations, no stop (on R93's database it stopped with DRT-0206 after
  its fourth); 6,222 untouched nets rerouted.
- route_clean pass 1: 39 antenna nets, 193 diodes; 17 markers, 8 nets
  named, 10 taken out; the router 1,665, 253, 199, 31, 23 ... 14 (all 14
  at SRAM faces); 3 antenna nets after it.
- Pass 2: the 14 markers left to the face passes; 2 nets taken out; the
  router 26, 0; no diode round (3 antenna nets).
- Face passes: no face pin left, 1 stub widened.

2 The eco_trim stage (994 s; 1,204 s with the port buffer step)
================================================================

- The round on the eco stage's routed database with the updated kit's
  extracted parasitics (its own view at slow): setup -0.982 ns, hold
  +0.243 ns at slow and +0.047 ns at fast at its input; hold21259 kept
  (-0.411 ns of room); setup repair 55 endpoints, 80 cells sized up, 7
  pin swaps, 7 clones, to -0.530 ns; 2 hold buffers; then 16 flip-flops
  that still missed setup, 15 capture clock buffers kept (14
  clkdlybuf4s18_1, and a clkbuf_2 at u_push/commit_din0[20], where the
  delay cells left 0.028 and 0.016 ns of hold), none at
  u_core_reset_sync.stage1 (its bound from core_rst_n, -0.309 ns in the
  round's view, is no clocked setup; no master kept hold); 333
  touched nets, 344 untouched nets rerouted; the router 2,572, 743, 588,
  17, 1, 1, 0.
- route_clean pass 1: 8 antenna nets, 56 diodes, 2 detoured clock nets;
  the router 262, 24, 14, 0; 0 antenna nets after it. Pass 2: no
  marker, 2 clock nets; the router 26, 0.
- Face passes: no face pin left, 1 stub widened; views and GDS.
- At commit e2a4cf3 the stage ran again (its inputs changed by
  ``flow/port_buffers.tcl``), with the same round and passes, and then
  the port buffer step: 1 output port with its driver over 600 um from
  the pin, push_data[59] (place8770, 1,058.7 um away), port_buffer_0
  (buf_8) beside the pin; the router 41, 1, 1, 0; 0 antenna nets. The
  step's reason is the view check of section 5.

3 Own checks
============

``make eco-checks`` on the database with the port buffer:
``scripts/count_banned.py`` 0 banned cells in the netlist (53,722 cells)
and the database (144,095 instances) (COUNT BANNED PASS);
``scripts/area_growth.py`` 475,989.0 to 487,090.9 um2, +2.332% (AREA
GROWTH PASS; without the port buffer 487,075.9 um2, +2.329%). ``make
frozen-except`` wrote 1,098 names into the ECO configuration, whose area
goal is now 3% over R95's 475,989.0 um2 (490,268.7 um2).

4 Sign-off
==========

``signoff run signoff/shimoda_ade_eco.toml -j 8 ... --record`` with the
antenna row taken out of ``signoff/pending``, on the database with the
port buffer (commit e2a4cf3; the run before it, on the database without
it, gave the same verdict and groups, with setup -0.19629 ns and slew on
678 pins): **SIGNOFF OPEN**, 27 groups passing (ECO on R93: 26; ECO on
R90: 24).

================  ==========================================  =========================
Group             ECO on R95                                  ECO on R93 / on R90
================  ==========================================  =========================
routing, drc,     pass                                        pass / 1 notch marker
lvs
antenna           pass (0 nets)                               48 / 1 nets
frozen, goals     pass (area 487,091 um2 against 490,268.7)   pass / pass
slack             open: setup -0.197 ns at slow from          setup -1.022 / -0.687 ns;
                  push_ready to u_push/commit_din0[20], and   hold -0.685 ns and removal
                  -0.035 ns on the 13.333 ns bound from       -0.813 ns / pass
                  core_rst_n to u_core_reset_sync.stage1
                  (2 endpoints, 0.232 ns in all); hold
                  +0.029 ns, removal +0.064 ns (fast,
                  shift), recovery pass
clocks            open: port skew 0.844 ns at slow (151 of    0.851 / 0.805 ns;
                  545), clock-pin slew 501.79 ps at typical   497.75 / 629.43 ps
                  (67 pins)
electrical        open: slew on 677 pins at slow, 161 at      645 / 791 pins at slow
                  typical; worst u_commit.u_macro/addr0[4]
                  1.215 ns
================  ==========================================  =========================

Figures: cell area 487,091 um2, wire length 2,564,300 um, power
109.76 mW. The bound from core_rst_n counts from the port with clock
latency ignored, and the path's hold needs its delay cell hold21259,
which the guard keeps; a delay cell of less delay was not tried.

5 Hand-off
==========

``make NUM_CORES=8 handoff`` and ``make handoff-check`` from the ECO
database before the port buffer step: the LEF check passed (365 signal
pins where the database has them, 60 met5 feed points of each rail);
the view check failed at push_data[59] alone:

::

    ss_100C_1v60  core_clk  output  hold       82     6.308     6.308    -19.6  push_data[59]
    ss_100C_1v60  core_clk  output  setup      82    -1.656    -1.655    +18.0  push_data[59]
    tt_025C_1v80  core_clk  output  hold       82     3.483     3.482    -17.2  push_data[59]
    tt_025C_1v80  core_clk  output  setup      82     2.403     2.404    +13.4  push_data[59]
    ff_n40C_1v95  core_clk  output  hold       82     2.266     2.266    -14.1  push_data[59]
    ff_n40C_1v95  core_clk  output  setup      82     4.140     4.141    +12.2  push_data[59]
    VIEW CHECK FAIL (tolerance 15 ps)

Flat timing at slow (``handoff/boundary.sdc``, the hand-off SPEF) had
push_data[59]'s register clocked at 6.566 ns, the latest port register,
and the port's net from its last buffer place8770 (clkbuf_16, 1,059 um
from the pin) carried 0.296 pF with 0.261 ns of wire delay and 0.665 ns
of slew at the pin. The slow view gave the pin a capacitance of
0.276 pF (the port's own wire) and its rising arc the load points
0.18146 and 0.79201 pF with 8.53691 and 9.16525 ns; at the 0.296 pF
that the wrapper then loads (pin capacitance and the 0.020 pF load),
linear interpolation gives 8.65479 ns against flat timing's 8.6728 ns,
18.0 ps short, the difference that the check reports. Ports whose own
wire is short load their arcs near 0.02 pF, where the table's points lie
closer together, and read within 15 ps. Views from R93's final database
and the ECO on R93 missed at the same port.

With the port buffer beside push_data[59]'s pin (commit e2a4cf3), both
checks pass (88 s for the views):

::

    ss_100C_1v60  core_clk  output  hold       82     6.308     6.308     -3.9  push_data[8]
    ss_100C_1v60  core_clk  output  setup      82    -1.656    -1.655     +5.3  push_data[5]
    tt_025C_1v80  core_clk  output  hold       82     3.483     3.482     -4.1  push_beat[0]
    tt_025C_1v80  core_clk  output  setup      82     2.403     2.404     +4.3  push_data[5]
    LEF CHECK PASS
    VIEW CHECK PASS (tolerance 15 ps)

Picture: ``eco_r95.png`` (the ECO's GDS).

