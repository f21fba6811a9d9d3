.. ======================================================================
.. handoff_r26.rst
.. Hand-off views written from R26's final database
.. ======================================================================

=================================================
Hand-off views of R26
=================================================

1 Run
=====

The hand-off stage was run on copies of R26's final database, netlist,
GDS and SRAM kit views, because the ECO database does not exist yet::

    make handoff HANDOFF_DB=build/r26/6_final.odb HANDOFF_KIT=build/r26/kit
    make handoff-check test-handoff HANDOFF_DB=build/r26/6_final.odb HANDOFF_KIT=build/r26/kit

``make handoff`` ran at commit 58962e5 with three one-thread jobs at a
time and took 138 s (extraction about 60 s a corner, a timing view 40 s,
the SDC of each mode 80 s). A second call with unchanged inputs reported
``run_stage: handoff is up to date``. The checks ran at commit 1e46a5f.
The views use the released kit and its extraction rules, so they do not
yet reflect the kit update, and every timing figure rests on the SRAM's
typical-only view and is an estimate.

2 LEF abstract
==============

``write_abstract_lef`` makes every met5 strap one supply pin over its
whole length. A top that took those pins could join the grid anywhere
along the block, and the pins of the straps cleared over the lower macro
row still cross the row, where the block has no metal::

    abstract: VDD had 45 pin shapes, longest 1870.36 um
    abstract: VSS had 46 pin shapes, longest 1870.36 um

``handoff/abstract.tcl`` therefore replaces them, in the session only, by
one pin at each end of every met5 strap that reaches the west or east
core edge, a square of the strap's width (1.6 um). These are the points
from which the IR-drop run and sign-off feed the grid. The abstract is
written with ``-bloat_occupied_layers``, and its met5 obstruction is cut
back to the inner edges of the end pins (11.72 to 1,878.88 um), so that
the chip's straps can cross the 10.12 um core margin to reach them::

    abstract: VDD now has 90 pin shapes, longest 1.60 um
    abstract: VSS now has 92 pin shapes, longest 1.60 um
    abstract: met5 obstruction     RECT  11.720 0.000 1878.880 1267.520 ;

``handoff/check_lef.py`` compares the LEF with a listing of the database
and with the sign-off feed points::

    signal pins: 365 in the LEF, 365 in the database, 0 placed differently
    VDD: 90 pin shapes on met5, 45 west and 45 east, longest 1.60 um; 90 met5 strap ends in the database
    VSS: 92 pin shapes on met5, 46 west and 46 east, longest 1.60 um; 92 met5 strap ends in the database
    LEF CHECK PASS

On the unmodified abstract the same check fails with
``FAIL VDD pins differ from the strap ends: 45 extra``, the centre and
obstruction misses and ``LEF CHECK FAIL``. ``tests/handoff_negative.sh``
repeats that case and adds a moved pin, a missing pin, an obstruction
over the feed points and a missing listing, each of which fails as
expected (9 passed, 0 failed, with the three view cases of section 3).

3 Liberty views
===============

3.1 Traps
---------

Each view is written by ``write_timing_model`` in a session of its own,
from the block's SDC in mode func. The view is read into a wrapper that
instances the block by its view, and its port slacks are compared with
flat timing of the block, both under ``handoff/boundary.sdc``. That file
counts port delays from the clock edge at the port, with no uncertainty,
derate or driving cell, so a difference in slack is a difference in the
boundary arc.

The closing notes of the sign-off manual expect two faults. The input
driving cell of the SDC is counted into every arc, and with several
corners loaded the fast view takes the slow corner's clock-to-output. A
third showed here: the SDC's 20 fF output load stays on the port while
the output tables are characterized, so every point of a table already
holds it, and a top that adds its own load counts it twice. The views
are therefore written from a copy of the SDC without ``set_driving_cell``
and ``set_load``, and ``handoff/run.sh`` fails unless it removed exactly
those two lines. The table gives the largest difference, view less flat,
for each way of writing the view.

=================================  ==============  ===============  ===============  ===============
View written                       Input setup     Input hold       Output setup     Output hold
=================================  ==============  ===============  ===============  ===============
ss, driving cell and load kept     -327.7 ps       +212.0 ps        -182.7 ps        +180.9 ps
ss, load kept                      -0.1 ps         +0.1 ps          -77.9 ps         +74.2 ps
ss, neither (hand-off)             -0.1 ps         +0.1 ps          +12.0 ps         -12.2 ps
ff, slow corner loaded as well     -0.1 ps         +0.1 ps          -5,661.1 ps      +5,513.5 ps
ff, alone (hand-off)               -0.1 ps         +0.1 ps          +7.9 ps          -8.0 ps
=================================  ==============  ===============  ===============  ===============

A positive difference in a hold column means that the view reads hold
better than the layout has it. The multi-corner fast view gives
snap_ready a clock-to-output of 8.47 ns at the smallest load, the slow
view's 8.47 ns, against 3.03 ns written alone. The SDC's derates do not
enter the views: views written with and without ``set_timing_derate``
were identical, so the top must apply its own derates to the block.

3.2 Hand-off views against flat timing
--------------------------------------

The expected difference is the interpolation of the seven-point output
tables and the output pin capacitance, a few picoseconds, and nothing on
the input arcs. ``make handoff-check`` allows 15 ps::

    ss_100C_1v60  core_clk  output  hold       82     6.681     6.681    -12.2  push_data[60]
    ss_100C_1v60  core_clk  output  setup      82    -1.533    -1.532    +12.0  push_data[58]
    VIEW CHECK PASS (tolerance 15 ps)

The table gives the worst port slack of each group under
``handoff/boundary.sdc``, flat and from the view, and the largest
difference over the group's ports.

=============  ========  =========  =====  ==========  ==========  ============
Corner         Clock     Check      Ports  Flat ns     View ns     Largest diff
=============  ========  =========  =====  ==========  ==========  ============
ss_100C_1v60   core_clk  in setup   195    7.915       7.915       -0.1 ps
ss_100C_1v60   core_clk  in hold    195    -4.682      -4.682      +0.1 ps
ss_100C_1v60   core_clk  out setup  82     -1.533      -1.532      +12.0 ps
ss_100C_1v60   core_clk  out hold   82     6.681       6.681       -12.2 ps
ss_100C_1v60   apb_pclk  in setup   47     9.375       9.375       +0.1 ps
ss_100C_1v60   apb_pclk  in hold    47     -0.577      -0.577      -0.1 ps
ss_100C_1v60   apb_pclk  out setup  35     6.949       6.949       +1.9 ps
ss_100C_1v60   apb_pclk  out hold   35     1.973       1.972       -1.4 ps
tt_025C_1v80   core_clk  in setup   195    8.119       8.119       -0.1 ps
tt_025C_1v80   core_clk  in hold    195    -2.690      -2.690      +0.1 ps
tt_025C_1v80   core_clk  out setup  82     2.459       2.460       +8.9 ps
tt_025C_1v80   core_clk  out hold   82     3.683       3.682       -10.3 ps
tt_025C_1v80   apb_pclk  in setup   47     10.036      10.036      +0.1 ps
tt_025C_1v80   apb_pclk  in hold    47     -0.370      -0.370      +0.1 ps
tt_025C_1v80   apb_pclk  out setup  35     8.380       8.380       +1.1 ps
tt_025C_1v80   apb_pclk  out hold   35     1.064       1.064       -1.2 ps
ff_n40C_1v95   core_clk  in setup   195    8.143       8.143       -0.1 ps
ff_n40C_1v95   core_clk  in hold    195    -1.764      -1.764      +0.1 ps
ff_n40C_1v95   core_clk  out setup  82     4.155       4.155       +7.9 ps
ff_n40C_1v95   core_clk  out hold   82     2.388       2.387       -8.0 ps
ff_n40C_1v95   apb_pclk  in setup   47     10.543      10.543      +0.1 ps
ff_n40C_1v95   apb_pclk  in hold    47     -0.262      -0.262      -0.1 ps
ff_n40C_1v95   apb_pclk  out setup  35     8.929       8.929       +1.0 ps
ff_n40C_1v95   apb_pclk  out hold   35     0.706       0.706       -1.0 ps
=============  ========  =========  =====  ==========  ==========  ============

The output differences lean the safe way for hold and up to 12 ps the
unsafe way for setup. The negative slacks are those of budgets counted
from the clock edge at the port, where the block's own budgets count
from the mean register arrival (5.767 ns at ss for core_clk, measured
in the same way with the SDC's driving cell), so they are no misses of
the block. test_mode, scan_en, apb_paddr[0] and
apb_paddr[1] have no timed path on either side.

The views give the clock insertion delay of each clock, which the top's
tree must allow for.

=============  ======================  ======================
Corner         core_clk min/max ns     apb_pclk min/max ns
=============  ======================  ======================
ss_100C_1v60   5.328 / 6.624           0.975 / 0.999
tt_025C_1v80   2.971 / 3.757           0.558 / 0.574
ff_n40C_1v95   1.934 / 2.463           0.382 / 0.393
=============  ======================  ======================

The session that writes each view also reports the block's own worst
hold, -0.18, -0.19 and -0.11 ns at ss, tt and ff, at the scan input of
u_update.accumulator_in[22]. That agrees with
R26's sign-off figures (-0.182, -0.189, -0.114 ns), so the hand-off
parasitics and SDC reproduce the sign-off timing of the block.

4 Not checked
=============

- The views model mode func only. Shift timing at the top must be run
  flat, from the netlist, the SPEF and the shift SDC.
- The SDC of each mode is write_sdc's output from a session with all
  three corners loaded, so each port budget refers to one register, the
  one nearest the mean arrival at every corner. Sign-off picks a register
  for each corner (u_apb.bridge_wdata[20] at ss, [17] at tt and [16] at
  ff, against [18] here). The files were not read back into a timing run.
- The SPEF files were not compared with sign-off's extraction beyond the
  hold figures above. They come from the same rules and cut resistances,
  but from the final database rather than sign-off's copy of it, and
  differ in their headers and name divider.
- The LEF was not read into a top-level flow, so pin access to the feed
  points and the signal pins across the bloated obstructions is untested.
- The GDS and the netlist are copies of the input, and no LVS or
  equivalence run was made on the copies.
- R26 is not signed off. Its routing, DRC, LVS, antenna, slack, clock
  and electrical misses stand in the pending list and carry into every
  view written from it.
