.. ======================================================================
.. global_place.rst
.. Global placement with fixed SRAM port registers
.. ======================================================================

=================================================
Shimoda-ADE global placement and port registers
=================================================

1 Runs
======

Shimoda-ADE holds 37,509 instances at global placement (seven
sky130_sram_1kbyte_1rw1r_32x256_8 macros, 4,990 scan flip-flops and 11,228
taps). Every run below was made at 8 threads unless noted, from the RTL and
flow in this checkout.

===========  ==================================  ==========================================================
Build        Command                             Purpose
===========  ==================================  ==========================================================
build/ci     ``make BUILD=build/ci ci``          CI path from a clean folder, sections 2 to 4
build/pd2    ``make BUILD=build/pd2 place``      placement stage at 4 threads, sections 4 and 5
build        ``make place``                      placement before this change (reference)
===========  ==================================  ==========================================================

The build/pd2 run stopped in detailed placement, because the placer's
timing mode had resized six fixed registers over their neighbours. The
registers are now released before the resize step
(``flow/release_registers.tcl``), and the resize and detailed placement
steps were run again on the same global placement.

2 CI path
=========

``make ci-flow`` runs synthesis, the floorplan and global placement, then
``scripts/check_floorplan.tcl`` and early sign-off on the placer's database
(``BUILD/global_place/3_3_place_gp.odb``). It fails on any FAIL line and on
any verdict other than SIGNOFF PARTIAL. ``make ci`` adds both negative tests
on the same database.

CI places without the placer's timing mode. That mode runs repair_design on
the whole netlist at two overflow points and took 1,042 s of the 1,216 s
placement stage in the reference run, mostly on one core. Early sign-off
judges no slack, so the CI result does not depend on it. The hooks up to
global placement run in CI as in ``make place``.

The stage times of the clean CI run at 8 threads are given below.

=======================  ==========
Step                     Wall time
=======================  ==========
Synthesis                66 s
Floorplan                37 s
Global placement         174 s
check_floorplan          55 s
Early sign-off           42 s
Total (``ci-flow``)      387 s
=======================  ==========

Global placement itself took 100 s of its stage. The placement stage now
stops (FLW-0941 to FLW-0964) on a constraint pattern that matches nothing, an
unconstrained endpoint or port, a macro that is unfixed, outside the core,
off the manufacturing grid or overlapping another, a supply pin that no
connection rule reaches, and an unconnected grid shape or fixed instance.
``tests/place_check_negative.sh`` shows each of these failing once.

Before legalization a cell can stand anywhere, and 247 cells lay in the
halos of the CI database. On that database (``CHECK_STAGE=global``) the halo
item of check_floorplan judges the rows and the fixed cells, which keep
legalized cells out. A row added inside a halo fails it.

3 Early sign-off
================

The first early run failed one item::

    FAIL  sdc          20 of 21 items passed, 47 s
            fail input_delay/func: core_rst_n: no [[timing.port]] gives input_ns

The specification gives core_rst_n no port budget in func. Outside shift
both reset inputs feed only their two-flop synchronizers, so they are now
bounded like the crossings, by set_max_delay of one period of their clock
with -ignore_clock_latency, in addition to their input delays. They keep
their hold checks. The CI run then ended as follows::

    PASS  placement    2 of 2 items passed, 37 s
    PASS  constrained  19 of 19 items passed, 42 s
    PASS  exceptions   3 of 3 items passed, 42 s
    PASS  sdc          21 of 21 items passed, 42 s
    SIGNOFF PARTIAL shimoda_ade (not signed off): 5 passed

4 SRAM dout nets
================

The timing-driven placer left the dout capture registers up to 151.5 um
from their pins, and 181 of the 320 read dout nets were above 15 fF with the
kit update's capacitance. ``flow/sram_registers.tcl`` now finds every
register that connects directly to an SRAM data, address or control pin and
fixes it on the free site nearest the pin, before global placement. Beside an
east or west face that is the middle 40 um of the channel. Of 607 such
registers, 598 are fixed. The nine left to the placer drive address and
control pins on the south face of the lower row, which stands on the core's
edge with no rows below it.

The table compares the dout nets (length as the half perimeter of the pins,
load with the kit update's capacitance, as ``scripts/report_placed_timing.tcl``
gives them).

=========================================  =========  ============  ==========  ==========
Database                                   Read nets  Over a limit  Longest um  Largest fF
=========================================  =========  ============  ==========  ==========
Reference placement                        320        181           151.5       31.71
Global placement, registers not fixed      320        288           1,413.8     281.94
CI global placement, registers fixed       320        0             19.7        5.59
Placement stage (build/pd2)                320        0             20.5        5.74
=========================================  =========  ============  ==========  ==========

The 128 dout pins that nothing reads (port 0 of the ACC and COMMIT macros) are
not counted. Slack at the slow corner with ideal clocks is given below for
both legalized placements.

=====================  ==============  ==============
Placement              WNS, kit RC     WNS, update RC
=====================  ==============  ==============
Reference              -1.171 ns       -1.781 ns
build/pd2              -0.586 ns       -1.337 ns
=====================  ==============  ==============

5 Bands
=======

``scripts/report_bands.tcl`` gives the cell area over the free area of each
band, and the local density in 50 um bins that are at least half free. The
figures of the build/pd2 placement are given below, with the reference
placement's local maximum for comparison.

================  ==========  ========  =========  =========  ===============
Band              Free um2    Density   Local p95  Local max  Reference max
================  ==========  ========  =========  =========  ===============
North band        357,634     48.8%     62.4%      73.4%      66.7%
Upper macro row   96,129      34.7%     56.9%      69.4%      66.4%
Middle band       131,663     48.9%     59.1%      63.6%      65.2%
Lower macro row   57,578      36.9%     53.2%      57.4%      63.9%
West area         238,883     51.0%     68.9%      75.7%      72.1%
================  ==========  ========  =========  =========  ===============

The north band meets the specification's 65% in 95% of its bins but not in
all. ``runs/placement.png`` shows the
placement, with each unit in its own colour. Combinational cells of the top
level keep no unit name after flat synthesis and are grey.

6 Open items
============

- The north band's local density peaks at 73.4% against the
  specification's 65%, and the reference placement already reached 66.7%.
- check_floorplan fails utilization on both placements (47.1% and 46.8%
  against 45%), from the current RTL's area.
- Slack is not measured in CI, because nothing is repaired there.
- The placement stage has not been run from start to end with
  ``flow/release_registers.tcl`` in place, only its resize and detailed
  placement steps.
- Nine launch registers on the lower row's south face stay with the placer.
