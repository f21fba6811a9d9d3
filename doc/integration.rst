.. ======================================================================
.. integration.rst
.. Shimoda-ADE integration datasheet for the chip's top
.. ======================================================================

=====================================
Shimoda-ADE integration datasheet
=====================================

1 Design
========

Shimoda-ADE is hardened as one flat block, ``shimoda_ade``, in sky130hd
with seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. Its core clock
runs at 75 MHz and its APB slave at 50 MHz. The die is 1,890.60 um wide
and 1,267.52 um tall, with the core at 10.12 um from the west and east
edges and 10.88 um from the north and south edges. Every pin lies on the
north or west edge.

The block is not signed off. Its latest sign-off run, R100, ended
SIGNOFF OPEN with clock and electrical misses (section 10). The
hand-off views are written by ``make handoff`` from the database of the
kit-update ECO on R100 (section 9), with the updated extraction rules.
Figures marked as the hand-off run come from the run record *Hand-off
views of R26* (R26's final database on the released kit) unless a later
record is named. Every timing figure rests on the SRAM's typical-only
view and is an estimate. Run numbers refer to the *Shimoda-ADE run
table*.

2 Pins
======

2.1 Pin map
-----------

The ports and their functions are listed in the interface description
(*Shimoda-ADE interface*, section 1). The table below gives where they
lie. Signal pins touch the die edge, and their size is given along the
edge and into the die.

======  =====  ===============  ==========================  ===============  ========
Edge    Layer  Pins             Span                        Size um          Pitch um
======  =====  ===============  ==========================  ===============  ========
north   met2   260 signal       x = 13.43 to 1,877.17 um    0.28 x 1.00      7.19
west    met3   105 signal       y = 661.48 to 1,254.08 um   1.00 x 0.60      5.69
west    met5   30 VDD, 30 VSS   section 6                   1.60 or 1.74     27.20
east    met5   30 VDD, 30 VSS   section 6                   1.60 or 1.74     27.20
south   --     none
======  =====  ===============  ==========================  ===============  ========

2.2 Pin order
-------------

The order is frozen. On the north edge, from west to east, eight groups
follow one another. Group i (i = 0 to 7) holds snapshot bytes 3i, 3i + 1
and 3i + 2 of ``snap_data`` and then push byte i of ``push_data``, with
bit 0 of each byte at the west. Snapshot byte 23 does not exist, so the
last group holds bytes 21 and 22 only. The handshake and push control
pins lie between groups 3 and 4 in this order: ``snap_valid``,
``snap_ready``, ``push_valid``, ``push_ready``, ``push_track[0:4]``,
``push_beat[0:1]``, ``push_commit``.

On the west edge, from south to north, the pins follow in this order:

1. ``apb_prdata[0:31]``, ``apb_pslverr``, ``apb_pready``
2. ``apb_pwdata[0:31]``, ``apb_paddr[0:11]``
3. ``apb_pwrite``, ``apb_penable``, ``apb_psel``, ``apb_presetn``, ``apb_pclk``
4. ``test_mode``, ``scan_en``, ``core_rst_n``, ``core_clk``
5. ``scan_in[0:8]``, ``scan_out[0:8]``

3 Clocks and resets
===================

3.1 Clocks
----------

The two clocks are asynchronous. Each clock port drives a clkbuf_16 at
the pin, below which the block's tree is built. The insertion delay of
each clock, from the port to the registers, is given by the Liberty views
of the hand-off run on R26 and is shown below with the clock periods.

=========  ==========  ==========  ==================  ==================  ==================
Clock      Mode func   Mode shift  Insertion, ss       Insertion, tt       Insertion, ff
=========  ==========  ==========  ==================  ==================  ==================
core_clk   13.333 ns   40 ns       5.328 to 6.624 ns   2.971 to 3.757 ns   1.934 to 2.463 ns
apb_pclk   20 ns       40 ns       0.975 to 0.999 ns   0.558 to 0.574 ns   0.382 to 0.393 ns
=========  ==========  ==========  ==================  ==================  ==================

The spread of core_clk comes from the clock gates, behind which
registers arrive later than the ungated ones (specification, section
7.5). The port budgets count from the block's mean arrival (section 5),
so the top's tree must clock the detector array's registers near it.

apb_pclk may stop while no APB transfer is in progress. The core runs on
without it, and the bridge works again when the clock returns.

3.2 Resets and reset order
--------------------------

Both resets are active low and asynchronous. Each passes through a
two-flop synchronizer of its own clock on assertion and on release, so
it must be held low for at least two cycles of that clock. The interface
description (*Shimoda-ADE interface*, section 6) gives the behaviour of
each reset alone.

The block needs no order between the two resets. After core_rst_n is
released, the block clears every row of its memories in 256 core_clk
cycles, and snap_ready rises only then. An APB transfer during a core
reset or this sweep completes with apb_pslverr = 1 and has no effect,
so software must wait for the sweep before it loads coefficients. After
apb_presetn is released, the bridge waits 8 apb_pclk cycles and then
until the core is idle before it starts a transfer. Because assertion is
synchronized as well, a reset takes effect only at edges of its clock,
so at power-up each reset must stay low for at least two cycles of a
running clock.

4 Modes and scan
================

The block has two modes. test_mode is static within a mode, and scan_en
is held in each.

=======  =========  =======  ==================  =============================================
Mode     test_mode  scan_en  Clocks              Use
=======  =========  =======  ==================  =============================================
func     0          0        75 MHz, 50 MHz      normal operation
shift    1          1        25 MHz, 25 MHz      scan shift, reset synchronizers bypassed
=======  =========  =======  ==================  =============================================

Every flip-flop is scanned, and the clock gates open while scan_en is
high. Nine chains lie between ``scan_in[k]`` and ``scan_out[k]``, each
on one clock. Their lengths, from the scan shift simulation of R26, are
these.

=====================  ==========  ==========================  ==============================
Chains                 Clock       Flops                       Ports
=====================  ==========  ==========================  ==============================
0, 2, 4, 6             core_clk    612 each                    scan_in[k], scan_out[k]
1, 3, 5, 7             core_clk    613 each                    scan_in[k], scan_out[k]
8                      apb_pclk    90                          scan_in[8], scan_out[8]
=====================  ==========  ==========================  ==============================

In mode func, the scan outputs follow functional flip-flops and the scan
inputs reach deselected mux inputs. They keep the budgets of the other
ports of their clock. Capture, with scan_en low and test_mode high, is
not a sign-off mode and has not been timed.

5 Port timing
=============

5.1 Budgets
-----------

Every input is taken to be driven by a ``sky130_fd_sc_hd__buf_2`` and
every output to carry 20 fF. The budgets below are the specification's
(section 8), with a minimum of 0 ns on every port.

==========================================  ======  ==========  ===========
Ports                                       Mode    Input max   Output max
==========================================  ======  ==========  ===========
snap_*, push_*, core_rst_n, scan_*[0:7]     func    5.3 ns      6.0 ns
apb_*, apb_presetn, scan_*[8]               func    9.0 ns      10.0 ns
all                                         shift   16.0 ns     16.0 ns
==========================================  ======  ==========  ===========

Outside mode shift, a reset input feeds only its synchronizer and is
bounded by one period of its clock in place of a port budget.

5.2 Mean-arrival reference
--------------------------

Each port budget counts from the mean clock arrival at the block's
registers, not from the clock edge at the port. The SDC places every
delay against the register whose arrival lies nearest that mean
(``-reference_pin``). On R26's database the means are these (hand-off
run, with the SDC's driving cell on the clock port).

=========  ============  ============  ============
Clock      ss            tt            ff
=========  ============  ============  ============
core_clk   5.767 ns      3.216 ns      2.112 ns
apb_pclk   1.093 ns      0.624 ns      0.426 ns
=========  ============  ============  ============

A snapshot input launched by a register of the detector array must
therefore arrive within 5.3 ns of the block's mean core_clk arrival, and
the top's core_clk tree must deliver its own registers at about that
latency for the budgets to hold. The clock report of R26 placed the
core_clk port registers within +0.160 ns of the mean at the slow corner;
at R100's sign-off they lie within 0.686 ns of it at slow, 0.389 ns at
typical and 0.250 ns at fast (section 10).

5.3 Liberty views
-----------------

The views are written in mode func, one corner a session, with no input
driving cell and no output load, so that the top's own drivers and
loads are counted once. Their clock arcs hold the block's insertion
delay, and their input arcs hold the setup and hold requirements against
the clock pin. They carry no on-chip variation, so the top must apply
its own derates to the block's arcs (5% in the block's constraints, with
10% on the SRAMs, which a view cannot separate). Against flat timing of R26's
database, the input arcs of every view agreed within 0.1 ps and the
output arcs within 12.2 ps (hand-off run on R26). The flat netlist and
SPEF should be used for sign-off at the top, and the views for
implementation.

6 Power
=======

6.1 Feed points
---------------

The core grid has met1 rails, met4 straps north to south at a pitch of
27.14 um and met5 straps east to west. Over the upper macro row and the
bands the met5 straps are 1.60 um wide at a pitch of 27.20 um; over the
lower macro row the grid has one 1.74 um strap of each rail at its
bottom and one at its top, and the SRAMs' own grids (flow/pdn_macros.tcl)
below them. The supply enters only at the west and east ends of the met5
straps. The LEF gives a pin at every end, as listed below (figures of
R80's grid, generated by ``make power-sources``).

======  ======  ==========================  ==========================  ==========================================
Net     Pins    West edge, x                East edge, x                Strap centres, y
======  ======  ==========================  ==========================  ==========================================
VDD     60      10.12 to 11.72 um           1,878.88 to 1,880.48 um     16.66 and 485.18 (1.74 um wide); 500.48 +
                                                                        27.2n um, n = 0 to 27
VSS     60      10.12 to 11.72 um           1,878.88 to 1,880.48 um     13.26 and 488.58 (1.74 um wide); 514.08 +
                                                                        27.2n um, n = 0 to 27
======  ======  ==========================  ==========================  ==========================================

The same points are the sources of the sign-off IR-drop analysis
(``signoff/shimoda_ade.power.toml``). The 1.74 um straps' pins span 10.12
to 11.86 um and 1,878.74 to 1,880.48 um.

6.2 IR-drop share
-----------------

The specification allows the block 3% of drop per rail from the feed
points, with 6 mW for each SRAM. Sign-off's static analysis of R80's
final database, fed at the 60 points of each rail, gives a worst drop
of 12.6 mV on VDD and 12.7 mV on VSS, 0.70% of its 1.80 V supply, at
107 mW from a vectorless estimate (``runs/route_r80.rst``). In R26 the
project's own script gave 7.41 mV (0.46%) on VDD and 6.17 mV (0.39%) on
VSS at 96.8 mW and 1.60 V on the earlier grid. In a hierarchy the drops
of the levels add, so the chip's budget must hold the 3% share for the
block.

6.3 What the top must provide
-----------------------------

The top must bring VDD and VSS on met5 to every pin of section 6.1,
across the 10.12 um margin between the die edge and the core. A met5
strap of at least the pin's width on the same track, or a met5 ring
along each of the west and east edges joined to every pin, is enough.
The voltage at the feed points must stay within the chip's budget less
the block's share, at 1.60 V for the slow corner. The block has no met4
or lower supply pin, and no supply enters from the north or south.

7 Keep-outs and routing layers
==============================

Signals inside the block use met1 to met4, the clock nets met3 and met4,
and met4 and met5 carry the grid. The LEF obstructs li1 to met4 over the
whole die, and met5 between x = 11.72 um and x = 1,878.88 um over the
whole height. The top can therefore route nothing across the block, and
may use met5 only in the two strips at the west and east edges, for the
supply connections. Signal pins are reached from outside the die edge
on their own layer (met2 north, met3 west). The SRAMs' halos of 10 um
lie inside the die and need nothing from the top. The south edge has no
pin, and the east edge has only the supply pins.

8 Hand-off files
================

8.1 Files
---------

``make handoff`` writes the files below into ``build/handoff``, with
their checksums in ``shimoda_ade.sha256``. None of them is kept in the
repository.

=================================  ===========================================================
File                               Contents
=================================  ===========================================================
shimoda_ade.gds                    layout, a copy of the input database's GDS
shimoda_ade.v                      netlist of the input database
shimoda_ade.lef                    abstract with signal pins, feed-point supply pins, obstructions
shimoda_ade_ss_100C_1v60.lib       timing view, slow corner, mode func
shimoda_ade_tt_025C_1v80.lib       timing view, typical corner, mode func
shimoda_ade_ff_n40C_1v95.lib       timing view, fast corner, mode func
shimoda_ade_ss_100C_1v60.spef      parasitics, maximum RC
shimoda_ade_tt_025C_1v80.spef      parasitics, nominal RC
shimoda_ade_ff_n40C_1v95.spef      parasitics, minimum RC
shimoda_ade_func.sdc               block constraints of mode func, budgets resolved
shimoda_ade_shift.sdc              block constraints of mode shift, budgets resolved
=================================  ===========================================================

The SDC files are the block's constraints as read on the layout, with
each port budget written against one reference register. They use the
register nearest the mean arrival at every corner, where sign-off picks
one for each corner.

8.2 Rebuilding
--------------

The views are rebuilt by these targets. ``HANDOFF_DB`` names the input
database, with its netlist and GDS beside it under the same name, and
``HANDOFF_RULES`` the OpenRCX rules without their corner suffix.

==============================================  ===========================================================
Command                                         Result
==============================================  ===========================================================
``make handoff``                                views from the ECO database, rerun when an input's content changes
``make handoff HANDOFF_DB=PATH``                views from another final database
``make handoff-check``                          LEF against the database, views against flat timing
``make test-handoff``                           both checks on wrong inputs, which must fail
==============================================  ===========================================================

The default database is the ECO stage's
(``build/eco/results/shimoda_ade_eco.odb``), and the default rules are the
updated copies that the ECO derives (``build/eco/kit``). The checked views
of the hand-off run on R26 were built from a copy of R26's final database
on the released kit.

The block's database is rebuilt by ``make``. On the current machine the
chain repeats byte for byte at 8 threads; the route_fix round parted
between two machines (R88, ``runs/rebuild_r88.rst``). A route_clean pass
that stops at a pin without an access point runs again from its input
with that cell's nets taken out before its router
(``eco/clean_pass.sh``), and the route_edit stage lays the face joins
that the passes leave by rule (``flow/face_columns.tcl``). The layout is
that of the RTL before the COEF window mend (specification, section
6.5), with the mend laid on the routed database as a functional patch
in the route_trim stage (``patch/``); ``make patch-proof`` proves the
final database's next-state functions of the patched registers equal
to those of the netlist of the RTL, and sign-off's gate-level
simulation runs every bench run on both netlists.

9 Kit update and ECO
====================

The kit update (specification, section 11) bans the _0 and _1 drives of
the nand4, nor4, a2111oi and o2111ai families and dlygate4sd1, and raises
wire capacitance by 15% on met1 and met2 and by 10% on met3 to met5. The
ECO swaps the banned cells, repairs timing and reroutes, while macros,
pins, outline and grid stay as they are.

The update is derived at build time from the installed kit
(``make eco-kit``, ``eco/derive_update.py``), and the ECO runs on the
block's final database in two stages (``make eco`` and ``make
eco-trim``), with its own sign-off level, shimoda_ade_eco (``make
eco-signoff``). The eco stage runs the round with its guards
(``eco/eco_round.tcl``): it swaps the banned cells, repairs slew, setup
and hold, leads the touched nets over an empty grid, routes them to the
router's own end and cleans up in two route_clean passes; the eco_trim
stage runs the round again on that routed database with the extracted
parasitics (setup repair, a clock buffer of its own for a flip-flop
that still misses setup, hold repair), its passes, lays a buffer beside
each output pin whose driver stands over 600 um from it
(``flow/port_buffers.tcl``; none on R100's ECO, push_data[59] on R97's), then writes the views
and the GDS. On R100's database (``runs/eco_r100.rst``) it swapped 403
banned instances, left no banned cell in the netlist or the database,
and grew the cell area by 2.331%. Its sign-off: SIGNOFF OPEN, 26 groups
passing; open are slack (setup -0.028 ns at slow, 6 endpoints), antenna
(1 net), clocks (port skew 0.840 ns, clock-pin slew 642 ps) and
electrical (881 slew pins at slow). The ECO database holds the COEF
window mend as the block's does (``make patch-proof-eco``).
``make handoff`` builds the views from the ECO database with the
updated extraction rules; on R100's ECO database the hand-off check found
the LEF's 365 signal pins where the database has them, and the Liberty
views within -5.5 to +5.7 ps of flat
timing. Each corner's Liberty view is written in a session of its own,
so that the fast view carries no slow delays.

10 Known limitations
====================

The block is not signed off. The misses below stand in the pending list
of sign-off, each with the run that gave it (``runs/route_r98.rst``).

=========================  ====================================================================  ======
Item                       Figure                                                                Run
=========================  ====================================================================  ======
Routing                    sign-off's router check passes                                        R100
LVS                        clean                                                                 R100
DRC                        clean                                                                 R100
Antenna                    no net over the ratio                                                 R100
Setup                      passes at every corner, +0.149 ns                                     R100
Hold                       passes at every corner, +0.044 ns                                     R100
Port-register clock skew   0.686 ns from the mean at ss (72 of 549 over 0.5 ns)                  R100
Clock-pin slew             574.65 ps at tt against 150 ps, 37 of 5,144 pins over                 R100
Slew                       566 pins over at ss and 68 at tt (worst 1.425 ns, place15028/A);      R100
                           capacitance passes
Band density               93.7% north, 91.6% west column, 86.8% middle band in the              R100
                           densest 50 um bins, against 65% and 70%
Rebuild                    the route_fix round parts between machines (R85's against R88's);     R88
                           on one machine it repeats byte for byte at 8 threads
=========================  ====================================================================  ======

The hand-off itself has these limits (hand-off run on R26, unless a later run is named):

- A view models an output's own wire, from its last buffer to the pin,
  as pin capacitance, and its arc tables are read by linear
  interpolation between load points about 4.4 times apart: a long port
  wire (0.276 pF at push_data[59] before its port buffer) read 18 ps
  short of flat timing (``runs/eco_r95.rst``). The eco_trim stage keeps
  every output's driver within 600 um of its pin; a top that loads an
  output with much more than 0.02 pF reads its arcs between wider
  points.
- The Liberty views model mode func only. Shift timing at the top must
  be run flat from the netlist, the SPEF and the shift SDC.
- The views' output arcs may read setup up to 12 ps better than flat
  timing, and their hold arcs read worse, which is safe.
- The LEF has not been read into a top-level flow, so pin access to the
  feed points has not been tried.
- The internal hold misses above are inside the block and do not show in
  the views, which give only the boundary arcs.
