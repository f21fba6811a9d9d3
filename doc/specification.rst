.. ======================================================================
.. specification.rst
.. Shimoda-ADE block specification
.. ======================================================================

=====================================
Shimoda-ADE adaptation engine
=====================================

1 Design
========

Shimoda-ADE adapts the equalizer and noise-predictor coefficients of a
32-track tape read channel. The detector array sends decimated snapshots in
bursts of eight from one track. Twenty multiply lanes correlate each
snapshot's error and signal samples, and a burst's 29 partial sums are added
into that track's accumulators. Every 2 to 16 bursts of a track its 29
coefficients are updated, and the rounded set is pushed back to the detector
in four beats. The detector swaps the set in at the commit beat.

The block is hardened as one flat level, ``shimoda_ade``, in sky130hd at
75 MHz, with seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros. A second
sign-off configuration, ``shimoda_ade_eco``, takes the kit update on the
signed-off database. The lanes and the memories exchange wide buses every
cycle, so one level gives one timing view and no budgets between levels.

The ports, the snapshot and push formats and the register map are given in
the interface description (*Shimoda-ADE interface*). This document gives the
structure, the arithmetic, the pipeline, the clocks and the floorplan.

2 Units
=======

The RTL is SystemVerilog, one module per file. The lane count is the
parameter ``LANES`` (20). The table lists the units with the cell estimates
of the plan. Section 12 replaces them by the measured count.

====================  ===============  ==================================================  ==========
Unit                  Module           Function                                            Cells
====================  ===============  ==================================================  ==========
Top                   shimoda_ade      ports, memories, wiring                             --
Intake                ade_intake       handshake, burst framing, lane operand registers    1,000
Lanes (20)            ade_lane         8x8 signed multiply and 19-bit partial-sum add      20 x 900
Combine               ade_combine      holding registers, row select, ACC port registers   3,000
Update                ade_update       COEF port registers, update row control, steps      5,000
Value slices (4)      ade_slice        one value slot's accumulator add and update         --
Push formatter        ade_push         three set buffers, beats, COMMIT write, re-push     2,500
Scheduler             ade_sched        burst counts, interval ends, port and window slots  2,000
Registers             ade_regs         configuration, status, window requests              2,500
APB bridge            ade_apb          APB3 slave, four-phase request to the core          500
SRAM wrapper          ade_sram         one 256x32 macro
Clock gate            ade_clock_gate   sky130_fd_sc_hd__sdlclkp
Synchronizer          ade_sync         two-flop synchronizer
Reset synchronizer    ade_reset_sync   two-flop reset synchronizer with test bypass
====================  ===============  ==================================================  ==========

The instance names that the floorplan and the constraints use are these.

====================================  ===========================================
Instance                              Contents
====================================  ===========================================
``u_acc0`` .. ``u_acc2``              ACC macros, each ``ade_sram`` with ``u_macro``
``u_coef0`` .. ``u_coef2``            COEF macros
``u_commit``                          COMMIT macro
``g_lane[k].u_lane``                  lane k, k = 0 to 19
``u_slice0`` .. ``u_slice3``          value slice v, v = 0 to 3
====================================  ===========================================

The accumulator add and the coefficient update are built as four value
slices, one for each value slot v of a row (bits ``24v + 23 : 24v``, section
5.1), so that each slice can be placed beside its own bits of the ACC and
COEF macros (design review FR-5). The plan's estimates for combine and update
include them. A slice holds its slot's accumulator transport, add and
saturation, the COEF delay, the terms, leak, saturation, rounding and clamp,
and its rounded byte for the set buffer. It registers its own copy of the
pass and update strobes and is clocked through its own clock gates. The SRAM
port registers stay in ``ade_combine`` and ``ade_update`` beside the pins,
with one clock gate for each macro. The update unit chooses the step and
leak of each row once, because the class of coefficient ``4r + v`` depends on
the row alone, and every slice registers that choice. For a window read each
slice gives its value when ``win_value`` selects its slot and zero otherwise,
OR-ed with the value that the slice to its east passes on; slice 3 starts
from zero and slice 0 passes the result to the scheduler, so one 24-bit
path runs along the middle band. The synthesis flow keeps the slices' hierarchy, so that their
cells keep the prefixes ``u_slice0/`` to ``u_slice3/``.

3 Lanes and partial sums
========================

Each snapshot carries sixteen equalizer-input samples ``x[k]``, the equalizer
error ``e``, three noise samples ``n[j]``, the predictor error ``p``, the
pattern condition ``c`` (0 to 3) and the decision sample ``d``. All samples
are 8-bit two's complement. The lanes form these products.

===========  ==================  ===========================  ==============
Lane         Product             Sum index                    Snapshot bytes
===========  ==================  ===========================  ==============
0 to 15      e x x[k]            k                            k, 16
16 to 18     p x n[j], j = 0..2  16 + 3c + j                  17 + j, 20
19           e x d               28                           16, 21 to 22
===========  ==================  ===========================  ==============

A predictor lane keeps four sums, one for each condition. A snapshot adds its
product to the sum of its own condition. The first snapshot of a burst loads
the product into its sum and clears the lane's other sums. Sums 29 to 31 do
not exist and read as zero.

The product of two 8-bit values lies in [-16,256, 16,384], so eight of them
lie in [-130,048, 131,072]. A partial sum therefore takes 19 bits.

Each lane multiplies and adds in one cycle. The multiplier is radix-4 Booth
with the partial sum as one more row of the compressor tree and one 19-bit
adder. The lanes keep their hierarchy through synthesis, because flat
synthesis merges the per-lane operand copies.

4 Accumulation and update
=========================

4.1 Accumulators
----------------

Each track has 32 accumulators of 24 bits, two's complement. At the end of a
burst each accumulator ``a[i]`` becomes ``sat24(a[i] + s[i])``, where ``s[i]``
is the burst's partial sum (zero for i = 29 to 31) and ``sat24`` saturates to
[-2^23, 2^23 - 1]. Sixteen bursts of eight full-scale products give 2^21, so
saturation is reached only from a value written through the window or after
repeated deferrals.

At an interval end that is not deferred, the accumulators are written with
zero after the update has taken their new value.

4.2 Steps and leaks
-------------------

Each step is the sum of two signed powers of two, as in *Greedy Vector
Approximation Based on Rotation for Multiplierless Complex Products*, section
"CORDIC and the Signed Bit Plane". A term has a sign (off, plus or minus) and
a right shift of 0 to 15. A leak is off or a right shift of 8 to 23. There is
one step and one leak for the equalizer taps (indices 0 to 15), one pair for
the predictor taps (16 to 27) and one for the gain (28).

4.3 Update
----------

At an interval end that is neither deferred nor frozen, each coefficient
``w[i]`` (24 bits) and the accumulator value ``a[i]`` after the burst's add give

.. code-block:: text

   t(a)   = 0 for a term that is off, (a >>> shift) for plus, -(a >>> shift) for minus
   leak   = 0 when off, (w >>> leak_shift) otherwise
   w'     = sat24(w + t0(a) + t1(a) - leak)
   byte   = clamp((w' + 2^15) >>> 16, -128, 127)

where ``>>>`` is an arithmetic shift (rounding towards minus infinity). The sum
is formed in 27 bits, so no intermediate result overflows. For i = 29 to 31,
``w'`` and ``byte`` are zero. The clamp follows the rounding, because a value
at or above 0x7F8000 would otherwise round to -128 (design review DR-3).

The step and leak values are sampled at the interval end's decision (section
6), so all eight rows of one update use the same values.

5 Memories
==========

5.1 Groups
----------

The three ACC macros form one 96-bit memory and so do the three COEF macros.
A row holds four 24-bit values. Row ``r`` of track ``T`` is at address
``8T + r``, and value ``v`` of the row (0 to 3) is index ``4r + v``. Value ``v``
occupies bits ``24v + 23 : 24v`` of the 96-bit row, and macro ``m`` holds bits
``32m + 31 : 32m``. Each value is three whole bytes, so a single value is
written with the macros' byte masks and no read-modify-write.

COMMIT is one macro. Its row ``8T + r`` holds the four rounded bytes ``4r`` to
``4r + 3`` of track T's last committed set, byte ``4r + v`` at bits
``8v + 7 : 8v``.

==========  ============  ============================  ==============================================
Group       Macros        Port 1 (read)                 Port 0 (read and write)
==========  ============  ============================  ==============================================
ACC         acc0 to acc2  combine read, window read     combine write, sweep, window write
COEF        coef0..coef2  update prefetch, window read  update write, sweep, window write
COMMIT      commit        re-push read, window read     COMMIT write after commit, sweep, window write
==========  ============  ============================  ==============================================

Port 0 of the ACC and COEF macros only writes, so their web0 pins are tied
low. Each macro of a group has its own chip-select and address registers
on both ports and its own copy of the port 0 write select and sweep
strobe, all loaded from the same sources in the same cycle, so that each
copy can be placed beside its own macro's pins. Synthesis keeps the
copies apart (keep attribute).

5.2 Port rules
--------------

A macro registers its inputs at the rising edge and gives read data after the
falling edge, so a read issued in cycle n is captured at the end of cycle
n + 1. The rules are these.

* No port reads an address in the cycle in which the other port writes it,
  because the macro's read result is then undefined.
* An ACC row is written at most 5 cycles after it is read. The next burst of
  the same track reads the row 8 cycles after the first read at the earliest,
  so it sees the written row and no forwarding is needed.
* A COEF row is written 8 cycles after it is read. Updates of one track are
  at least two bursts (16 cycles) apart. Only an update or a frozen interval
  end clears the burst count, and a deferral writes no COEF row (section
  6.3), so an update is always preceded by at least one burst of the track
  after the previous COEF write. The next update's read of the row therefore
  comes at least 8 cycles after the write.
* A window access never breaks a row in flight (section 6.5).

5.3 Sweep
---------

After a core reset the scheduler writes zero to all 256 rows of all seven
macros through port 0, one row per cycle (256 cycles). snap_ready and the
core's ready status stay low until the sweep ends.

6 Pipeline and scheduling
=========================

6.1 Cycle table
---------------

The table gives each step of the last burst of an interval, counted from
cycle t, in which the burst's last snapshot is accepted. A pass takes one row
per cycle in the order 2, 1, 0, 3, 4, 5, 6, 7, and r is the position in that
order, from 0 to 7 (design review FR-5).

==============  =============  =========================================================
Step            Cycle          Action
==============  =============  =========================================================
Operands        t+1            the lanes' operand registers hold the snapshot, framing
                               control decided
Multiply-add    t+1            products added, partial sums final at the end of t+1
Decision        t+1            interval end, freeze, deferral and set buffer decided
Chain load      t+2            the four sum chains take the 29 sums at the end of t+2,
                               while row 2 is at the pins
Read            t+2+r          ACC and COEF row at position r addressed on port 1
Chain tap       t+3+r          each chain gives its sum of the row at its tap, registered
Capture         t+3+r          read data captured beside the macros at the end of t+3+r
Add             t+5+r          accumulator row plus sum row, saturated
Write-back      t+7+r          ACC row written, or zero at an interval end
Update          t+7+r..t+9+r   terms, add, saturate, round and clamp
Write           t+10+r         COEF row written, rounded row into the set buffer
Beats           t+18..t+21     beats 0 to 3 from the set buffer, commit beat at t+21
COMMIT write    t+22..t+29     rows 0 to 7 written to COMMIT, set buffer free at t+29
==============  =============  =========================================================

The chains take a burst's sums at the edge at which the lanes take the first
product of the next burst, and all eight rows leave them in the eight cycles
that follow. The next burst's sums arrive 8 cycles later at the earliest, so
bursts back to back need no gap (design review DR-1).

Chain v holds sums v, v + 4 to v + 28 in its rows 0 to 7, and the rows of
sums 29 to 31 are zero. All twelve predictor sums are loaded, whatever
condition the lanes hold at the load edge, because a burst can mix
conditions and the next burst's first snapshot has already set the
condition (design review DR-12). Each chain shifts from both ends toward its
tap above the adders of value slot v, and only the part that gives the row
shifts (design review FR-5). The west part gives its rows in descending order
and the east part in ascending order, so the pass order above is the one that
both splits give. The parts are these.

=====  ============  ==============
Chain  West part     East part
=====  ============  ==============
0      rows 0 to 2   rows 3 to 7
1      rows 0 and 1  rows 2 to 7
2, 3   rows 0 to 2   rows 3 to 7
=====  ============  ==============

With push_ready high the commit beat is accepted 21 cycles after the last
snapshot. The specification's bound is 26 cycles, so 5 cycles are left for
register stages that placement may still call for.

6.2 Set buffers
---------------

The push formatter has three set buffers of 32 bytes. A buffer is claimed at
the decision, filled at t+10 to t+17 with the rows in the pass order 2, 1, 0,
3 to 7, each row at its own place, sent as four beats
once it holds a whole set, and free again in the cycle in which its eighth
COMMIT row is written (t+29 in the table of section 6.1).
Buffers are sent in the order in which they were claimed, and the four beats
of one set are sent with no other set's beat between them.

At the decision a buffer counts as available when it is free or when its own
COMMIT rows are being written. Such a buffer finishes its COMMIT writes
within 8 cycles, before the new set's first row arrives at t+10. A buffer
whose COMMIT rows wait behind another set's counts as available from the
cycle in which that set writes its last row. A decision that finds both a
free buffer and one writing its COMMIT rows may claim either. The block
takes the lower-numbered one, and a pending re-push can then take the free
buffer in the next cycle (section 6.4).

With push_ready high and no re-push set queued ahead, a buffer claimed at
t+1 counts as available again at t+22. Interval ends of different tracks
come at most once every 8 cycles, so without re-pushes three buffers keep
every interval end on time (section 6.3). Two buffers were not enough: the
third of three interval ends 8 cycles apart found both busy (second design
review, case 1).

6.3 Interval ends and deferral
------------------------------

Each track has a burst count of 4 bits. When a burst of track T completes,
it is an interval end if ``count + 1 >= interval(T)``. The decision in cycle
t+1 then takes one of three outcomes.

==========  =================================  =================================================
Outcome     Condition                          Action
==========  =================================  =================================================
Update      not frozen, a buffer available     COEF updated, set pushed, ACC cleared, count = 0
Frozen      track frozen                       ACC cleared, count = 0, no COEF, COMMIT or push
Deferred    not frozen, no buffer available    ACC keeps the sum, count = min(count + 1, 15),
                                               deferral counter incremented
==========  =================================  =================================================

A burst that is not an interval end adds its sums and increments the count.
A deferred interval end is retried at the track's next burst. The count
restarts at the update that finally takes place, so the next update follows
the programmed interval from there. An interval end is deferred only when
every buffer holds a set whose commit beat has not been accepted or whose
COMMIT rows wait behind another set's. While push_ready stays high, this
happens only while a re-push set holds one of the buffers.

The interval, the freeze bit and the steps and leaks are sampled at the
decision. A write to any of them takes effect at the next decision after the
write.

6.4 Push and COMMIT
-------------------

The beats of a set leave from output registers at the north edge. COMMIT rows
are written from the buffer after the commit beat is accepted, so COMMIT
always holds the last committed set (design review DR-2). A core reset
abandons a set before its commit beat, and the detector keeps its old set.

A re-push of track T reads T's eight COMMIT rows on port 1 into a free
buffer and sends them like an update's set. It is in flight from its start
until its eighth COMMIT row is in its buffer. It can start when T is not
frozen, no buffer holds a set of T and no other re-push is in flight. A
pending re-push starts in the first cycle without a decision in which these
conditions hold and a buffer is free. Among pending tracks the lowest one
that can start is served first. Its set is then queued behind every set
claimed before it, so an older set can never follow a newer one to the
detector (second design review, case 2). When no set is ahead of it, its
first beat is offered 13 cycles after it starts.

A re-push therefore waits while its track has an update between decision and
COMMIT write. Bursts of the track back to back at interval 2 keep such an
update in progress without a break, so the re-push then waits until that
traffic stops and the last update's COMMIT rows are written. The detector
receives each newer set of the track in the meantime. A pending re-push of a
frozen track is discarded (interface, section 4.3).

6.5 Memory window
-----------------

The window gives the APB side access to one value of ACC or COEF, or one
word of COMMIT (interface, section 5).

An ACC access rides the combine's own pass over the addressed row. A read
returns the value that the pass reads, and a write replaces that value before
the add, so the burst's sums are added to the written value. In sustained
traffic every track passes every 256 cycles, so the snapshot rate stays at
100% (design review DR-9). If no burst of the track is in flight and none
arrives for 256 cycles, the access takes a cycle in which the port it needs
is free. If none comes for another 256 cycles, the scheduler holds
snap_ready low for one cycle to make one, and again every 256 cycles until
the access is served.

A COEF access waits in the decision cycle of any burst of its track and
while an update of its track is between its decision and its last COEF
write. A COEF read then takes port 1 in a cycle in which the update issues
no prefetch, and a COEF write takes port 0 in a cycle without an update's
COEF write. Because the track has no update in flight and the sweep is
over, no port 0 write of the addressed row can fall into the read's cycle
(section 5.2).

These waits alone have no bound. With bursts of one track back to back at
interval 2, an update of the track is decided every 16 cycles and holds the
track for the 16 cycles up to the next decision, so an access of that track
would wait until the traffic stops. Behind 32 updates back to back the ports
are busy for 256 cycles. An access that has waited 224 cycles therefore
holds snap_ready low until it is issued. No burst then completes, the
updates in flight end within 17 cycles, and the access takes the next free
cycle, so it is issued at most about 245 cycles after it reaches the core.
When the last update in flight is one of its own track, with t the cycle
of that update's last snapshot (section 6.1), a held access is issued at
t+17, the cycle in which the update writes its last COEF row, or in the
first later cycle without a decision of its track. snap_ready is high again two
cycles after the access is issued.

A COEF read has the timing of a prefetch, as the table below shows.

=====  ==========================================================
Cycle  COEF window read
=====  ==========================================================
n      read issued, chip select and address registered
n+1    row at the port 1 pins
n+2    row captured at the end of the cycle by the update's port 1
       capture registers, which the slices read
n+3    value selected in its slice and registered as read data
n+4    window acknowledge
=====  ==========================================================

A COMMIT
access waits while a COMMIT write or a re-push read of its track is in
progress, then takes a free cycle of the port it needs. Neither waits for
push_ready. A window write to COMMIT while a set of the same track waits in a
buffer is overwritten by that set's COMMIT write after its commit beat
(second design review, case 4).

The ACC and COMMIT slots need no hold of their own. An ACC access of a
track with bursts back to back rides the next pass over its row, and one
of another track gets a free port cycle through the snap_ready cycle above.
A COMMIT access waits only for the COMMIT writes and re-push reads of its
track, 8 cycles for each set, and each set of the track needs two bursts of
8 cycles.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks are asynchronous.

=========  =========  ==========  ==========  =================  ================
Clock      Port       Mode func   Mode shift  Setup uncertainty  Hold uncertainty
=========  =========  ==========  ==========  =================  ================
core_clk   core_clk   13.333 ns   40 ns       0.4 ns             0.05 ns
apb_pclk   apb_pclk   20 ns       40 ns       0.6 ns             0.05 ns
=========  =========  ==========  ==========  =================  ================

7.2 Crossing
------------

Every configuration register lives in the core domain. The APB bridge passes
each transfer to the core by a four-phase request and acknowledge, each
through a two-flop synchronizer. The bridge's address, data and direction
registers and the core's read-data register take no reset and load only while
the handshake is idle, so a reset of one side never changes what the other
side is sampling (design review DR-5). The core copies a request into its own
registers when the synchronized request rises. The core also returns a busy
level, high from the capture of a request until its acknowledge falls, and a
ready level, low during core reset and the sweep. Both pass through two-flop
synchronizers.

7.3 Resets
----------

Each reset input passes through a two-flop synchronizer on assertion and on
release, so every register enters and leaves reset at an edge of its own
clock (design review DR-4). A reset pulse must therefore last at least two
cycles of its clock. Recovery and removal are timed, and test_mode bypasses
the synchronizers.

A core reset alone resets every core register at a core_clk edge. snap_ready
and push_valid fall at that edge, a set in progress is abandoned before its
commit beat, and the sweep runs after release. Freeze resets to all 32 tracks
frozen, so no track pushes until software has loaded COEF and COMMIT and
released it (design review DR-11). The core's request synchronizer resets to
one, so that only a real low request rearms the core, and the core accepts
no request until the sweep has ended (second design review, case 5).

An APB reset alone resets the bridge only. apb_pready is low during it. A
transfer already handed to the core completes there. After release the
bridge waits 8 apb_pclk cycles, long enough for a request raised before the
reset to show as core busy, and then until both the synchronized busy and the
synchronized acknowledge are low, before it starts a new transfer (second
design review, case 3). Configuration keeps its values.

7.4 Modes
---------

Mode func holds scan_en = 0 and test_mode = 0. Mode shift holds scan_en = 1
and test_mode = 1, with both clocks at 25 MHz. Every flip-flop is scanned.
Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind ade_clock_gate,
opened by scan_en. Chains 0 to 7 are of near-equal length on core_clk and
chain 8 is on apb_pclk, so no chain mixes clocks. Chains are stitched by
placement after global placement, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL with the outputs tied low.

The core_clk flip-flops are split into eight stripes of equal count from
north to south, one chain each. A chain runs east and west in lanes of
about 25 um, an even number of them, so that it starts and ends at the
west edge beside its scan ports. Each synchronizer's second stage follows
its first stage in the chain. Every scan port has a buffer of its own.

7.5 Clock trees
---------------

Each clock port drives a clkbuf_16 beside it, because the constraints drive
the clock inputs with buf_2 like every other input. The trees are built
below these buffers from clkbuf_4, clkbuf_8 and clkbuf_16, with leaves of at
most 20 sinks within 50 um and the same number of levels on both sides of the
clock gates. The SRAMs are sinks of the core_clk tree.

The trees are built and balanced by the tree builder alone, and no cell is
added to them afterwards (design review FR-5). Each enable of a unit that is
spread over several places (a chain's west and east parts and its tap, each
value slice, the set buffers) drives a clock gate of its own in each place,
so no gated branch spans the die and each gated tree stays local. The
constraints are read again after the tree, because port budgets count from
the mean register arrival, and timing is repaired. Clock-pin slew must meet
150 ps at the typical corner, and every port register must lie within
0.5 ns of the mean arrival.

8 Timing budgets
================

The limits are the specification's, at ss 1.60 V 100 C for setup and at every
corner for hold. Port delays count from the mean clock arrival at the
registers.

==============  ======  =========  ==========  ======
Ports           Mode    Input max  Output max  Min
==============  ======  =========  ==========  ======
snap_*, push_*  func    5.3 ns     6.0 ns      0 ns
apb_*           func    9 ns       10 ns       0 ns
all             shift   16 ns      16 ns       0 ns
==============  ======  =========  ==========  ======

Every input is driven by ``sky130_fd_sc_hd__buf_2`` and every output carries
20 fF. Derates are 5% on cells and nets and 10% on the SRAMs, which have a
typical view only. The budgets that set the floorplan follow.

=============================  =====================================  ==========================================
Path                           Budget                                 Plan
=============================  =====================================  ==========================================
snap_data pin to operand reg   13.333 - 5.3 - 0.4 = 7.6 ns            pins above their lanes, error bytes in the
                                                                      middle third of the edge
multiply-add                   13.333 - 0.4 = 12.9 ns, less OCV       Booth radix-4, one 19-bit adder
SRAM dout to capture register  half period less 0.48 ns x 1.1,        capture registers in the channels beside
                               about 5.5 ns                           the pins, dout nets at most 150 um, 15 fF
register to push_data pin      13.333 - 6.0 - 0.4 = 6.9 ns            output registers placed by the placer,
                                                                      at most about 2.5 mm of buffered wire
=============================  =====================================  ==========================================

9 Floorplan
===========

The outline is a 3:2 rectangle with the long side north. Its core area is the
macros with their halos plus the standard-cell area over 0.45. At the plan's
34,000 cells of about 11 um2 the cells take 374,000 um2 and the seven macros
with 10 um halos take 7 x 417.5 x 499.78 = 1.46 mm2, so the core is about
2.29 mm2, or 1,854 x 1,236 um. The outline is fixed at RTL freeze from the
measured area (section 13).

Each SRAM is blocked on met1 to met4 over its whole area, and each has its
write port (din0) on one face and its read port (dout1) on the opposite
face. Upright, the macro is 479.78 um wide and 397.5 um tall with the ports
on its north and south faces. Turned R90, it is 397.5 um wide and 479.78 um
tall with the ports on its east and west faces. The three ACC macros stand
upright and unmirrored (R0) in the upper row, so that their read ports face
the north band, where the four sum chains deliver a burst's sums, and
their write ports face the middle band, where the slices' results and the
update are. The combine's row then crosses the upper row once, with the
update's copy of it (runs R38 and R39: 352 nets across the row against
443 with the macros mirrored). Until R38 they stood mirrored (MX), with the
faces the other way round. The other four stand turned in the lower row,
where their port registers fill the channels. Halos are 10 um on every
face.

The lower row sets the width. Four turned macros of 397.5 um, three channels
of 57.9 um and edge strips of 51.2 and 55.5 um make 1,870.4 um, and the 3:2
outline is then 1,870.4 x 1,245.8 um of core (die 1,890.6 x 1,267.5 um).
Global routing works in cells of 6.9 um, and the router reaches a macro's
pins only where the macro's face lies 0.8 um inside such a cell. The west
face of each turned macro is set there, which gives a macro pitch of
455.4 um (66 cells) and channels of 57.9 um. The top face of each upright
macro is set there as well. A turned macro's pins are met4 rectangles on
its east and west faces, where met4 runs north and south, so the router
reaches them from met3 tracks; the lower row stands 0.15 um above the
core's south edge, where every pin's centre lies on a met3 track (on the
edge itself each lay 0.53 um past one). R73 left about one violation a
pin on every turned face, nearly all met4 spacing to the macro; with the
row raised, R76 left 459 at the faces after five iterations against
R73's 532, so the alignment is not their main cause, and pin access at
the turned faces is open (``flow/macros.tcl``, ``runs/route_r73.rst``).

The upper row stands 151.8 um below the core's top (the north band, with
the row's halo), which leaves the middle band 216.6 um between the rows.
Until R51 the north band was 200.1 um and the middle band 168.3 um. The
middle band carries the east-west traffic of the slices, the set buffers
and the window, and the north band's lanes and chains route within a
lower band: from 168.3 to 216.6 um of middle band, the global-route
overflow fell from 5,398 to 1,667 with the north band clean in every run,
and taller middle bands gave no more (runs R45 to R55,
``flow/floorplan.mk``, ADE_NORTH_BAND).

The table gives the bands from north to south.

========================  ==========  ===============================================================
Band                      Height um   Contents
========================  ==========  ===============================================================
North band                151.8       operand registers and the twenty lanes in pin order, the four
                                      sum chains, push output registers, ACC dout1 capture
                                      registers along the upper row; local density 65% or less
Upper macro row           397.5       ACC0, ACC1 and ACC2 105 um apart (85 um free between the
                                      halos), ACC2 one halo from the east edge; register file and
                                      APB bridge alone in the 201 um west column beside the APB,
                                      clock and reset pins; buffer pairs at the ends of the free
                                      columns (section 9.2)
Middle band               216.6       ACC din0 launch registers along the upper row, the four
                                      value slices (section 9.1), set buffers and COMMIT write
                                      queue at the west end, scheduler
Lower macro row           479.8       COMMIT, COEF0, COEF1 and COEF2 on the south edge, write port
                                      east, with their port registers in the channels
========================  ==========  ===============================================================

The upper channels hold no logic but the buffer pairs of section 9.2. They
carry the combine's rows down from the north band, where the ACC read data
and the chain sums meet, to the write registers at the ACC macros' south
faces and to the update, and the window and control nets that join the
two bands. The update sits between its ACC sums above and its COEF ports
below, so its 96-bit rows run across the middle band and not along it.

Every register that connects directly to an SRAM data, address or control
pin is fixed on the free site nearest that pin before global placement. A
register that drives the same pin of several macros is placed beside the pin
nearest the centroid of its pins. Every read dout net is then at most 150 um
long and carries at most 15 fF with the kit update's capacitance (design
review DR-10).

The placer's timing mode raises its target density to between 0.65 and
0.73 after its repairs, which packed parts of the north band above its
limit. The global placer therefore sees partial blockages over the north
band and the west column that leave it 70% of their sites, and over the
middle band that leave it 55% (section 9.2; 85% over the north band alone
left it 68.9% in R27, and the west column and the middle band reached
84.6% and 79.3%). Soft blockages keep it out of
the upper channels and out of the lower channels beyond their pins. None of
these is seen by legalization, the resizer or the tree builder.

9.1 Placement by position
-------------------------

The first full pass left 911 nets across the cut at x = 1,000 um, against
541 met3 tracks in both bands, and most of them were the update's 96-bit
rows and steps and the gather of 551 held sums (run record of the baseline
cut report, design review FR-5). The logic is therefore built and placed by
position, so that each band carries only the traffic that must cross it.

The lane, tap and pin positions of this section were derived for the
mirrored row of R32, with 60 um channels, and have not yet been derived
again for the present row (section 9.2), whose channel centres lie about
68 um (channel 1) and 23 um (channel 2) further west.

The four sum chains stand in the north band, each beside its own lanes. A
chain's west part shifts east and its east part shifts west, toward a tap
in the north band above the channel nearest the value slice it feeds, from
where one 19-bit row a cycle runs down the channel to the middle band. The
upper channels themselves hold no logic. The lanes stand in pin order under
their snapshot bytes, lane k under byte k for the equalizer lanes and lanes
16 to 18 under the noise bytes, east of lane 15, so the taps fall between
lanes 8 and 9 (x = 821 um) and between lanes 11 and 14 (x = 1,361 um).

=====  ======================  ===========  ================================
Chain  Lanes, west to east     Split        Tap
=====  ======================  ===========  ================================
0      0, 4, 8, 12, 16 to 19   rows 0 to 2  ACC0/ACC1 channel, x = 821 um
1      1, 5, 9, 13, 16 to 18   rows 0, 1    ACC0/ACC1 channel, x = 821 um
2      2, 6, 10, 14, 16 to 18  rows 0 to 2  ACC1/ACC2 channel, x = 1,361 um
3      3, 7, 11, 15, 16 to 18  rows 0 to 2  ACC1/ACC2 channel, x = 1,361 um
=====  ======================  ===========  ================================

The combine add and the coefficient update are four value slices in the
middle band. Slot v holds bits 24v + 23 to 24v of the ACC and COEF rows,
so each slice stands under the ACC read pins of its bits and above its COEF
macro's faces. Each keeps its own copy of the row address, valid and step
controls, so only a few control bits run along the band. The ACC read and
COEF read registers of each slice are fixed beside their pins, which holds
the slice in place. A window read selects its value in each slice, and
the slices pass one 24-bit value from east to west, each OR-ing in its
own, to the scheduler's read data register.

======  ===================  =========================  ======================
Slice   ACC read pins (x)    COEF macro faces (x)       Middle band span
======  ===================  =========================  ======================
0       452 to 597 um        COEF0, 517 and 914 um      about 450 to 920 um
1       597 to 646, 992 to   COEF0 and COEF1, 517 to    about 900 to 1,000 um
        1,089 um             1,369 um
2       1,089 to 1,186,      COEF1 and COEF2, 972 to    about 1,090 to
        1,532 to 1,580 um    1,825 um                   1,580 um
3       1,580 to 1,725 um    COEF2, 1,428 and 1,825 um  about 1,430 to
                                                        1,825 um
======  ===================  =========================  ======================

Besides the SRAM port registers, three groups of registers are fixed
before global placement to hold their units in place: each slice's
accumulator result registers 30 um below the ACC macro's south face, under
the read pin of the same bit,
each ACC and COEF macro's own write select, clear and sweep registers and
port clock gates beside that macro's address pin of the same port, and
the reset synchronizers beside the west-edge reset pins. All of them are
released for legalization after global placement. The global placer's
hard regions were tried for the set buffers and the west column and did
not converge (run record of R27 to R32).

The set buffers, the COMMIT write queue and the re-push are meant to
stand at the west end of the middle band above COMMIT, and only the
64-bit beat with its controls runs to the north pins from the push output
registers, which the placer places between the set buffers and the pins.
Fixed beside the pins in R27, those registers drew a quarter of the set
buffers into the north band. The placer does not keep the set buffers
there: the push unit takes about 65,000 um2 with its repair buffers,
more than the west end holds at the band's density cap, and its byte
columns follow the slices that write them (R59: 80% of its cells between
x = 67 and 1,086 um, median 636 um).
Held at the west end by fixed registers, it raised the global-route
overflow (R36, R48), so it is left to the placer, and its COMMIT write
and beat gathers run along the band. The register file and the APB bridge stand in the west column
beside their pins, and the reset synchronizers are fixed beside the
west-edge reset pins.

9.2 Nets across the upper row
-----------------------------

The ACC macros block met1 to met4, so a net with pins north and south of
the upper row must pass through the west column, channel 1 or channel 2.
The global placer does not see this: it puts such a net's pins at the same
x above and below a macro, and the router, whose search stays near the
net's box, then takes the net straight over the macro. R32 left 576 nets
there. After global placement each net that crosses the row, and whose
pins do not span a free column in x, gets a pair of buffers in the column
that adds the least wire within that column's share of the vertical
tracks: one beyond the column's end on the driver's side, one beyond its
far end, which drives the pins on the other side, each on a row one row
clear of the macros' halos. The net
between the pair lies in the column alone and is kept from the repairs'
buffering. The reset trees get no pair. The pairs are fixed and the
global placement is run again, so that the placer draws each net's cells
toward its column; a second round then leads what crosses only in the
second placement. The scan chains are stitched after that, and a last
round leads the chain nets that cross. Nets between two of the lower row's channels get a
buffer at each channel's north mouth in the same way, so that they run
along the middle band rather than across a COEF macro. The pairs are
buffers only; the netlist stays equivalent to the synthesized one
(``flow/channel_feedthrough.tcl``, runs R34 to R43).

The row's settings (orientation, channels, east strip), the pairs and the
band density caps are make variables in ``flow/floorplan.mk``. The caps
open 70% of the north band's and the west column's sites to the global
placer and 55% of the middle band's; 80% everywhere left twice the
global-route overflow (R40 against R41), R43's 105 um channels with
the middle band at 60% left 5,268 (runs R34 to R43), and the taller
middle band at 55% 1,143 (R54; 60% in R51: 1,667).

Each band's crossing budget is 60% of its met3 tracks, and its density
limit applies to its densest 50 um bin at placement and on the final
database. The estimate at x = 1,000 um is the revision's, by bus, before
scan, clock and reset nets.

===========  ==========  ===========  ==========  ===================================
Band         Height um   Budget nets  Density     Estimate at x = 1,000 um
===========  ==========  ===========  ==========  ===================================
North        151.8       133          65%         chains 76, error 8, push beat 56,
                                                  ACC write and controls 25
Middle       216.6       190          70%         COEF1 row 32, split value 10,
                                                  window 48, controls 25
West column  201 wide    not a cut    70%         register file and APB bridge only
===========  ==========  ===========  ==========  ===================================

Cuts are reported every 200 um by ``scripts/cut_buses.py``, by bus. Nets
inside one lane cross a cut wherever it runs through that lane, and they
are reported apart from the buses.

Detailed routing starts only when four gates hold, each with a run record:
the crossing budget at every cut of both bands; a global route of the
clock-tree database with its clock nets, at capacity reductions of 0.45 on
met1, 0.35 on met2 and 0.10 on met3 and met4, with no overflow and without
``-allow_congestion``; the densest bin within each band's limit at
placement; and setup at the slow corner, with propagated clocks, within 5%
of the period.

10 Power grid
=============

The core grid has met1 rails, met4 vertical straps and met5 horizontal straps.
An upright macro's met4 supply bars run north and south, and the core's met5
straps are joined to them by vias where they cross. Turned R90, a macro's
bars run east and west, parallel to the met5 straps, so each turned macro
gets met5 straps laid over its four bars and joined to the core's met4
straps in the channels, and the core's met5 straps are cleared over the
lower row (design review DR-6). A cleared strap is removed from edge to edge
with its vias to met4, and the straps over the outer macros' bars reach the
core edges. The supply enters at the ends of the met5 straps on the west and
east edges, where the chip's grid joins the block, and the block's met5
supply pins are 10 um long at those ends only. Static IR drop is computed
from those points, at most 3% per rail with 6 mW per SRAM. Signals use met1
to met4.

11 Kit update
=============

The update is derived at build time from the installed kit. It bans the _0
and _1 drives of the nand4, nor4, a2111oi and o2111ai families, including
their b and bb variants, and dlygate4sd1. It raises wire capacitance by 15%
on met1 and met2 and by 10% on met3 to met5, in the layer RC and the
extraction rules alike. The ECO swaps each banned instance for an allowed
one, repairs timing and hold and reroutes incrementally. Macros, pins,
outline and grid stay unchanged and cell area grows by at most 3%.

12 Measured size
================

The flow's synthesis (``make synth``, ORFS with ABC's area script) gives
37,159 cells, seven macros included, and 254,100 um2 of standard cells with
4,978 flip-flops and 103 clock gates, before scan replacement. This is the
corrected plan. It lies 9% above the plan's 34,000 cells. ``LANES`` stays at
20, because one snapshot per cycle needs all twenty lanes and the accepted
alternative of ten lanes at one snapshot per two cycles would give about
29,000 cells, further from the plan.

The flow flattens every unit but the lanes, so the split by unit below comes
from ``scripts/count_cells.sh``, which keeps every unit and maps with ABC's
delay script at the slow corner. Its total is 30,992 cells, so its figures
are lower than the flow's by about a sixth.

==================  ================  ==============  ==============
Unit                Flow synthesis    Unit estimate   Plan
==================  ================  ==============  ==============
Lanes, equalizer    16 x 877          16 x 641        16 x 900
Lanes, predictor    3 x 1,126         3 x 843         3 x 900
Lane, gain          877               641             900
Combine             --                3,381           3,000
Update              --                6,061           5,000
Push formatter      --                4,968           2,500
Scheduler           --                1,231           2,000
Registers           --                1,597           2,500
APB bridge          --                147             500
Intake              --                57              1,000
Total               37,152            30,985          34,000
==================  ================  ==============  ==============

After the datapath was rebuilt by position (section 9.1, design review
FR-5), the flow's synthesis gives 40,828 cells (run R29), 10% above the
figures above. The four sum chains take about 2,500 cells, mostly the
load-or-shift multiplexer in front of each held bit, and each value slice
about 2,450 with its own copies of the pipeline control. The table above
gives the units as they were before that change.

The push formatter is twice the plan's estimate, because it holds three set
buffers of 256 bits and a queue of COMMIT writes. The intake is small,
because the operand registers sit inside the lanes.

13 RTL freeze and outline
=========================

The RTL is frozen at commit 8cec6ab, the last change to ``rtl/``. Later RTL
changes need a reason from a report, a review or a failing test, and each
one is listed here with that reason. The function, the interface and the
bench results are unchanged by every change in the table below but the
first, which adds the COEF access's snap_ready hold to the interface.

========================================================  ==========================================
Change                                                    Reason
========================================================  ==========================================
A COEF window access that has waited 224 cycles holds     bursts of one track back to back at
snap_ready low until it is issued (section 6.5)           interval 2 kept a COEF access waiting
                                                          until the traffic stopped, 3,948 cycles in
                                                          the testbench's coef_b2b run
Sum chains in place of holding registers and row select   design review FR-5, the row select's gather
                                                          of 551 held bits pulled about 300 nets
                                                          along the north band
Pass row order 2, 1, 0, 3 to 7                            design review FR-5, the one order that
                                                          both chain splits give
Chain load keyed on row 2, the pass's first row           design review FR-5
Accumulator add and coefficient update split into four    design review FR-5, wide ACC and COEF rows
value slices (``ade_slice``), each with its own copy of   gathered in one place
the pipeline control and its own clock gates
Window read value selected in each slice, one 24-bit      design review FR-5, 96-bit window rows
path for each group to the scheduler                      sent to the scheduler
ACC and COEF port registers on one clock gate for each    design review FR-5, gated branches across
macro                                                     the die
Step copy taken with the first row of an update, marked   design review FR-5, the row order within a
by the decision, instead of with row 0                    pass changes
Row register at each chain's tap instead of in the        design review FR-5, R27 cut report: 20
combine                                                   nets of each chain ran to the combine's
                                                          register
ACC and COEF window values on one 24-bit path from the    design review RV2-1, R27 cut report: 130
slices, because one window access is served at a time     window nets across the middle band at
                                                          x = 1,000 um
COEF window reads on port 1, captured by the prefetch's   design review RV2-4, R29 global route:
capture registers, in place of port 0 and 32 capture      1,966 overflowing cells over the lower
registers for each COEF macro                             row, 127 nets out of each lower channel
                                                          against about 137 tracks
Own chip-select, address, write select and sweep          R27 cut report: the shared address and
registers for each ACC and COEF macro, kept apart         select nets crossed the bands 20 to 30
through synthesis                                         times each, from registers beside one
                                                          macro
Window value passed from slice 3 to slice 0, each slice   design review FR-5, R44 cut report: the
adding its own with an OR, and from slice 0 to the        four slices' window values, 51 to 71 nets
scheduler, in place of one path from each slice           across the middle band at x = 600 to
                                                          1,000 um
Set buffers: a clock gate for each byte of each row,      design review FR-5 and section 7.5, R59
in place of one for each row; push output registers: a    global route: 249 of the middle band's 409
clock gate for each push byte and one for the track,      overflowing cells held a row's gated
beat and commit registers                                 clock, whose 32 registers spread over 600
                                                          to 800 um with the slices that write them
========================================================  ==========================================

The outline follows from the standard-cell area that placement measures,
because that area holds the scan flip-flops, taps, tie cells and port
buffers that synthesis does not. The steps below use run R12.

=====  ==================================================================  ===============
Step   Quantity                                                            Value
=====  ==================================================================  ===============
1      Standard-cell area at placement                                     390,981 um2
2      Area that this leaves free at 45% utilization, step 1 / 0.45        868,847 um2
3      Macros with their 10 um halos, clipped to the core                  1,443,907 um2
4      Core area at 45%, step 2 + step 3                                   2,312,753 um2
5      3:2 core, width sqrt(1.5 x step 4) and height two thirds of it      1,862.6 x 1,241.7 um
6      Width that the lower macro row needs (section 9)                    1,870.4 um
7      Core, 4,066 sites by 458 rows                                       1,870.36 x 1,245.76 um
8      Die, with 10.12 um and 10.88 um of margin on each side              1,890.60 x 1,267.52 um
=====  ==================================================================  ===============

The lower row is 7.8 um wider than the 45% outline of step 5, so the row
sets the width, and the 3:2 ratio then sets the height. The die is
2,396,373 um2 (core 2,330,020 um2), and utilization at placement is 44.1%
in R12.
