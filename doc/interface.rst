.. ======================================================================
.. interface.rst
.. Shimoda-ADE ports, formats and registers
.. ======================================================================

=============================
Shimoda-ADE interface
=============================

1 Ports
=======

All ports of ``shimoda_ade`` are listed below. Every synchronous port is
sampled and driven at the rising edge of its clock.

================  ===  =====  ====================  =====  ======================================
Port              Dir  Width  Clock                 Edge   Function
================  ===  =====  ====================  =====  ======================================
core_clk          in   1                            west   core clock, 75 MHz
core_rst_n        in   1      asynchronous          west   core reset, active low
apb_pclk          in   1                            west   APB clock, 50 MHz
apb_presetn       in   1      asynchronous          west   APB reset, active low
snap_valid        in   1      core_clk              north  snapshot offered
snap_ready        out  1      core_clk              north  snapshot accepted when both are high
snap_data         in   184    core_clk              north  snapshot word (section 2)
push_valid        out  1      core_clk              north  beat offered
push_ready        in   1      core_clk              north  beat accepted when both are high
push_data         out  64     core_clk              north  eight coefficient bytes
push_track        out  5      core_clk              north  track of the set
push_beat         out  2      core_clk              north  beat number, 0 to 3
push_commit       out  1      core_clk              north  high on beat 3 only
apb_psel          in   1      apb_pclk              west   APB3 select
apb_penable       in   1      apb_pclk              west   APB3 enable
apb_pwrite        in   1      apb_pclk              west   APB3 direction
apb_paddr         in   12     apb_pclk              west   byte address
apb_pwdata        in   32     apb_pclk              west   write data
apb_prdata        out  32     apb_pclk              west   read data
apb_pready        out  1      apb_pclk              west   transfer complete
apb_pslverr       out  1      apb_pclk              west   transfer failed
test_mode         in   1      static                west   bypasses reset synchronizers
scan_en           in   1      shift                 west   scan shift enable, opens clock gates
scan_in           in   9      chains 0-7 core_clk,  west   scan chain inputs
                              chain 8 apb_pclk
scan_out          out  9      as scan_in            west   scan chain outputs
================  ===  =====  ====================  =====  ======================================

2 Snapshots
===========

2.1 Format
----------

The snapshot word is packed as follows. Samples and errors are two's
complement.

=========================  ============================
Field                      Bits
=========================  ============================
eq_sample[k], k = 0 to 15  8k+7 : 8k
eq_error                   135:128
noise[j], j = 0 to 2       143:136, 151:144, 159:152
pred_error                 167:160
condition                  169:168
decision                   177:170
track                      182:178
burst_start                183
=========================  ============================

2.2 Handshake
-------------

A snapshot is accepted in a cycle in which snap_valid and snap_ready are both
high. snap_data must be stable while snap_valid is high and snap_ready low.
snap_ready is low during a core reset, during the sweep that follows it, for
one cycle when a window access to ACC needs a free port, and for up to 18
cycles when a window access to COEF has waited 224 cycles (section 5). In
every other cycle it is high, so the block takes one snapshot per cycle.

2.3 Bursts
----------

A burst is an accepted snapshot with burst_start set and the seven accepted
snapshots that follow it, all of one track. Gaps between the snapshots of a
burst are allowed. Framing discards any incomplete burst. Each event in the
table below is counted once in MALFORMED.

=====================================================  ==================================================
Event                                                  Outcome
=====================================================  ==================================================
burst_start while 1 to 7 snapshots of a burst are in   incomplete burst discarded, the new snapshot
                                                       starts a burst
burst_start clear with no burst in progress            snapshot discarded
burst_start clear, track differs from the burst's      incomplete burst and snapshot discarded, no burst
                                                       in progress
=====================================================  ==================================================

No partial burst reaches the accumulators. A burst's eighth snapshot
completes it, and the next snapshot must carry burst_start.

3 Coefficient sets and push
===========================

3.1 Set format
--------------

A set is 32 bytes. Byte i holds coefficient i rounded to 8 bits, two's
complement: equalizer taps 0 to 15 at bytes 0 to 15, predictor tap j of
condition c at byte 16 + 3c + j, gain at byte 28, and bytes 29 to 31 zero.

3.2 Beats
---------

A set is sent as four beats. Beat b (push_beat = b) carries bytes 8b to 8b+7,
byte 8b + i in push_data bits 8i+7 : 8i. push_track gives the set's track and
push_commit is high on beat 3 only. A beat is accepted in a cycle in which
push_valid and push_ready are both high. While push_valid is high and
push_ready low, all push outputs hold. Beats go in order 0 to 3 for one set,
and no beat of another set comes between them. With push_ready high the four
beats of a set follow one another with no idle cycle, and a whole set waiting
behind it follows its commit beat in the same way. The detector swaps the set
in when the commit beat is accepted.

3.3 Commit latency
------------------

With push_ready high and no other set waiting, the commit beat of an update
is accepted 21 cycles after the interval's last snapshot is accepted. The
specification's bound is 26 cycles.

4 Registers
===========

4.1 Access
----------

The APB slave follows APB3. A transfer starts with a setup cycle (apb_psel
high, apb_penable low) and completes in the first access cycle (apb_penable
high) in which apb_pready is high. Addresses are byte addresses of 32-bit
words, bits 1:0 are ignored. A transfer that reaches the core takes at least
6 apb_pclk cycles, because it crosses to the core and back. With core_clk at
75 MHz and apb_pclk at 50 MHz, a transfer other than a window access takes
at most 11 cycles. It takes at most 9 when two or more idle cycles precede
its setup cycle, because the bridge otherwise waits for the previous
transfer's handshake to return to idle. A window transfer waits further for
its memory slot (section 5). A transfer answered with an error during a core
reset or the sweep does not cross and takes at least 3 cycles.

A transfer to an address that the map below does not list completes with
apb_pslverr = 1, apb_prdata = 0 and no effect. So does every transfer while
the core is in reset or sweeping (section 6), and a transfer that starts
within two apb_pclk cycles after snap_ready rises may be answered with an
error as well, because the core's ready state reaches the bridge through a
two-flop synchronizer: the bridge refuses a transfer when the synchronized
state is still low in the transfer's first access cycle. apb_prdata is zero in every
cycle but the completing cycle of a read.

4.2 Map
-------

The register map follows. Reserved bits read as zero and ignore writes.

=======  ===========  ======  ============  =====================================================
Offset   Name         Access  Reset         Function
=======  ===========  ======  ============  =====================================================
0x000    ID           RO      0x41444501    block identifier and version
0x004    STATUS       RO      0x00000000    buffers in use, set waiting, re-push pending
0x010    STEP_EQ      RW      0x00000000    step and leak of equalizer taps 0 to 15
0x014    STEP_PRED    RW      0x00000000    step and leak of predictor taps 16 to 27
0x018    STEP_GAIN    RW      0x00000000    step and leak of the gain, index 28
0x020    INTERVAL0    RW      0xFFFFFFFF    intervals of tracks 0 to 7
0x024    INTERVAL1    RW      0xFFFFFFFF    intervals of tracks 8 to 15
0x028    INTERVAL2    RW      0xFFFFFFFF    intervals of tracks 16 to 23
0x02C    INTERVAL3    RW      0xFFFFFFFF    intervals of tracks 24 to 31
0x030    FREEZE       RW      0xFFFFFFFF    bit T freezes track T
0x034    REPUSH       RW      0x00000000    re-push request and pending mask
0x040    MALFORMED    RW      0x00000000    discarded burst events
0x044    DEFERRED     RW      0x00000000    deferred interval ends
0x050    WIN_ADDR     RW      0x00000000    window group, row and value
0x054    WIN_DATA     RW      --            window data, each access is a memory access
=======  ===========  ======  ============  =====================================================

4.3 Fields
----------

STEP_EQ, STEP_PRED and STEP_GAIN share one layout.

======  ===========  ==============================================================
Bits    Field        Function
======  ===========  ==============================================================
3:0     T0_SHIFT     right shift of term 0, 0 to 15
5:4     T0_SIGN      00 off, 01 plus, 11 minus, 10 off
11:8    T1_SHIFT     right shift of term 1
13:12   T1_SIGN      as T0_SIGN
19:16   LEAK_SHIFT   leak shift is LEAK_SHIFT + 8, so 8 to 23
20      LEAK_EN      1 enables the leak
======  ===========  ==============================================================

INTERVALn holds a 4-bit field for each of eight tracks, track 8n + f at bits
4f+3 : 4f. The field gives the interval less one, so 1 to 15 select 2 to 16
bursts. A written 0 is stored as 1.

The other fields follow.

===========  ======  ==================================================================
Register     Bits    Function
===========  ======  ==================================================================
STATUS       1:0     set buffers in use, 0 to 3
STATUS       2       a buffer holds a whole set whose commit beat has not been
                     accepted, whether or not push_ready is low
STATUS       3       a re-push is pending
REPUSH       31:0    read: bit T is set while a re-push of track T is pending
REPUSH       4:0     write: request a re-push of this track (bits 31:5 ignored)
MALFORMED    15:0    events, saturating at 0xFFFF; any write clears
DEFERRED     15:0    deferred interval ends, saturating at 0xFFFF; any write clears
WIN_ADDR     1:0     value v of the row, 0 to 3 (ignored for COMMIT)
WIN_ADDR     9:2     row address 8T + r
WIN_ADDR     13:12   group: 0 ACC, 1 COEF, 2 COMMIT, 3 reserved
WIN_DATA     31:0    ACC and COEF: value sign-extended from 24 bits on read, bits 23:0
                     written. COMMIT: the whole 32-bit row
===========  ======  ==================================================================

A window access to group 3 completes with apb_pslverr = 1 and no effect.
A write to ID or STATUS completes with apb_pslverr = 0 and no effect.
Several REPUSH requests may be pending at once. They are served in
ascending track order as buffers come free. A REPUSH request for a track
whose pending bit is cleared in the same cycle stays pending. A pending
re-push is discarded as soon as its track is frozen, whether the track is
frozen at the request or by a later FREEZE write. Its pending bit clears two
core_clk cycles after that REPUSH or FREEZE write. When one FREEZE write
discards several re-pushes, the lowest track's bit clears first and the
others follow one track a cycle in ascending order. A write to MALFORMED or
DEFERRED clears the counter, and an event in the same cycle is counted after
the clear, so the counter then reads 1.

5 Window order
==============

A read or write of WIN_DATA is one memory access, and apb_pready stays low
until it is done. The outcome of accesses that meet on one row is as follows.

============================================  ===================================================
Meeting                                       Outcome
============================================  ===================================================
ACC access and a burst of the same track      rides the burst's pass: a read returns the value
                                              before the burst's add, a write replaces it, and the
                                              burst's sums are added to the written value
ACC access, no burst of the track for         takes a free port cycle; after another 256 cycles
256 cycles                                    snap_ready is low for one cycle to make one
COEF access and an update of the same track   waits until the update's last COEF write; a write
                                              then overwrites the updated value in COEF, and the
                                              pushed set is the update's
COEF write before an update's decision        the update uses the written value
COEF access that has waited 224 cycles        snap_ready is low until the access is issued, so
                                              no burst completes and the updates in flight end
COMMIT access and a set of the same track     does not wait: a read returns the last committed
waiting for its commit beat                   set; a write is overwritten by the set's COMMIT
                                              write after its commit beat
COMMIT access during the COMMIT write or      waits until the eight rows are written or read
re-push read of the same track
Re-push with a set of its track in flight     the re-push starts only after the set's COMMIT
                                              write, so it sends that set
Re-push of a frozen track                     discarded, pending bit cleared (section 4.3)
============================================  ===================================================

No window access waits for push_ready. A COEF access is issued at most about
245 core_clk cycles after it reaches the core, under any snapshot traffic.
The longest wait is for an ACC access, about 520 core_clk cycles.

6 Resets
========

6.1 Core reset alone
--------------------

core_rst_n is synchronized to core_clk on assertion and on release and must
be low for at least two core_clk cycles. snap_ready and push_valid fall at
the second core_clk edge after core_rst_n falls, and a set whose commit beat
was not accepted is abandoned. After release the sweep writes zero to every
row of ACC, COEF and COMMIT in 256 cycles. snap_ready rises at the 259th
core_clk edge after core_rst_n rises (two synchronizer edges, the sweep and
one register).
Every register of the map returns to its reset value, so all tracks are
frozen and no set is pushed until software releases a track.

An APB transfer whose acknowledge reached the bridge before the reset
completes with its real data and apb_pslverr = 0. Any other transfer during
the reset and the sweep completes with apb_pslverr = 1 and apb_prdata = 0,
and has no effect. After the sweep the core accepts a request only after it
has seen the request line low.

6.2 APB reset alone
-------------------

apb_presetn is synchronized to apb_pclk and must be low for at least two
apb_pclk cycles. The bridge enters reset at the second apb_pclk edge after
apb_presetn falls, and apb_pready and apb_pslverr stay low until the second
edge after it rises. A
transfer already handed to the core completes there, and its effect stands.
After release the bridge waits 8 apb_pclk cycles and then until the core is
idle before it starts a transfer. The first transfer after an APB reset
therefore takes at most 16 apb_pclk cycles when its setup cycle starts at
or after the second apb_pclk edge after apb_presetn rises. A window access
handed to the core before the reset delays it further, until that access
has been served. Configuration and memories keep their contents.

6.3 Software start-up
---------------------

After a core reset software writes COEF and COMMIT for each track through the
window, sets intervals and steps, clears the track's FREEZE bit, and may
request a re-push to send the loaded set.
