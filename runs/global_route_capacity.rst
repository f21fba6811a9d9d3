.. ======================================================================
.. global_route_capacity.rst
.. Routing capacity of the second floorplan, runs R16 to R22
.. ======================================================================

=================================================
Routing capacity of the second floorplan
=================================================

1 Question
==========

R14 routed globally with no overflow once every capacity reduction was
taken off, and its detailed routing did not converge (92,635 violations
after the first iteration, 74,985 after the second in R15). Of the 20,129
violations that the detailed router listed for R15, 16,293 are met1 shorts
and spacing misses (9,120 and 7,173), against 2,505 on met2, 844 on met3
and 358 on met4. The global router had put 55.5% of met1's tracks to use,
met2 44.8%, met3 31.3% and met4 11.7%. Runs R16 to R22 ask which capacity
the global router can meet on this placement, and where it fails.

2 Runs
======

Each run routes R14's clock-tree database (R12's placement with the tree
of f16fddf, ``build/fp3c``, 48,536 nets) with
``scripts/capacity_route.tcl``, 30 extra iterations a round, at one
thread (R16 and R17 at four).
The reductions are those of met1, met2, met3 and met4. R16 and R17 ran
without the constraints, so the router did not know the clock nets and
routed them as signals on met1 to met4; R18 to R22 read R14's constraints.
The congestion report is the one after the 25th extra iteration of the
last round that wrote one. Runs that did not end were stopped once they
had written it; the router starts a new round of 30 while overflow
remains. ``scripts/congestion_bands.py`` sums the reports by band.

=====  ======================  ===========  ===========  ===========  ========================
Run    Reductions              Clock        Cells over   Overflow     Over a macro (cells)
=====  ======================  ===========  ===========  ===========  ========================
R16    0.6 0.35 0.2 0.1        as signals   16,502       36,794       11,370
R17    0.9 0.3 0.15 0.1        as signals   17,882       41,247       12,617
R18    0.2 0.2 0.2 0.2         met3-met4    6,759        48,323       5,664
R19    0.2 0.2 0.2 0.2         met1-met4    5,281        5,873        4,603
R20    0.1 0.1 0.1 0.1         met1-met4    --           190 at end   --
R21    0.3 0.1 0.1 0.1         met1-met4    4,308        18,667       3,689
R22    0 0 0 0                 met1-met4    --           139 at end   --
=====  ======================  ===========  ===========  ===========  ========================

R20 and R22 ended, after 36 min 9 s and 3 min 9 s, with 190 and 139
overflowing tracks. R20 ended with met1 59.9% used (167,966 of 280,452 after the
reduction), met2 54.7%, met3 42.0% and met4 15.7%. R22 ended with the
layers used as R14's were::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            323160        172446           53.36%             1 /  0 / 99
    met2            278828        121133           43.44%             0 /  0 /  0
    met3            207443         67353           32.47%             2 /  0 / 37
    met4            135600         14076           10.38%             0 /  1 /  3
    Total           945031        375008           39.68%             3 /  1 / 139
    [INFO GRT-0018] Total wirelength: 3315898 um

3 Findings
==========

Clock layers. With the clock nets held to met3 and met4 (R18, the flow's
setting), the middle band's horizontal overflow is 27,473 in 796 routing
cells, 35 tracks a cell: the clock trunks of the 103 gated branches take
met3 there. With the clock on met1 to met4 at the same reduction (R19) the
whole overflow falls from 48,323 to 5,873. R18 repeats what R14's stage
met with the stock 20% (above 20,000 overflowing cells, round after round).

Capacity. The reductions that a detailed router can meet on sky130hd
(R16, R17: 0.6 or more on met1) leave 16,000 to 18,000 overflowing cells,
two thirds of them over the macros: the router has no room left in the
bands and takes nets straight across the SRAMs. At 0.3 on met1 alone
(R21) the overflow still lies over the macros, 14,592 of 18,667 in
horizontal cells of the upper row. Only reductions of 0.1 or less end
near zero, and they leave met1 half used, as in R14, which is where the
detailed router fails.

Horizontal room. ``scripts/cut_crossings.tcl`` on the same database
counts the nets whose pins lie on both sides of a north-south line. At
x = 1,000 um, 920 nets cross the line, and the bands leave it 368.5 um
(north band and middle band) for 1,083 met1 and 541 met3 tracks::

    48536 nets, half-perimeter wire length 2278188 um, of which 1503025 um east-west
    cut x um     nets    free um met1 tracks met3 tracks
         400      741      368.5        1083         541
         600      883      368.5        1083         541
         818      796      766.0        2252        1126
        1000      920      368.5        1083         541
        1200      796      368.5        1083         541
        1359      736      766.0        2252        1126
        1600      721      368.5        1083         541

met3 alone holds 541 of the 920 crossings, so at least 380 of them must
run on met1 between the rails and the cells' pin landings, besides every
local horizontal net in the two bands. East-west spans make two thirds of the
half-perimeter wire length (1.50 of 2.28 m, clock nets included). That is why met1 carries the faults: the two bands carry the
whole die's east-west traffic, and the detailed router has to fit much of
it on met1 where the cells stand at 70 to 90% density, which takes it
many iterations (R25).

Density. R24 places the design again with a target density of 0.50
instead of 0.55 and the north band's partial blockage at 70% instead of
85% (``make place`` at three threads, from a working tree of 1dbae5c with
those two settings). Its densest bins fall only a little, north band
67.9% (R12: 75.2%), west column 88.7% (90.5%), middle band 79.9%, and
the east-west traffic stays: 818 nets cross x = 1,000 um, 1.41 of 2.13 m
of wire length runs east-west. Its trial global route
(``scripts/trial_global_route.tcl``, 0.2 on every layer, no clock nets)
ends with 934 overflowing tracks, against R12's 288. Spreading the cells
does not shorten the bands' traffic.

4 Pictures
==========

``runs/capacity_r16.png`` shows R16's overflowing cells (red) over the
bands and macros; ``runs/capacity_r18.png`` shows R18's. Both were drawn
by ``scripts/congestion_rects.py`` and ``scripts/layout_picture.py`` from
the reports named above and the bands of ``scripts/report_bands.tcl``.

5 What follows
==============

- Clock nets on met1 to met4 in global routing cut R18's overflow
  eightfold (R19). The flow still holds them to met3 and met4, and the
  change waits for a run that also judges the clock slew at sign-off
  (148.65 ps at the typical corner against 150 in R15), since met1 and
  met2 have more resistance.
- No capacity setting that a detailed router can meet makes the global
  route clean, and the bands stay the tightest part of the die. The
  detailed router, given iterations, does better than the global router's
  model: continued on R23's routing it fell from 21,892 to 3,557
  violations in six iterations (R25, ``runs/route_r23.rst``), where R14 and
  R15 had been stopped after two. Whether it clears the rest, or the
  east-west traffic must be shortened (the placement of the lanes, the
  combine and the update along the bands), stays open in
  ``signoff/pending`` under ``detailed_route``; the outline and the macro
  count fix the bands' height at 368.5 um.
