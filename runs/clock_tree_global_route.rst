.. ======================================================================
.. clock_tree_global_route.rst
.. Clock trees and the first global route of build/pd4
.. ======================================================================

=====================================================
Clock trees and global routing of the pd4 placement
=====================================================

1 Clock trees
=============

Run R7 is ``make BUILD=build/pd4 cts`` on the placement of R6, and run R8
is ``make BUILD=build/pd4 global-route`` after it. The stock tree was built first on the build/pd3 placement, with the SRAMs
held off the tree and joined to the nearest register leaf afterwards. The
leaves that clock only ungated registers lay up to 838 um from some SRAM
clock pins, which then arrived 0.4 to 1.3 ns after the register mean. The
SRAMs were therefore left on the tree builder's own macro tree.

Two causes of skew were found in the stock tree. The constraints drive the
clock ports with buf_2, and core_clk drove 0.28 pF with a slew of 2.1 ns::

     2    0.284    2.130    1.574    1.574 ^ core_clk (in)

The tree builder also balances the clock pins of the 103 clock gates
against the ungated registers, so the registers behind a gate arrived up
to 1.3 ns after the others. The registers fed through buffers from the
snapshot, push, APB and scan ports spread from -0.68 to +0.82 ns around the
mean. ``flow/pre_cts.tcl`` now puts a
clkbuf_16 at each clock port and adds -balance_levels, and
``flow/post_cts.tcl`` puts clock buffers in front of the early registers
of each clock net before the constraints are read again. On build/pd4
this added 969 clock buffers::

    [INFO FLW-0985] post_cts.tcl: 969 leaf delay buffers

The table gives the core_clk arrivals of build/pd4 from
``scripts/report_clock_skew.tcl``.

==========  ================  ==========  ==========  ==========  =====================
Corner      Pins              min ns      mean ns     max ns      Worst port register
==========  ================  ==========  ==========  ==========  =====================
slow        4,914 registers   5.454       5.722       6.323       +0.381 ns
slow        14 SRAM pins      5.454       5.671       6.011       --
fast        4,914 registers   2.144       2.253       2.536       +0.151 ns
==========  ================  ==========  ==========  ==========  =====================

Both clocks pass the port-register bound of that script at both corners.
apb_pclk spreads over 59 ps at the slow corner.

2 Timing after the tree
=======================

After the repair in ``flow/post_cts.tcl``, with parasitics estimated from
placement and propagated clocks, the slack in the flow's mode is given
below.

======  ==========  =======  ==========  ====================================
Corner  Setup WNS   TNS      Hold WNS    Worst hold endpoint
======  ==========  =======  ==========  ====================================
slow    +0.154 ns   0.000    -0.111 ns   u_core_reset_sync.stage1/D
fast    +4.777 ns   0.000    -0.113 ns   u_core_reset_sync.stage1/D
======  ==========  =======  ==========  ====================================

The repair inserted 713 hold buffers and stopped on this endpoint::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The path runs from the core_rst_n port, whose minimum input delay counts
from the mean arrival, to the first synchronizer stage, which is clocked
later than the mean. Cell area rose from 376,146 um2 at placement to
418,107 um2.

3 Global routing
================

Global routing ran for 13 minutes, into its fourth round of extra
iterations, and was stopped with about 15,900 overflowing routing cells and
a total overflow near 160,000 tracks, which did not fall from round to
round. The
last congestion report shows where (``runs/global_route_congestion.png``,
red). Nearly all of the overflow lies over the SRAMs, whose LEF obstructs
met1 to met4, and in the middle band. The channels and the north band are
clear.

Every signal between the west area and the east part of the lower half
must cross over the middle band, because the lower macro row stands on the
core's south edge and the SRAMs leave no signal layer. A cut at x = 700 um
below the north band is crossed by 817 nets, at x = 1,150 um by 681 and at
x = 1,600 um by 462. The middle band is 86 um tall, which gives about 300
horizontal tracks on met1 and met3 after the 20% adjustment, before local
wiring. The update, push formatter and register file in the west area talk
to the COEF, ACC and COMMIT port registers in the channels far to the east,
and that traffic does not fit. No change of placement settings can close a
shortfall of this size. The floorplan needs more horizontal room between the
macro rows, or the units that use the east channels must move east.

4 Taller outline
================

Run R9 (build/pd5) repeats R6 to R8 with the core 250.24 um taller (92
rows), which the make command line sets through DIE_AREA and CORE_AREA
while the committed outline stays as it is. The middle band is then
334.4 um tall::

    [INFO FLW-0913] macros.tcl: west strip 50.36 um, middle band 334.42 um, north band 201.98 um

The placer moved the west area's logic into the middle band (west area
3.5% dense, middle band 36.1%), setup slack at placement was +1.945 ns and
the north band's peak was 53.9%. The overflowing cells fell by almost half
and the total overflow to under a third, and what stayed moved from the
middle band to the channel mouths and straight across ACC1, ACC2 and COEF1.

=========  ===============  ==================  ===================
Run        Middle band um   Overflowing cells   Total overflow
=========  ===============  ==================  ===================
R8         86.0             15,857              157,436
R9         334.4            8,487               44,461
=========  ===============  ==================  ===================

Both figures are from the router's report after 25 extra iterations. At
the end of its second round R9 was at 11,830 tracks of total overflow on
8,984 cells, and it was still running in its third round when this record
was written. R9's tree repair left the same hold miss at
u_core_reset_sync.stage1 (-0.272 ns slow, -0.200 ns fast).

Each turned SRAM has its write port (din0) on one face and its read port
(dout1) on the other, so every read, add and write of ACC and COEF data
runs from one channel to the next around the macro, through the channel
mouths. This traffic remains with the taller outline.

5 Open items
============

- Global routing overflows, so detailed routing, fill, the GDS and
  ``make route`` and ``make final`` were not run.
- Hold at u_core_reset_sync.stage1 (-0.111 ns slow, -0.113 ns fast) is not
  repaired.
- The clock slew at the typical corner was measured on build/pd4 after the
  tree, with estimated parasitics: 2,411 of 5,004 register clock pins are
  above 150 ps, the worst at 628 ps, on leaves of the push set buffers that
  span up to 450 um. A split of such leaves into 50 um groups cut this to
  696 pins (worst 352 ps) on build/pd3, but with 5,500 clock buffers in all,
  so it was not taken into the flow.
- The signoff command was not run on this database. Early sign-off on the
  CI path now fails its sdc item, because the stitched scan ports switch in
  mode func and no [[timing.port]] entry gives them a budget there.
- The chains cross the macro rows from channel to channel, and 113 of the
  4,990 scan connections of build/pd4 are more than 200 um long in x.
  Ordering them along the channels would take that wiring off the detours.
- The CTS comment in ``flow/config.mk`` was corrected after R6 to R8 ran, so
  ``make BUILD=build/pd4`` would start again from synthesis.
