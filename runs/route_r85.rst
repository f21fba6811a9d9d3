.. ======================================================================
.. route_r85.rst
.. Routes R83 to R85: the block's repair after detailed routing
.. ======================================================================

======================================================================
R83 to R85: the block's repair after detailed routing (route_fix)
======================================================================

R82's sign-off missed setup by 1.270 ns at slow on u_push's output
registers, hold by 0.065 ns, and the slew limit of 0.5 ns on 2,037 pins
(``runs/route_r82.rst``); the flow had no repair after detailed routing.
The worst setup path, u_push/push_valid to u_push/push_data[25], ran
through three dlygate4sd3_1 of the flow's hold repair (1.28, 1.37 and
1.43 ns), laid when the capture clock came later than R82's reroute of
the clock tree left it.

A new stage, route_fix (``make route-fix``, between route_clean and
final), runs the kit-update ECO's round (``eco/eco.tcl``) on the
route_clean stage's database with the released kit (``ECO_SWAP=0``,
the released extraction rules and layer RC), then route_clean's two
passes on the router's report, each with a round of antenna diodes:

1. extraction of the input in a session of its own (``eco/extract.tcl``);
2. the delay cells on the worst path of every endpoint that misses setup
   at slow taken out (``remove_buffers``);
3. repair_design, setup repair by sizing and pin swaps
   (``-sequence sizeup,swap``), hold repair with a margin of 0.05 ns;
   the nets of the turned SRAMs' face pins kept from buffering; no
   buffer of drive 1 or 2 and no delay cell in the first two repairs,
   and a margin of 20% on slew and capacitance;
4. legalization of the changed cells; every net of a cell that moved,
   changed master or changed a pin's net loses its wire;
5. the touched nets' global route over an empty grid, with routing
   obstructions over the macros' interiors on met3 and met4
   (``flow/macro_keepout.tcl``), and the detailed router to twenty
   iterations;
6. the face repair with the blocking wires of other nets taken out, the
   met3 row exits, the face nets' T joints split
   (``flow/wire_tjoin.tcl``), fill.

The stage reads its input from ``build/route_clean``, so that route_clean
does not run again.

1 Trials on R82's database
==========================

In a sandbox on R82's final database and the released parasitics,
taking out the 36 delay cells on the worst paths of the 38 failing
endpoints took setup from -1.268 to -0.759 ns, sizing to +0.016 ns, and
the hold repair put ten buffers back (hold at slow +0.077 ns). The tool's
buffer-removal move (``-sequence unbuffer,...``) crashed without a global
route (signal 11 in makeBufferedNetGroute) and failed with one started
on the routed database (RSZ-0074), since a routed database has no
global routes of its nets; the stage therefore removes the delay cells
itself and sizes.

2 Rounds
========

Each round ran ``make NUM_CORES=8 route-fix final`` and a sign-off of
the groups that the stage changes (``signoff run ... --only
slack,routing,antenna,parasitics,clocks,electrical``, no record).

R83: the round as above, but with repair_design, weak buffers and delay
cells allowed and no margin. 36 delay cells out, repair_design 447 slew
misses (362 cells sized, 63 buffers), hold 41 buffers, 1,240 touched
nets; the router 14,650 to 2 in 20 iterations, the face passes then
leave no pin (net21324 joined, with net21378's wire taken out); 4
antenna nets after the two passes. Sign-off groups: routing passes (the
first time since R26); hold passes (+0.008 ns); setup -0.505 ns (8
endpoints) through wire23281, a clkbuf_1 that repair_design laid on a
long net, loaded by its routed wire to 112.8 fF and 2.06 ns of slew;
slew at slow on 605 pins (R82: 2,037), capacitance on 13 (wire23334, a
clkbuf_2, 228.7 fF against 181.3); 4 antenna nets; net17364 still
partial.

R84: weak buffers barred and a margin of 20%; the face nets' T joints
split. repair_design 2,019 slew misses (1,664 cells sized, 354
buffers), hold 49 buffers, 5,206 touched nets; the router 43,546 to 4 in
20 iterations (18,328, 16,665, 4,427, 1,012, 363, ...); antenna nets 68,
5 and 2 after the ECO's router and the two passes. Sign-off groups:
net17364 is whole; capacitance passes; slew at slow on 570 pins (71
typical, 4 fast); setup -0.618 ns, through two clkdlybuf4s18_1 (0.70
and 0.74 ns) that repair_design took as buffers once the weak ones were
barred; one open net, net22246, whose two input pins on u_push/_6153_
the setup repair had swapped while the cell stayed in place, so that
the round kept its wires on the old pins.

R85: delay cells barred from the first two repairs as well (the hold
repair gets them back), and a change of any pin's net counts as a
touch.

``make NUM_CORES=8 route-fix final`` at the commit of this record
(route_fix 3,265 s, final 123 s):

- the round: 36 delay cells out; repair_design 2,018 slew misses (1,664
  cells sized, 356 buffers in 745 nets); setup repair 22 endpoints (19
  cells sized); hold repair 73 endpoints, 49 buffers (RSZ-0064: -0.030
  ns left at u_core_reset_sync.stage1 in the round's own view); 6,809
  touched nets, 6,308 wires removed; the router 45,599, 18,383, 16,570,
  4,319, 955, 367, ... 21 after 20 iterations; the face passes join 11
  pins and leave 2; 62 T joints split in 45 nets; 59 antenna nets;
- route_clean pass 1: 302 diodes for 59 nets, 3 detoured clock nets
  and the report's 10 nets taken out; the router 2,595 to 26 after 64
  iterations; 3 face pins left; 10 antenna nets;
- route_clean pass 2: 94 diodes for 10 nets, 15 nets taken out; the
  router 626 to 26; 3 face pins left (coef_addr1[7] at COEF0,
  commit_addr1[5] and [7] at u_commit; the passes take out no blocking
  wire); 3 antenna nets; no signal net without a wire.

3 Sign-off
==========

``signoff run signoff/shimoda_ade.toml -j 7 --record`` on R85's results
(figures in ``runs/signoff.csv``), 832 s: **SIGNOFF OPEN, 23 groups
passing**; open routing, antenna, lvs, slack, clocks and electrical,
each under its pending row. Parasitics passes for the first time since
R79; LVS, clean in R82, finds the short at COEF0's face.

=====================  ===============================  ===============================
Item                   R82                              R85
=====================  ===============================  ===============================
setup, slow            -1.270 ns (40), from             -0.182 ns (5), TNS -0.611 ns,
                       u_push/push_valid to             from the input push_ready to
                       push_data[25]                    u_push/commit_din0[6]
hold                   -0.030 / -0.065 / -0.064 ns      pass, +0.033 ns
slew at slow           2,037 pins, worst 1.625 ns       476 pins, worst 1.655 ns at
                                                        place19988/A (59 typical, 4 fast)
capacitance            pass                             pass
antenna                7 nets                           3 nets
parasitics             net17364 partial                 pass
routing                2 markers, net21324 at COEF1     met4 short coef_addr1[7] to
                                                        net21610 at COEF0 (5 markers),
                                                        2 markers at commit_addr1[5]
lvs                    clean                            1 short (the same)
port skew, slow        0.666 ns (67 of 549)             0.680 ns (72 of 549)
clock-pin slew, tt     592.16 ps                        574.56 ps
drc, ir                clean, 0.70%                     clean, 0.70%
cell area              463,487 um2                      474,783 um2
=====================  ===============================  ===============================

The three face pins come from route_clean's passes after the round:
the round's own face pass left two pins and its router 21 violations,
and the passes, with a diode round each (302 and 94 diodes), rerouted
the report's nets and laid the face access again without taking out the
blocking wires. R83's passes, with one diode round, left no face pin
and sign-off's router check passed.

4 Own scripts on R85's final database
=====================================

Run as ``make`` runs them, each on ``build/final/6_final.odb``:

- floorplan check (routed stage): every item passes;
- IR drop: 0.76% on VDD, 0.80% on VSS (limit 3%);
- port-register skew with estimated parasitics: slow FAIL, 17 of 535
  over 0.5 ns (worst -0.521 ns at g_lane[9].u_lane/multiplier[6]);
  fast PASS;
- SRAM dout nets: 1 of 224 over 15 fF (u_acc2's dout1[29], 97.1 um,
  22.53 fF; R82: 2);
- scan shift: 9 of 9 chains; four-state reset simulation: pass;
- band density: FAIL, 93.9% north, 92.0% west column, 86.8% middle band.

The same scripts on R82's final database, run at the start of this
record: floorplan check and IR drop (0.76%, 0.79%) pass, skew as above,
2 dout nets over 15 fF, scan 9 of 9, reset simulation pass, bands 95.1%,
85.7% and 87.1%.

Picture: ``route_r85.png`` (R85's final GDS, ``scripts/gds_picture.py``).
