.. ======================================================================
.. gates_r45.rst
.. Gate runs R45 and on: the window value chain and the band heights
.. ======================================================================

===================================================================
Gate runs R45 and on: the window value chain and the band heights
===================================================================

R44 (``gates_r34.rst``) left 5,803 of global-route overflow in the middle
band's west half and its spill over ACC0, COEF0 and COEF1. Its cut report
gave 366 to 439 nets at every cut of the middle band between x = 200 and
1,200 um, against about 350 tracks that met1 and met3 leave there at the
gate's reductions. The runs below test three answers: fewer nets along
the band (the window value chain), more tracks in the band (a lower north
band and a taller middle band), and the push unit and slice 0 moved to
their own areas (unit anchors). Each was made with ``make BUILD=build
NUM_CORES=8 cts`` in a copy of the working tree, and judged with
``scripts/gate_report.sh`` as in ``gates_r34.rst``. None started detailed
routing.

1 Runs
======

=====  ==========  ==================================================================
Run    Commit      Change against R44
=====  ==========  ==================================================================
R45    22bad22     the window value passed from slice 3 to slice 0, each slice OR-ing
                   in its own (RTL of 52b1c3b); defaults otherwise
R46    (note)      north band 176.2 um (ADE_NORTH_BAND), middle band 182.1 um; RTL
                   of 35ea1de, without the chain
R47    (note)      north band 169.3 um, middle band 189.0 um; RTL of 35ea1de
R48    dbe84b4     R45 with the unit anchors (ADE_UNIT_ANCHORS=1): the push unit's
                   registers spread over the middle band west of x = 540 um and the
                   west column's lowest 200 um, slice 0's over the middle band from
                   x = 520 to 940 um, before the second global placement
R49    dbe84b4     R45 with the north band at 155.5 um (ADE_NORTH_BAND=155.5), middle
                   band 202.8 um
R50    dbe84b4     R45 with the north band at 148.6 um, middle band 209.7 um
R51    dbe84b4     R45 with the north band at 141.7 um, middle band 216.6 um
R52    (note)      R51's placement, its clock tree built again with the tree
                   builder's -balance_levels
R53    dbe84b4     R45 with the north band at 134.8 um, middle band 223.5 um
R54    dbe84b4     R51 with the middle band open to the placer at 55% of its sites
                   (ADE_MIDDLE_KEEP=55, was 60)
R55    dbe84b4     R45 with the north band at 127.9 um, middle band 230.4 um
R56    39fdfd5     R51 with the middle band at 50%
R57    39fdfd5     R53 with the middle band at 55%
R58    39fdfd5     R54 with the north band and the west column at 65% (ADE_BAND_KEEP=65,
                   was 70)
=====  ==========  ==================================================================

R46 and R47 ran from the working tree of 22bad22 with the RTL before the
window chain (35ea1de); their flow is 22bad22's (the note). R45 ran
from the working tree that became 22bad22, with the RTL of 52b1c3b; R48
and R49 from the working tree that became dbe84b4. The north band's
height is the distance from the core's top to the upper row's halo; the
row's top face is then set 0.8 um inside a routing cell, so the heights
move in steps of 6.9 um. R50 to R55 ran from working trees equal to
dbe84b4 in the flow, R56 to R58 from working trees equal to 39fdfd5, each
with the settings given on make's command line. R52 (the note) is R51's
folder with ``-balance_levels`` added to the tree builder's options in
``flow/pre_cts.tcl`` and the clock-tree stage run again.

2 Gate figures
==============

==========================================  ===========  ===========  ===========  ===========  ===========  ===========
Gate                                        R44          R45          R46          R47          R48          R49
==========================================  ===========  ===========  ===========  ===========  ===========  ===========
Middle band height (um)                     168.3        168.3        182.1        189.0        168.3        202.8
Nets over a macro across the upper row      12           21           11           13           24           13
Nets across the upper row, all (placed)     277          338          287          294          368          292
North band buses, worst cut                 303          325          273          275          442          263
Middle band buses, worst cut                439          433          463          459          568          460
Global route, overflowing cells             5,102        4,860        4,833        4,381        18,150       2,230
Global route, overflow                      5,803        5,398        5,380        4,783        27,464       2,423
  of the cells, over a macro                3,426        3,214        3,145        2,809        12,741       1,299
North band densest bin (65%)                72.1%        76.4%        72.9%        70.6%        85.8%        72.8%
West column densest bin (70%)               78.6%        71.0%        73.2%        75.6%        84.4%        80.2%
Middle band densest bin (70%)               70.9%        65.3%        67.0%        64.6%        77.7%        70.1%
Setup before the post-tree repair (ns)      -1.00        -0.24        -1.12        -1.23        -2.02        -1.11
Setup after the post-tree repair (ns)       -0.238       +0.256       -0.197       +0.540       +0.030       -0.159
Port registers outside 0.5 ns, slow         91 of 535    0 of 535     68 of 535    68 of 535    17 of 535    214 of 535
==========================================  ===========  ===========  ===========  ===========  ===========  ===========

==========================================  ===========  ===========  ===========  ===========  ===========
Gate                                        R50          R51          R53          R54          R55
==========================================  ===========  ===========  ===========  ===========  ===========
Middle band height (um)                     209.7        216.6        223.5        216.6        230.4
Crossing budgets, north and middle          139, 184     133, 190     127, 196     133, 190     121, 202
Nets over a macro across the upper row      16           11           14           13           22
Nets across the upper row, all (placed)     259          244          243          255          256
North band buses, worst cut                 220          200          194          208          207
Middle band buses, worst cut                495          503          516          475          521
Global route, overflowing cells             1,880        1,531        1,558        1,103        1,867
Global route, overflow                      2,049        1,667        1,671        1,143        2,023
  of the cells, over a macro                1,045        748          793          524          929
North band densest bin (65%)                71.5%        77.4%        71.7%        76.6%        72.6%
West column densest bin (70%)               79.4%        78.1%        71.9%        74.8%        71.9%
Middle band densest bin (70%)               72.3%        70.8%        68.2%        65.2%        63.1%
Setup before the post-tree repair (ns)      -1.00        -1.90        -1.63        -0.87        -1.54
Setup after the post-tree repair (ns)       +0.602       +0.530       -0.027       +0.159       +0.027
Port registers outside 0.5 ns, slow         164 of 535   271 of 535   267 of 535   174 of 535   214 of 535
==========================================  ===========  ===========  ===========  ===========  ===========

==========================================  ===========  ===========  ===========
Gate                                        R56          R57          R58
==========================================  ===========  ===========  ===========
Middle band height (um)                     216.6        223.5        216.6
Crossing budgets, north and middle          133, 190     127, 196     133, 190
Nets over a macro across the upper row      12           23           11
Nets across the upper row, all (placed)     271          254          248
North band buses, worst cut                 229          200          198
Middle band buses, worst cut                490          512          513
Global route, overflowing cells             1,404        1,222        1,638
Global route, overflow                      1,491        1,310        1,754
  of the cells, over a macro                670          598          846
North band densest bin (65%)                74.8%        78.4%        75.0%
West column densest bin (70%)               74.5%        75.6%        71.9%
Middle band densest bin (70%)               61.9%        65.2%        65.2%
Setup before the post-tree repair (ns)      -1.93        -0.93        -1.18
Setup after the post-tree repair (ns)       +0.091       +0.374       +0.311
Port registers outside 0.5 ns, slow         140 of 535   225 of 535   208 of 535
==========================================  ===========  ===========  ===========

The crossing budgets of R44 to R48 are 176 and 148 nets, those of R46
164 and 160, of R47 157 and 166, of R49 145 and 178: 60% of each band's
met3 tracks at its height (``scripts/row_edges.tcl`` from 39fdfd5 on;
the runs before it were reported against 176 and 148 and are given here
against their own). R52's figures equal R51's to the last digit: the
tree builder reports "-balance_levels is obsolete" (CTS-0132) and builds
the same tree. The crossing figures are on the placed database, the rest on the
clock-tree database. "Setup before the post-tree repair" is the
clock-tree stage's own report, as in ``gates_r34.rst``; "after" is
``scripts/report_cts_setup.tcl`` on the clock-tree database, which holds
the repair of ``flow/post_cts.tcl`` (slow corner, mode func, propagated
clocks, placement parasitics). That script was added with these runs and
run on R44's database as well; it stops with status 1 on a database that
does not exist (tried once). The setup gate is 5% of the period,
-0.667 ns: after the repair every run holds it, and R44 held it too
(-0.238 ns), which the earlier records did not measure.

3 What the figures show
=======================

The window value chain (R45) takes the four slices' window values off
the band: the cut report shows one 24-bit path at every cut
(``u_update.g_port1 -> u_sched.win_rdata``, 24 to 25 nets) where R44 had
51 to 71 nets from the four slices. The overflow fell by 7% (5,398), within
what runs of one setting differ by.

A taller middle band helps at every step up to about 217 um: 5,380 at
182.1 um (R46), 4,783 at 189.0 um (R47), 2,423 at 202.8 um (R49), 2,049
at 209.7 um (R50) and 1,667 at 216.6 um (R51); 223.5 um (R53) gave the
same as R51 and 230.4 um (R55) more (2,023). The north band stayed clean
in the global route down to 138.0 um (one overflowing cell at most). The north band's densest bin
stays between 70.6% and 78.4%, near R44's 72.1%, since the north band's
average density at placement stays between 54.8% and 59.0% (R44: 56.2%)
however low the band: the placer moves cells that stood there into the
taller middle band. What overflows in R49 is the
middle band from x = 450 to 1,000 um and its spill over ACC0's and
COEF0's facing edges (``congestion_r49.png``): the place of slice 0 and
of the push unit's set buffers. At x = 600 and 800 um the largest buses
are the push unit's COMMIT write gather (``u_push.g_buffer ->
u_push.commit_din0``, 21 to 34 nets) and beat gather (22 to 25), slice
0's COEF write row (``u_slice0.total -> u_update.g_port0``, 22 to 26),
the window write value (22 to 24), the window chain (23 to 24) and the
clock (25 to 28).

With the middle band at 216.6 um, a lower cap over it spreads its
cells: 55% of its sites (R54) left 1,143 of overflow against 1,667 at
60% (R51), and 50% (R56) 1,491; 55% with the north band at 134.8 um
(R57) gave 1,310, and 55% with the north band and the west column capped
at 65% (R58) 1,754. Runs of settings this close differ by more than the
settings explain (``gates_r34.rst``, section 6), so R54's settings were
taken as the defaults (9bba9d0) for their figure, not as a proven optimum.
What overflows in R54 is the middle band from x = 400 to 1,000 um, where
the push unit's set buffers stand, horizontally (409 cells), and the
mouth of the lower channel between COEF0 and COEF1, where COEF0's write
port registers and COEF1's read port registers meet (290 vertical cells
over the lower row, ``congestion_r54.png``).

The unit anchors (R48) did what they were meant to at placement: the
push unit stands at the west end and in the west column, slice 0 east of
it (``placement_r48.png``). But fixing every register of a unit at a
spread position tore the units' own paths apart: slice 0's carry and sum
nets crossed the cuts (42 nets of ``u_slice0.held_carry ->
u_slice0.total`` at x = 600 um), the register file and the scheduler were
pushed out of the west column into the north band (85.8%), and the
overflow rose fivefold to 27,464. The anchors stay in the flow as an
option, off by default, and are not taken further.

Port-register skew at the slow corner varies from run to run between 0
(R45) and 214 (R49) of 535 outside the 0.5 ns window, with the tree
builder's settings unchanged. In R49 the push output registers' clock
arrives 0.9 ns before the mean (``u_push/push_data[61]``, -0.917 ns); in
R46 and R47 lanes at the west end arrive late (+0.666 and +0.850 ns). The
cause is not yet traced; the item stays open.

4 R59, the committed defaults
=============================

R59 builds commit 9bba9d0, whose defaults are R54's settings (north band
141.7 um, middle band open to the placer at 55%), from a clean clone with
``make NUM_CORES=8 cts``. Its figures equal R54's to the last digit, as
a run of the same flow at the same thread count should: 1,143 of
overflow in 1,103 cells, 524 of them over a macro.

==========================================  ====================================
Gate                                        R59
==========================================  ====================================
Crossing budget, north and middle           208 against 133, 475 against 190
                                            (missed at 15 of 18 cuts)
Global route at 0.45, 0.35, 0.10, 0.10      1,143 in 1,103 cells (missed)
Densest bins, north, west column, middle    76.6%, 74.8%, 65.2% (north and west
                                            column missed)
Setup at the slow corner, after the repair  +0.159 ns (held; limit -0.667 ns)
Port registers, slow and fast               174 of 535 outside 0.5 ns, worst
                                            +1.042 ns; fast within (+0.416 ns)
Placed utilization                          45.3% against 45% (missed; R44
                                            45.8%)
==========================================  ====================================

The worst path after the post-tree repair runs from the input
``push_ready`` through a column pair (``feedthrough_1_20_near`` and
``_far``, 0.63 ns) into the push unit's COMMIT write data select and
``u_push/commit_din0[16]``, 6.3 ns of logic and wire after the 5.3 ns
input budget. The middle band's largest buses at x = 600 and 800 um are
the push unit's COMMIT write gather (20 to 33 nets) and beat gather (15
to 28), the window write value (12 to 30 to each unit), slice 0's COEF
write row (23 to 24), the window chain (24) and the clock (26). The late
port registers are lanes 8 and 9 at the middle of the north band
(``g_lane[8].u_lane/first``, +1.042 ns). Their branch carries five of
the tree builder's balancing buffers in series (``delaybuf_82`` to
``delaybuf_86``, clkbuf_16, 2.4 ns together at the slow corner) between
the third level of the tree and the leaf, ahead of the lane's operand
clock gate.

R60 to R62 build R59's clock tree again on its placement, each with one
option of the tree builder added in ``flow/pre_cts.tcl`` (working trees
of d19ba07), and time it with ``scripts/report_clock_skew.tcl`` and
``scripts/report_cts_setup.tcl``. None was taken into the flow.

=====  ======================================  ===================  ==========  ===========  ===========
Run    Option                                  Port registers slow  Worst ns    Fast         Setup ns
=====  ======================================  ===================  ==========  ===========  ===========
R59    none                                    174 of 535           +1.042      within       +0.159
R60    ``-obstruction_aware``                  174 of 535           +1.042      within       +0.159
R61    ``-distance_between_buffers 100``       334 of 535           +1.130      within       +0.288
R62    ``-no_insertion_delay``                 131 of 535           -1.407      1 of 535     +0.225
=====  ======================================  ===================  ==========  ===========  ===========

R60 builds the same tree as R59, so the option is the builder's default
behaviour here. R61's repeaters raise the mean arrival from 4.95 to
7.03 ns and the spread with it. R62 drops the 130 balancing buffers that
the builder adds for the SRAMs' insertion delay, which takes the late
lanes in but leaves the push unit's registers 1.4 ns early and the
registers' spread wider (2.66 ns against 2.01 ns). The port-register
window therefore needs the gated branches balanced, which the builder
does only coarsely (its balancing buffers sit on whole gated subtrees).

R63 and R64 build d19ba07 from clean clones with the north band and the
west column open to the placer at 75% and 80% of their sites
(ADE_BAND_KEEP, 70 by default), to draw more of the middle band's cells
into the north band, which routes without overflow. R63 gave 1,216 of
overflow in 1,144 cells (R59: 1,143) with the west column's densest bin
at 85.2%, and R64 1,786 in 1,685 cells, with 81.2% and 86.4% in the
north band and the west column. The caps stay at 70%.

R65 and R66 open the upper row's channels and east strip to the placer
(working trees of 21342ed with the soft blockages over them left out in
``flow/macros.tcl``, R65, or made partial at 40% of their sites, R66), so
that cells above the middle band's congested stretch could stand in
channel 1 beside it. The cells then took the columns' vertical tracks:
the overflow over the upper row rose to 6,550 in R65 (5,570 cells) and
the total to 8,303, and R66 gave 4,150. Only 145 and 182 nets crossed
the row, against 255 in R59, because the crossing nets' cells moved into
the channels with them. The channels stay free of logic.

R67 and R68 run the second global placement in the timing mode, as the
first one is (design review RV3-2), in working trees of 67bc311 with
``-timing_driven`` added to its options in ``flow/channel_feedthrough.tcl``.
R67 stopped in the placer's first non-virtual timing iteration with
"EST-0104 inconsistent parasitics state", since the first round's pairs
had changed the nets after the last estimate. R68 estimates the
parasitics again just before the second placement and runs through:
1,216 of overflow in 1,151 cells (R59: 1,143), densest bins 71.0%, 73.2%
and 66.9% (R59: 76.6%, 74.8%, 65.2%), setup after the repair +0.073 ns
and 248 of 535 port registers outside the window. Its gain is within what
runs of one setting differ by, so the second placement stays without the
timing mode.

5 Not run or not met
====================

No run holds the four gates, so no detailed routing was started. The
crossing budget and the densest bins of the north band and the west
column are missed in every run of this record and of the two before it,
and the global route's overflow, now 1,143, has fallen by four fifths
since R44 (5,803) and by eleven twelfths since R32 (12,224) without
reaching zero. The ECO and the hand-off therefore still run on R26's
routed database. The port-register skew at the slow corner was not
worked on. Each run's pictures are ``placement_rNN.png`` and
``congestion_rNN.png`` (R52 has none of its own, since its figures are
R51's).
