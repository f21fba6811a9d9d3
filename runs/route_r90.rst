.. ======================================================================
.. route_r90.rst
.. Route R90: route_fix's second pass leaves the face markers to the
.. face passes; the block's sign-off
.. ======================================================================

==========================================================================
R90: second route_clean pass without the face markers
==========================================================================

R89 (``runs/route_r89.rst``) signed off with routing and LVS failing on
one net: the route_fix stage's second route_clean pass had taken out
coef_addr1[7] for its markers at COEF0's face and led it across the
macro's corner on met1 and met2. Every one of the 26 markers of the
first pass's report lay at a turned SRAM's face, where the face passes
after the router lay the joins anyway.

1 Change
========

With ``CLEAN_FACE_MARKERS=0`` (set for the second passes of route_fix
and of the ECO), ``eco/clean.tcl`` drops from the report that
route_clean.tcl reads the markers whose box lies within a turned SRAM's
face strip (1.5 um inside the face to 2 um outside it) and keeps the
others (FLW-0816); a marker whose box cannot be read stops the pass
(FLW-0815, seen to fail in ``tests/clean_filter_negative.sh``). A net
named only by face markers keeps its wire.

Before the stage was run, the second pass was tried in a sandbox on
R89's first-pass database at 8 threads: 26 of 26 markers dropped, 116
diodes for 8 antenna nets, 2 nets routed again, router 4 violations,
the face passes left no pin, 2 antenna nets, and sign-off's router check
(``signoff run ... --only routing``) passed on its output. The same
check on the first-pass database with the route_edit stage's column
exits had passed too.

2 Run
=====

``make NUM_CORES=8 route-fix`` at commit 328bd37 (3,765 s), then the
chain below in ``build``:

- the round and pass 1: the same files as R89's, byte for byte (pass 1
  MD5 6c37a6a6...), after a DRT-1231 rerun at
  u_combine.transport_address[4]'s RESET_B pin;
- pass 2: FLW-0816 26 of 26 markers at faces; 8 antenna nets, 116
  diodes; 2 nets routed again; router 4 violations (met3 spacing at
  coef_addr1[7] and coef_addr1[23] against their SRAMs, inside the
  faces); the face passes joined 6 pins again and left none; 2 antenna
  nets; its database is the sandbox's file, byte for byte (MD5
  cb53b0a6...);
- route_edit: 432 face pins, none left, no column exit needed (12 s);
- final: 155 s.

Pictures: ``route_r90.png`` (the whole layout, R90's final GDS) and
``route_r90_coef0_corner.png`` (COEF0's north-east corner, x = 855 to
975 um, y = 419 to 499 um, where R89's coef_addr1[7] crossed the macro;
no wire enters it).

3 Sign-off
==========

The block part of ``make signoff`` at -j 6 (977 s), with the pending
row of slack taken out: **SIGNOFF OPEN**, 26 groups passing (R87: 25).

================  =========================================================
Group             R90
================  =========================================================
slack             pass: setup +0.146 ns, hold +0.035 ns at the worst corner
                  (R87: setup -0.182 ns)
routing           pass (R89: 6 shorts at coef_addr1[7])
lvs               pass (R89: 1 fault)
drc               pass
antenna           open: 2 nets, feedthrough_0_100_column on met2 at
                  feedthrough_0_100_far/A (1,212.29 against 400), net20692
                  on met3 at u_acc2's addr1[2] (11,901.73 against
                  11,676.32)
clocks            open: port skew 0.676 ns at slow (72 of 549 over 0.5
                  ns), clock-pin slew 574.14 ps at typical (37 of 5,136
                  over 150 ps)
electrical        open: slew over 0.5 ns on 504 pins at slow (66 typical,
                  1 fast), worst place15028/A 1.423 ns; capacitance passes
================  =========================================================

Figures: cell area 474,633 um2, wire length 2,554,140 um, power
107.13 mW, 24,154 timed endpoints.

Own checks on the final database: four-state reset simulation pass;
floorplan check pass (utilization at the placed stage fails, 45.8%
against 45%, as since R75); band density fails (93.7% north, 91.4% west
column, 86.8% middle band in the densest 50 um bins); the clock report
fails with estimated parasitics (17 of 535 core_clk port registers over
0.5 ns, worst -0.521 ns at g_lane[9].u_lane/multiplier[6]); scan shift
passes on 9 chains; the IR-drop script passes (12.20 mV on VDD, 12.80 mV
on VSS, 0.76% and 0.80%); the placed-timing report's SRAM dout check
fails on 1 of 224 nets (u_acc2.u_macro/dout1[29], 97.1 um, 22.53 fF,
as in R87); ``make route-edit-test`` passes: the route_edit stage stops
with FLW-0809 on a face net's wire replaced by a segment into the macro
(net23175 at u_coef0.u_macro/din0[0]), and the second pass's filter stops
with FLW-0815 on a marker without a box. The block part took 1,197 s.
