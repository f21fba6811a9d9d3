.. ======================================================================
.. route_r23.rst
.. First make signoff from a clean checkout (R23), and R25
.. ======================================================================

=================================================
R23: make signoff from a clean checkout
=================================================

1 Run
=====

R23 is ``make NUM_CORES=12 signoff`` in a fresh clone of commit 1dbae5c
with an empty build folder: every stage from synthesis to GDS, the whole
sign-off command (``signoff run signoff/shimoda_ade.toml --record``) and
the project's own scripts on the final database. 1dbae5c differs from the
flow of R14 and R15 in three ways: ``flow/post_cts.tcl`` names each leaf
delay buffer ``NET_buffer`` so that the final netlist reads in Yosys,
detailed routing stops after its fourth iteration
(``DETAILED_ROUTE_END_ITERATION = 3``), and antenna repair after detailed
routing is skipped. The stages took, from 02:41 to 05:21:

============================  ==========  ============================================
Stage                         Minutes     Result
============================  ==========  ============================================
synthesis, floorplan          2           37,152 cells after synthesis
placement                     16          same placement as R12 (densest bins 75.2%,
                                          90.5%, 80.1% in the north band, west column
                                          and middle band)
clock trees and repair        4           740 leaf delay buffers, 650 hold buffers
global route and repairs      29          no overflow, 256 buffers, 200 hold buffers,
                                          2,744 antenna diodes
detailed route                76          fresh global route (14 min), then four
                                          iterations: 92,635, 74,985, 70,993, 20,835
fill, final, GDS              4
sign-off command              27          see section 3
own scripts                   3           see section 4
============================  ==========  ============================================

The clock-tree and global-route results equal R14's to the last figure
(the same 179,313 met1 demand and 2,744 diodes), and the first three
detailed-route iterations give R14's and R15's counts, so the flow repeats
exactly at a fixed thread count, here 12 against R14's 8.

2 Detailed routing
==================

The fourth iteration took the violations from 70,993 to 20,835, where R15
had stopped after the second. The router's layers::

    Total wire length on LAYER met1 = 1135478 um.
    Total wire length on LAYER met2 = 930189 um.
    Total wire length on LAYER met3 = 569989 um.
    Total wire length on LAYER met4 = 129736 um.
    Total number of vias = 402921.
    [INFO DRT-0267] cpu time = 10:21:08, elapsed time = 00:59:08, memory = 4149.04 (MB), peak = 4709.93 (MB)

met1 carries more wire than any other layer, and the sign-off routing
check finds the faults there: 7,690 met1 shorts and 4,687 met1 spacing
misses of 15,694 rule misses, most of them against the VDD and VSS rails
in the north and middle bands. ``runs/global_route_capacity.rst`` gives
the cause: the two bands carry all the east-west traffic.

R25 continued R23's routed database with the router alone (section 6),
and reached 3,557 violations in six iterations.

3 Sign-off
==========

The sign-off command ran twice on R23's results. The first pass, inside
R23's ``make signoff`` in the clone under ``/var/cache`` (02:41 to 05:21),
ended SIGNOFF FAIL: the final netlist now reads, so gatesim, equiv, rtl,
structure, crossings, power, ir and parasitics passed, and the pending
rows that R15 had left for them failed as stale; lock was not applicable
there, since that clone has no locked copy beside it. With the pending
list of commit 7a9131e, ``make signoff`` in a clone beside the project
(every stage up to date by its stamps, the same build folder) ran the
command again:

    SIGNOFF OPEN shimoda_ade (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

==============================  ======  =============================================================
Group                           Result  Figure
==============================  ======  =============================================================
lock, design, size, bench,      pass    as in CI; lock compared with the locked copy
coverage, mutants, goals
structure, equiv, rtl,          pass    the final netlist reads; equivalence with scan_en at 0
crossings, gatesim
grid, macros, placement,        pass
corners, sdc, constrained,
exceptions
power, ir                       pass    106.1 mW; the sign-off drop within its limit
parasitics                      pass
slack                           open    setup +0.008 ns (slow), on core_rst_n into the core
                                        reset synchronizer's first stage; the worst register path
                                        +0.676 ns; hold -0.163 ns (slow), -0.177 ns (typical),
                                        -0.108 ns (fast) into u_update.accumulator_in[22]; COMMIT
                                        addr1[0] at -0.045 ns (slow) and -0.084 ns (typical)
clocks                          open    clock-pin slew at the typical corner up to 763.03 ps
                                        (2,688 of 4,990 pins over 150 ps); port registers pass
electrical                      open    3,292 slew misses at the slow corner, one capacitance miss
routing                         open    9,219 shorts and 6,441 spacing misses in the router's
                                        report, 3,949 net shorts
antenna                         open    380 nets over the ratio
lvs                             open    768 shorts; the other nine items pass
drc                             open    14 of 17 items (m1.2 3,255, m2.2 767, m5.2 15, via4.2 8)
record                          n/a     28 figures written to runs/signoff.csv
==============================  ======  =============================================================

The worst paths are in the command's timing reports (``timing/MODE/CORNER``
under its output folder)::

    0.0081 | Startpoint: core_rst_n (input port clocked by core_clk) | Endpoint: u_core_reset_sync.stage1$_DFF_P_
    0.6757 | Startpoint: u_update.stage_address[18]$_DFF_PN0_ | Endpoint: u_update.held_sum[0][5]$_DFF_P_
    -0.1630 | Startpoint: u_combine.acc_din0[42]$_DFF_P_ | Endpoint: u_update.accumulator_in[22]$_DFF_P_
    -0.0445 | Startpoint: u_push.commit_addr1[0]$_DFFE_PP_ | Endpoint: u_commit.u_macro

Every open group stands in ``signoff/pending``. The slack, clock slew,
electrical, antenna, DRC and LVS misses sit on routing with 20,835
violations and are judged again once it routes.

4 Own scripts on the final database
===================================

- ``scripts/run_xprop.sh``: XPROP PASS.
- ``scripts/check_floorplan.tcl``: every check passes on the placed
  database (utilization 44.1% of 886,113 um2, halos, macro rows and
  orientation, 260 north and 105 west pins in the frozen order, met1 to
  met4, 4,990 scan flip-flops in nine chains) and on the final one, where
  utilization is 50.0% after the tree and repairs and is judged on the
  placed database only.
- ``scripts/report_bands.tcl``: FAIL, north band densest bin 88.6% (p95
  74.2%), west column 95.2%, middle band 93.3%, against 65% for the north
  band.
- ``scripts/ir_drop.tcl``: VDD 7.41 mV (0.46%), VSS 6.17 mV (0.39%), at
  96.8 mW, fed at the met5 strap ends; limit 48 mV.
- ``scripts/report_clock_skew.tcl``: core_clk port registers within
  +0.160 ns of the mean 5.537 ns at the slow corner (limit 0.5) and
  +0.080 ns of 2.176 ns at the fast corner; apb_pclk within 0.010 ns.
- ``scripts/report_placed_timing.tcl`` on the final database: 320 dout nets,
  longest 27.7 um, largest load 7.17 fF (limits 150 um and 15 fF).
- ``scripts/scan_shift.sh``: SCAN SHIFT PASS, nine chains (eight of 612 or
  613 core_clk flip-flops, one of 90 apb_pclk flip-flops).

make signoff exits 1 in both passes: the band check fails, and in the
first pass the verdict too.

5 Picture
=========

``runs/route_r23.png`` (``scripts/gds_picture.py`` from R23's GDS) shows
met1 to met5 and the SRAM outlines. Its congestion map is that of R14,
whose global route it repeats: no overflowing cell (R16's map,
``runs/capacity_r16.png``, shows the same database at capacities that a
detailed router can meet).

6 R25
=====

R25 ran ``detailed_route`` on R23's routed database (before fill), with
R23's routing layers, at seven threads and a lower priority beside the
sign-off runs. Its iterations::

    iteration 0    21,892 violations
    iteration 1    21,892
    iteration 2    21,901
    iteration 3    14,644
    iteration 4     5,992
    iteration 5     3,557  (11 min 5 s)

It was stopped in its seventh iteration, to free the cores for R26. The
first three iterations repeat what the router does in its first passes
and change little; from the fourth on the count falls by half or more an
iteration. Detailed routing therefore keeps improving on this placement
given iterations, which R15 and R23 had cut short: R14 and R15 had been judged
not to converge after two. The route_repair stage of commit 8dd4623 runs
the same continuation inside the flow (R26).
