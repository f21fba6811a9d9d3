.. ======================================================================
.. placement_north_band.rst
.. North band density, add registers and scan stitching
.. ======================================================================

=============================================
Placement with a north band density limit
=============================================

1 Runs
======

Two placement runs were made at 8 threads with ``make BUILD=... place``
from this checkout's RTL, and are compared with run R3 (build/pd2), which
the global placement record describes. The runs differ as given below.

=====  ===========  ========================================================
Run    Build        Placement setup
=====  ===========  ========================================================
R3     build/pd2    no band limit, chains not stitched
R5     build/pd3    band blockage at 80%, chains stitched, registers of the
                    four accumulator adds fixed in the middle band
R6     build/pd4    band blockage at 85%, chains stitched (kept)
=====  ===========  ========================================================

2 North band density
====================

The placer's timing mode raises its target density after each of its two
repairs. The global placement log of build/pd2 reads::

    [INFO GPL-0110] Timing-driven: new target density: 0.6364834
    [INFO GPL-0110] Timing-driven: new target density: 0.726548

Its global placement already had a 50 um bin of the north band at 77.3%,
and legalization left 73.4%. ``flow/macros.tcl`` now puts a soft partial
blockage over the band (``dbBlockage setMaxDensity``). The global placer
fills the blocked 15% of the band's sites with dummy cells, while legalization,
the resizer and the tree builder skip soft blockages. Two global
placements without the timing mode, on build/pd2's netlist at a density of
0.64, gave a peak of 68.4% without the blockage and 58.5% with it at 85%.

The table gives the bands of the three placements from
``scripts/report_bands.tcl``.

================  ===========  ===========  ===========
Band, local max   build/pd2    build/pd3    build/pd4
================  ===========  ===========  ===========
North band        73.4%        57.7%        61.8%
Upper macro row   69.4%        66.7%        75.5%
Middle band       63.6%        74.8%        71.5%
Lower macro row   57.4%        75.1%        83.6%
West area         75.7%        71.7%        68.7%
================  ===========  ===========  ===========

The north band's mean density fell from 48.8% to 42.8%, and its 95th
percentile from 62.4% to 54.4%. The cells that left it went to the
channels and the middle band. The lower macro row's peak is in the
channels, where the port registers are fixed.

3 Add registers
===============

The worst path of build/pd2 ran from ``u_combine.sums[38]`` to
``u_combine.update_acc[66]`` (-0.586 ns) through 27 gates and 12 buffers,
nine of them inserted for long wires, over cells placed from x = 233 to
935 um. Synthesis maps the accumulator add as a carry chain, and the placer
spread its bits toward the din and dout registers of different SRAMs. In
build/pd3 the registers of each add were fixed as one block in the middle
band before global placement (R5). The logic did not follow them::

    u_combine.accumulators[49]$_DFF_P_        786.6    544.0
    place22220                                 60.3    495.0
    _16622_                                   310.0    549.4
    _16770_                                   496.3    933.0
    u_combine.update_acc[59]$_DFF_P_          847.3    530.4

The middle band was full (55.4% mean), so the adder gates were pushed
along it and into the channels, and WNS fell to -1.953 ns. The fixed
blocks were taken out of the flow again.

4 Timing
========

Slack is taken by ``scripts/report_placed_timing.tcl`` at
ss_100C_1v60 in mode func, with ideal clocks, the scan flip-flops and
clock gates, 5% derates and the setup uncertainty.

===========  ============  ==============  ===============  ===============
Build        WNS, kit RC   TNS, kit RC     WNS, update RC   TNS, update RC
===========  ============  ==============  ===============  ===============
build/pd2    -0.586 ns     -1.867 ns       -1.337 ns        -16.306 ns
build/pd3    -1.953 ns     -18.772 ns      -2.662 ns        -33.695 ns
build/pd4    +1.141 ns     0.000 ns        +0.728 ns        0.000 ns
===========  ============  ==============  ===============  ===============

In build/pd4 the worst path is from push_ready to the push registers. The
timing cost of the band limit was not measured on its own, because the
placer's timing mode gives different placements from run to run and
build/pd4 has the stitched chains as well. Its placement met setup with
1.141 ns to spare. The placement is shown in ``runs/north_band.png``.

5 Scan chains
=============

``flow/scan_chains.tcl`` stitches the chains after global placement, in
POST_GLOBAL_PLACE_TCL, ahead of the placement checks. The run logged::

    [INFO FLW-0973] scan_chains.tcl: 9 chains of 612 613 612 613 612 613 612 613 90 flops

Chains 0 to 7 hold the core_clk flip-flops in stripes of equal count from
north to south, and chain 8 the apb_pclk ones. Each synchronizer's second
stage follows its first. ``scripts/check_floorplan.tcl`` passed every item
on build/pd4, utilization included (44.2%). Its chain tracing had taken a
functional output behind a port buffer for a second scan load, and now
counts only scan outputs. ``tests/check_floorplan_negative.sh`` cuts chain
0 at its first flip-flop and expects the scan_chains item to fail.

6 Open items
============

- The timing cost of the band limit is not isolated.
- The adder of u_update (held_carry to total, -0.230 ns in build/pd2) was
  not treated. It is not among the worst paths of build/pd4.
