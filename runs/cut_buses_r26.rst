Cut report by bus, R26 placement (baseline)
===========================================

The cut report was run on R26's placed database (3_place.odb of the
clean-checkout build at commit 45c7d87, the same placement as R12 and
R23) to find which buses fill the two horizontal bands (design review
finding FR-5). It is the baseline for the revision that rebuilds the
datapath by position.

Commands::

    CUT_DB=.../3_place.odb CUT_DUMP=r26.dump openroad -threads 1 -exit scripts/cut_crossings.tcl
    python3 scripts/cut_buses.py r26.dump --step 200 --csv r26_buses.csv

A net counts at a cut when its pins lie on both sides of the line. It is
given to the band of the pins nearest the line on either side, the north
band where one of them is there, else the middle band. Its bus is named by
the register groups at its two ends: gates are traced back and forward to
the nearest registers, memories or block pins. Positions are instance
centres, so the figures are lower bounds of what the router sees.

1. Totals
---------

The budget of each band is 60% of its met3 tracks (north band 200.1 um,
294 tracks, budget 176; middle band 168.3 um, 247 tracks, budget 148).

=============  ====  ====  ====  ====  =====  =====  =====  =====  =====
Band, x (um)   200   400   600   800   1000   1200   1400   1600   1800
=============  ====  ====  ====  ====  =====  =====  =====  =====  =====
North          272   327   393   447   392    339    332    337    235
Middle         246   323   387   318   447    376    375    340    261
West column    458   --    --    --    --     --     --     --     --
Upper row      --    24    15    15    14     9      7      7      --
Lower row      42    53    43    83    58     94     27     56     94
All            1018  727   838   863   911    818    741    740    590
=============  ====  ====  ====  ====  =====  =====  =====  =====  =====

Every cut of both bands is over its budget, the middle band by up to
three times. The lower-row figures are nets of the port registers fixed
in the channels.

2. Buses at x = 1,000 um
------------------------

The 911 nets that cross x = 1,000 um fall into these groups.

=================================================  =====  ======  =====
Group                                              North  Middle  All
=================================================  =====  ======  =====
Update: steps, COEF row capture, delay and sums    3      295     352
Sum gather (holding registers, row select)         138    0       138
ACC write row (update_acc to acc_din0)             56     41      97
Nets inside one lane                               92     0       92
Window readback to the scheduler (96 + 96 bits)    0      87      88
Push set buffers and beat                          33     1       34
Snapshot pins to lanes                             30     0       30
Clock                                              10     5       18
Other                                              29     18      61
=================================================  =====  ======  =====

The largest single buses are the update's step broadcast (87 nets from
u_update.active_steps to the shift terms), the window readback (73 nets
into u_sched.win_rdata), the holding registers to the row select (106
nets) and the row select's address (20 nets). The update and the gather
together are 490 of the 911 nets. Nets inside one lane (92 at
x = 1,000 um, 199 at x = 1,800 um) cross a cut because a lane is about
90 um wide; they are not buses and stay wherever a cut runs through a
lane.

3. Not measured
---------------

Scan, reset and clock nets are counted but not separated from the buses
they serve. The report reads placement only, so detours around the
channels and the macros are not in the figures.
