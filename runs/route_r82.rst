.. ======================================================================
.. route_r82.rst
.. Route R82: detoured clock nets routed again in route_clean
.. ======================================================================

======================================================================
R82: detoured clock nets routed again in route_clean
======================================================================

R81's worst slew at slow (1.733 ns) and its worst hold miss (-1.190 ns
into u_acc1's csb0) came from one clock net, delaynet_95_core_clk, whose
three sinks lie within 570 um of its driver while the router led its
wire over 2,705 um (``runs/route_r81.rst``). A sandbox reroute of the 17
clock nets whose wire was more than twice their pins' half perimeter
took that net to 1,443 um.

Each route_clean pass (``flow/route_clean.tcl``) now takes such clock
nets out with the nets of the last router report (a half perimeter over
50 um and a wire over twice it) and routes them again from a fresh
global route, with the face nets written FIXED as before.

1 Run
=====

``make NUM_CORES=8 final`` at the commit of this record, from R81's
route_repair database; route_clean took 2,210 s and final 114 s.

- Pass 1: 54 antenna nets, 742 diodes; 17 detoured clock nets and the
  report's 8 nets taken out (25 in all); the router 3,915, 738, 623, ...
  17 after 64 iterations (R81: 44); the face passes leave 2 pins.
- Pass 2: 15 clock nets still over twice their half perimeter and the
  report's 8 nets taken out (23); the router 458 to 12; the last face
  pass and ``flow/face_rows.tcl`` leave net21324 alone, as in R81; 7
  antenna nets; no signal net without a wire.

On the final database one clock net is still over twice its pins' half
perimeter (clknet_leaf_92_core_clk_root_regs, 133.3 against 62.1 um).
The SRAM branch's nets are delaynet_95_core_clk 1,241.8 um (R81: 2,704.8),
delaynet_96 905.1 um (2,168.2) and delaynet_97 1,217.2 um (2,366.2).

2 Sign-off
==========

``signoff run signoff/shimoda_ade.toml -j 14 --record`` on R82's results
(figures in ``runs/signoff.csv``): **SIGNOFF OPEN, 23 groups passing**,
the same groups open as in R81 (routing, antenna, parasitics, slack,
clocks, electrical), each under its pending row.

=====================  ===============================  ===============================
Item                   R81                              R82
=====================  ===============================  ===============================
hold, slow             -1.190 ns (14), into u_acc1's    -0.030 ns (2), u_combine's
                       csb0                             address[1] to u_acc1's addr1[1]
hold, typical, fast    -0.685, -0.387 ns                -0.065, -0.064 ns (3, 4)
port skew, slow        2.157 ns (167 of 549)            0.666 ns (67 of 549)
port skew, tt and ff   1.115, 0.652 ns                  pass
setup, slow            -0.704 ns (52)                   -1.270 ns (40), u_push/push_valid
                                                        to u_push/push_data[25]
slew at slow           2,035 pins, worst 1.733 ns at    2,037 pins, worst 1.625 ns at
                       a clock leaf buffer              place15028/A (data)
clock-pin slew, tt     592.13 ps                        592.16 ps
antenna                9 nets                           7 nets
routing                2 markers, net21324              same
drc, lvs, ir           clean, 0.70%                     clean, 0.70%
=====================  ===============================  ===============================

The shorter branch moved the clock of the SRAMs and registers behind it
about 1.6 ns earlier at slow (u_push/push_data[47] at 6.12 ns against a
mean of 5.45 ns, R81 7.78 against 5.62), which closes the csb0 hold miss
and most of the port skew. The same
shift costs setup on u_push's output registers, whose capture clock is
now earlier: the worst path, u_push/push_valid to push_data[25], misses
by 1.270 ns. The own scripts were not run on R82's final database.

Picture: ``route_r82.png`` (R82's final GDS, ``scripts/gds_picture.py``).
