.. ======================================================================
.. trial_place.rst
.. Trial placement from a clean checkout
.. ======================================================================

===============================
Shimoda-ADE trial placement R4
===============================

1 Run
=====

``make place`` was run at 8 threads in a clean checkout of commit 5ce07df,
followed by ``make check-floorplan reports bands``. Synthesis took 82 s, the
floorplan 42 s and placement 1,260 s, 23 minutes in all. The result equals
run R3 (``build/pd2``) figure for figure, so the flow repeats at a fixed
thread count.

2 Timing
========

``scripts/report_placed_timing.tcl`` times the placed database at
ss 1.60 V 100 C in mode func with ideal clocks, scan flip-flops, clock gates,
5% derates and the specification's uncertainty. It then scales the wire
capacitance as the kit update does and times it again::

    kit RC                   WNS   -0.586 ns   TNS     -1.867 ns   hold WNS   0.308 ns
    kit update RC            WNS   -1.337 ns   TNS    -16.306 ns   hold WNS   0.311 ns
    kit update cost          0.751 ns of WNS

The worst slack lies within 5% of the 13.333 ns period (-0.67 ns), which was
the goal at this stage. The kit update costs 0.75 ns, which the design must
keep in reserve at sign-off. Placement with the timing repair of later
stages is expected to recover the present miss.

3 Floorplan checks
==================

``scripts/check_floorplan.tcl`` passed every item but one::

    FAIL utilization                  47.1% of 881888 um2 left by macros and halos (target 45%)
    PASS halos                        0 cells and 0 rows within 10.0 um of an SRAM
    PASS macro_orientation            seven SRAMs, all R90
    PASS pin_sides                    260 north, 105 west
    PASS north_pin_order              260 pins in the frozen order
    PASS routing_layers               signals on met1 to met4, 0 nets routed so far
    PASS scan_flops                   4990 flip-flops, all scan

The standard cells, taps and repair buffers cover 415,595 um2 after
detailed placement. The outline was set from the macro row before the RTL
was written, so utilization is a result here and not yet a target. The RTL
freeze will size the outline from the measured area (specification,
section 9).

Every SRAM dout net that is read stays within 20.5 um and 5.74 fF with the
kit update's capacitance, against 150 um and 15 fF.

4 Bands
=======

``scripts/report_bands.tcl`` gave the figures below::

    Band              width um height um   area um2   free um2  density  local p95  local max
    North band          1870.4     200.1     374334     357634    48.8%      62.4%      73.4%
    Upper macro row     1870.4     479.8     897361      96129    34.7%      56.9%      69.4%
    Middle band         1870.4      86.0     160888     131663    48.9%      59.1%      63.6%
    Lower macro row     1372.5     479.8     658553      57578    36.9%      53.2%      57.4%
    West area            497.9     479.8     238883     238883    51.0%      68.9%      75.7%

    FAIL north band local density above 65.0%

The north band averages 48.8%, but the lanes cluster under their pins and
the densest 50 um bins reach 73.4%. A density cap over the band is the next
change to the placement scripts.

5 Not run
=========

Clock trees, routing and the sign-off run were not part of this run.
