.. ======================================================================
.. design_review.rst
.. Review findings on the Shimoda-ADE plan
.. ======================================================================

===========================
Shimoda-ADE design review
===========================

1 Scope
=======

The plan was reviewed twice by reading only, against the requirements, for
faults in ordinary operation, at limits, at errors and at mode changes, and
against the area, routing, timing and power budgets. Each finding below gives
the failing case, its severity, the fix now in the specification and the
testbench run or flow run that covers it. Testbench runs are named by their
plusargs (``+test=NAME``), and each run prints a named check for every row
that it covers. Sign-off allows twelve runs, so a run can hold a second
test after a fresh power-on (``+then=NAME``), and that test counts as a run
here. DR-6, DR-7, DR-8 and DR-10 are layout findings, which no
testbench can see.

2 First review
==============

The first review found the faults in the table below.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
DR-1   high      Bursts back to back: burst n's sums were    Holding registers and row select in the     runs workload and interval2, every pushed
                 replaced by burst n+1's before row 7 was    north band; all eight rows leave in the     byte compared with the model
                 added, so every gain accumulator took the   eight cycles after the hold
                 next track's gain sum
DR-2   high      COMMIT rewritten at the update, so a        Set buffers in ade_push, beats only from a  runs defer and repush
                 stalled push committed a mixed set and a    whole set, COMMIT written after the commit
                 window read saw a set the detector lacked   beat, deferral when no buffer is free
DR-3   high      0x7F8000 and above rounded to -128          Clamp after rounding                        run saturation
DR-4   high      Asynchronous reset assertion cleared        Resets synchronized on assertion and        run core_reset; recovery and removal
                 snap_ready and push outputs inside the      release                                     slack at sign-off
                 detector's sampling window
DR-5   high      A reset of one side cleared data that the   Holding registers without reset, capture    runs core_reset and apb_reset
                 other side was sampling                     on request rise, ready status through the
                                                             sweep
DR-6   high      Turned macros' met4 supply bars never       Macro grids of met5 over the bars, joined   floorplan stage check_power_grid, CI
                 crossed by met5 straps                      to met4 in the channels
DR-7   high      North band and macro rows taller than the   10 um halos, 200 um north band at 65% or    band table of the placement (met:
                 outline, or the lane band too dense         less, with a density cap over the band      61.8% peak bin in run R6)
DR-8   high      Holding registers in the middle band took   Holding registers and row select in the     global route: R8 overflowed on the first
                 87% of the vertical tracks over the upper   north band, 76 bits a cycle cross the row   floorplan (section 4), R14 routed the
                 macro row                                                                               second with no overflow after the tree
DR-9   medium    A window write in the only free ACC port    ACC accesses ride the combine's pass,       runs window and acc_hold
                 cycle met a row in flight, and a stall per  COEF and COMMIT accesses wait for rows in
                 access cut the snapshot rate                flight
DR-10  medium    dout nets of up to 29 fF after the kit      Cells in the middle 40 um of each channel,  placement report of every dout net,
                 update, above the pin's 27.56 fF limit      dout nets at most 150 um and 15 fF          runs/global_place.rst
DR-11  medium    After a core reset every track pushed a     Freeze resets to all tracks frozen          run core_reset
                 near-zero set before software loaded it
=====  ========  ==========================================  ==========================================  ===========================================

3 Second review
===============

The second review worked six cases through the plan. Each held for the plan
as first written.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
SR-1   high      Two set buffers: the third of three         Three set buffers, and a buffer whose       run interval2
                 interval ends 8 cycles apart found both     commit beat is accepted counts as
                 busy and was deferred with push_ready high  available
SR-2   high      A re-push read COMMIT while a newer set     A re-push starts only when its track has    run repush
                 waited, and then overwrote it in the        no set in flight, and sets go out in
                 detector                                    claim order
SR-3   high      After a short APB reset the old request's   Core busy level, and the bridge waits 8     run apb_reset
                 acknowledge completed a new transfer        cycles and then for busy and acknowledge
                                                             low
SR-4   medium    A stalled push port held a COMMIT window    Window accesses wait only for bounded row   run repush
                 read, and with it the APB bus               reads and writes; the commit overwrites a
                                                             window write later
SR-5   high      After a short core reset a pending write    Request synchronizer resets to one, no      run core_reset
                 executed although the bridge reported it    request before the sweep ends
                 failed
SR-6   medium    An update after a deferred one read COEF    The burst count restarts at every update,   run defer
                 in the cycle it was written                 so updates of a track are 16 cycles apart
=====  ========  ==========================================  ==========================================  ===========================================

4 Findings from the trial layout
================================

The trial global route (run R8) showed a fault that neither review found.
The turned SRAMs block met1 to met4, and each has its write port on one
face and its read port on the other. The update, push formatter and
registers in the west area exchanged COEF and COMMIT data with port
registers in the east channels, and the combine's read-add-write loop ran
around every ACC macro. All of that had to cross the 86 um middle band,
which gave about 300 horizontal tracks where 817 nets crossed one cut. A
core 250 um taller (run R9) still overflowed.

The floorplan was changed as specification section 9 describes. The ACC
macros stand upright and mirrored, so that their write ports face the north
band and their read ports face a middle band of 168 um, COMMIT moved to the
lower row, and the register file, bridge and push formatter moved to a west
column in the upper row beside their pins. The change was reviewed like the
plan, and the table gives the findings. Each is judged on the placement of
run R10, which the table in the runs folder records.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix or reason for none                      Covered by
=====  ========  ==========================================  ==========================================  ===========================================
FR-1   high      At 11 um2 a cell plus 11% for scan, the     None. The measured cells take 42.4% of      check_floorplan utilization, R10
                 cells would fill 48.0% of the 886,046 um2   886,113 um2 at placement
                 that macros and halos leave
FR-2   high      By the same estimate the north band would   None. The band is 41.7% dense with a        report_bands, R10
                 average 64.3%, at its 65% bin limit, and    densest bin of 58.3%, and the west column
                 the west column 68.1%                       39.6%
FR-3   medium    A placement density of 0.50 below the       None. The placer kept every band under      report_bands, R10
                 bands' estimated loads would push about     52% on average and the lanes in the north
                 2,900 cells out into the channels           band
FR-4   medium    A 150 um dout net carries 22 to 34 fF, so   The 15 fF bound applies with the 150 um     report_placed_timing, R10
                 the two dout bounds disagree, and 15 fF     bound and binds first. Capture registers
                 allows only 56 to 90 um                     stand beside the pins: longest net
                                                             31.9 um, largest load 8.01 fF
FR-5   high      The north and middle bands, 368.5 um in     Open. No capacity that a detailed router    capacity runs R16 to R22 and R24,
                 all, carry every east-west net past the     can meet routes globally, and a lower       cut_crossings, detailed routing of R15,
                 macro rows: 920 nets cross x = 1,000 um     density does not shorten the traffic. The   R23, R25 and R26
                 against 541 met3 tracks, so met1 must take  detailed router, continued, falls to 3,557
                 380 or more between rails and pin landings  violations in six more iterations (R25)
=====  ========  ==========================================  ==========================================  ===========================================

FR-5 was found after the table's first four findings, on the clock-tree
database of run R14, and is judged on the global routes R16 to R22 and
the placement R24 (``runs/global_route_capacity.rst``).

5 Review of revision 2
======================

Revision 2 rebuilds the held partial sums as four value-slot chains, and the
rows of an ACC pass are taken in the order 2, 1, 0, 3, 4, 5, 6, 7. The combine
add and the update become four value slices, and the set buffers stay beside
COMMIT. The review of the revision found the faults in the table below.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
DR-12  high      A burst with conditions 0, 0, 1, 1, 2, 2,   All twelve predictor sums loaded at the     runs conditions and random_b2b
                 3, 3 leaves four sums in each predictor     hold edge into row i div 4 of chain         (``+test=conditions +then=random_b2b``):
                 lane. Chains that loaded only the present   i mod 4, whatever the condition registers   mixed conditions followed at once by
                 condition's positions would take the        hold                                        another track's condition, random traffic
                 condition set by the next burst's first                                                 with no idle cycle, every COEF value,
                 snapshot and drop 9 of the 12 sums. An                                                  COMMIT row and pushed byte compared with
                 all-condition-2 burst followed by one                                                   the model
                 starting with condition 0 would drop sums
                 22 to 24
DR-13  medium    Chain v starts at lane v and must end       Each chain shifts from both ends toward     cut report by bus at every cut of the
                 above slot v's adders. A one-ended chain    its tap, and a multiplexer there takes the  north band, baseline (R26 placement) and
                 crosses the band twice (133 nets at         west rows, then the east rows. ACC0's       the revision's placement (R27)
                 x = 600 um), and with the error broadcast   write port is fed from the west side
                 and ACC0's write pins fed up the ACC0/ACC1
                 channel the count reaches 178 against 176
DR-14  high      Turned COEF macros have their read and      Slices placed in the middle band across     trial global route of the clock-tree
                 write ports on opposite faces, 397 um       their macros; the lower channels keep only  database with its clock nets at the
                 apart. A slice in the lower channels        the fixed port registers, and each COEF     capacity reductions, overflow map over the
                 writes into the next channel by a legal     macro's 32 bits are budgeted along the      lower row (R27)
                 path of about 980 um, and the straight      band
                 path runs over the macro
DR-15  high      Push byte i carries slot i mod 4, so set    The set buffers, the COMMIT write queue     cut report at x = 1,000 um and band
                 buffers beside the pins would carry 64      and the re-push stay beside COMMIT; only    density of the west column and the middle
                 bits across the die at every commit and     the beat runs to the push output            band's west end (R27); bench runs repush
                 re-push, 333 nets at x = 1,000 um against   registers; the west column keeps only the   and workload
                 325 tracks                                  register file and the APB bridge
=====  ========  ==========================================  ==========================================  ===========================================

6 Review of the placement by position
=====================================

The change of section 9.1 of the specification (sum chains, value slices,
set buffers beside COMMIT, crossing budgets, gates before detailed routing)
was reviewed from the requirements, the specification and the interface
alone. The findings are in the table below. Each figure under "covered by"
names the run that measured it.

=====  ========  ==========================================  ==========================================  ===========================================
ID     Severity  Failing case                                Fix                                         Covered by
=====  ========  ==========================================  ==========================================  ===========================================
RV2-1  high      The middle band's estimate at x = 1,000 um  Open. The read paths were merged into one   cut report by bus at placement, R27:
                 leaves out the rounded bytes of slices 2    (R28); a window write in 8-bit beats is     366 bus nets in the middle band at
                 and 3 to the set buffers (16 nets) and the  the next remedy, because a window access    x = 1,000 um, 130 of them window paths;
                 24-bit window write value, which gives 155  serves one value at a time                  R29: 388 (miss)
                 nets against 148 before scan, clock and
                 reset
RV2-2  medium    The north band's estimate at x = 1,000 um   Open. The cut report decides; north-south   cut report by bus at placement, R27:
                 is 165 of 176 nets. Eight east-west scan    scan lanes and a position count in each     272 bus nets in the north band at
                 lanes, clock, reset and the lane and chain  chain part are the remedies                 x = 1,000 um; R29: 232 (miss)
                 strobes bring it to at least 182
RV2-3  high      Opposite port faces of a macro are 397.5    None in the floorplan. R14 to R26 routed    global route of the clock-tree database
                 um apart, 57.6 routing cells, so only one   the ACC read faces and the COEF and COMMIT  at the capacity reductions, R27 to R29
                 face can lie 0.8 um inside a cell. The      write faces, 3.4 um inside their cells,
                 others lie 3.4 um inside, which the         with no overflow at those faces; the
                 specification's rule says the router        specification's rule is stated for the
                 cannot reach                                west faces, where 2.5 and 3.6 um failed
RV2-4  medium    About 127 port-register nets leave each     COEF window reads on the read port,         global route of the clock-tree database,
                 lower channel's north end against about     captured by the prefetch's registers        R29: 1,966 overflowing cells over the
                 137 vertical tracks at the gate's           (specification, section 6.5), which         lower row (miss); the RTL change is not
                 reductions, before the scan lanes           removes 32 capture registers and 96 nets    yet placed and routed; bench runs window
                                                             from every lower channel                    and random for the read value
RV2-5  low       The chain splits hold only if the taps      The lane order and the tap positions are    cut report by bus, R27; specification,
                 fall between given lanes, and no document   given in the specification, section 9.1     section 9.1
                 gave the lane positions
RV2-6  low       Each macro's port registers share one       Open. The clock report measures the skew    clock report at the slow and fast
                 clock gate, whose branch runs from one      of the port registers; a gate for each      corners, R27 to R29
                 port face to the other, 417 to 455 um       port face is the remedy if it misses
RV2-7  low       The port rules said the burst count         The port rules are restated from the        bench run defer
                 restarts at a deferred update, while the    outcome table of section 6.3
                 outcome table increments it
RV2-8  low       Text left behind by the revision: the set   Corrected in the specification, sections    reading of the specification
                 buffer's fill order, taps "in the           5.2, 6.2 and 9.1
                 channel", the window path's end
=====  ========  ==========================================  ==========================================  ===========================================

7 Mutation survivors
====================

The sign-off mutation check left three mutants alive on the bench of
section 5, and a fourth (104) on the RTL of the second round (commit
019f8d8, the tap register in each chain). Each was answered with a new test, chained after an existing run
so that the bench keeps twelve runs, or, where no test at the ports can tell
the mutant from the design, with the reason. The table gives the four.

=====  ==========================================  ==========================================  ===========================================
Draw   Mutant and failing case                     Test or reason                              Result
=====  ==========================================  ==========================================  ===========================================
100    The step copy's clock gate in ade_update    Run step_span (``+test=config               caught by step_span
       opens for every row of an update, not       +then=step_span``). Tracks 4 and 5 end
       only the first. When another update's       intervals of 2 with bursts back to back
       decision follows 8 to 10 cycles later and   while a STEP_PRED or STEP_GAIN write,
       a step write lands between the two, rows    which turns both terms and the leak
       5 to 7 of the first update take the         around, is released at 12 offsets. Every
       second one's step and leak (specification,  set must match the model with the write
       section 4.3)                                either before or after its decision, no
                                                   update may take the old value after an
                                                   earlier one
                                                   took the new, and the write must land
                                                   between the two decisions at least twice.
                                                   Every COEF value, pushed byte and COMMIT
                                                   row of both tracks is then compared
103    core_ack in ade_regs is not reset, so it    Run ack_reset (``+test=core_reset           caught by ack_reset
       is cleared one core_clk edge after the      +then=ack_reset``). A core reset held for
       reset edge. An acknowledge that rises at    48 cycles falls at 24 times from 60 to
       the reset edge, or one cycle before it      203.75 ns into a STEP_EQ read. A read
       between two apb_pclk edges, then reaches    answered with data must have had its
       the bridge after the reset, and the read    acknowledge taken by the bridge's first
       completes with data where the interface,    synchronizer stage no later than the reset
       section 6.1, calls for apb_pslverr          edge, three apb_pclk edges before the
                                                   answer is seen. A second read issued
                                                   during the reset must end with apb_pslverr
                                                   before
                                                   the reset is released
24     The third comparison of the COMMIT write    None possible. The queue never holds three  survivor, left listed
       queue in ade_push (``2 < write_count``)     sets, so the mutant changes nothing at the
       never holds, so a third queued set would    ports. See below
       not count as committing
104    The chain load strobe in ade_combine        None possible. See below                    survivor, left listed
       (``chain_load``) is not reset, so it
       keeps its last value into a core reset
=====  ==========================================  ==========================================  ===========================================

Mutant 24 needs three sets in the COMMIT write queue at once. Commit beats
are at least 4 cycles apart, because each set has four beats, and a set's
eight COMMIT rows take 8 cycles. They start at its commit beat, one cycle
later when a COMMIT window access takes port 0 in that cycle, or straight
after the rows of the set ahead of it. Take the first cycle at which a set
C joins a queue that holds A and B, with A being written. A started at
least 2 cycles after its own commit beat, because B and C committed at
least 4 and 8 cycles after A and A's rows are not finished, so A waited
behind a set Z. When A committed, the three buffers held Z, A and B, so C
took Z's buffer. A re-push takes only a free buffer, and Z's buffer is free
once A's rows start, which leaves A's rows done before a re-push set can
commit. An update can claim Z's buffer while Z's rows are written (section
6.2 of the specification), but its commit beat comes at least 20 cycles
after its decision. If Z's rows start at cycle s, C commits at s + 20 or
later, while A's rows run from s + 8 to s + 15. So A has left the queue
before C arrives, and the queue never holds three sets.

The argument rests on the update pipeline's 20 cycles from decision to
commit beat. A proof on ade_push alone, with free inputs, does not hold: it
fills a claimed buffer within a cycle and reaches three queued sets with
commit beats 4 cycles apart. No proof on the whole block was run, so the
bound is shown by the argument above only. The mutant stays a survivor,
and the draw over all modules still passes with 29 of 30 caught.

Mutant 104 leaves chain_load at its value from before a core reset. The
strobe is a register of command_pass and the row address, and the
scheduler holds command_pass low from the reset edge, so at the first clock
edge inside the reset the strobe is low again, whatever it held. A load
that it starts in that cycle fills a chain and runs its tap for eight
cycles, but the slices take a chain's row only while the combine's capture
stage holds a pass, which the reset has cleared and the sweep of 256
cycles keeps clear. So nothing reaches ACC, COEF, COMMIT or a port, and
no test at the ports can tell the mutant from the design. The argument
was not checked by a proof. The draw over control logic still passes.

The RTL with COEF window reads on port 1 and its own port registers for
each macro draws the same two survivors as 26 (``2 < write_count``) and
105 (``chain_load`` not reset). The change itself leaves no survivor.

Each new check was seen to fail once. step_span fails on mutant 100, and
ack_reset on mutant 103 and on an acknowledge held for the whole reset.
Temporary corruptions of the bench, which were not kept, failed the checks
that no mutant reaches: a span marked as landed from its start, a span
model without the write, a wrong expected read value and a release time
taken at the reset edge.

8 Review of the upper row's columns
===================================

The change of sections 9 and 9.2 of the specification (ACC macros R0,
wider channels, buffer pairs through the free columns with a second
global placement, lower-row mouth buffers, band density caps of 70% and
60%) was reviewed from the requirements, the specification, the interface,
the flow scripts that build it and the run record of R34 to R43. Nothing
was run for the review. The table gives the findings and what was done.

======  ========  ==============================================  ==============================================
ID      Severity  Finding                                         Disposition
======  ========  ==============================================  ==============================================
RV3-1   high      The chains were stitched before the second      Fixed: the pairs and the second placement come
                  placement, so their order no longer followed    first, the chains are stitched after them, and
                  the cells' positions                            a last round leads the chain nets that cross
RV3-2   medium    The second placement runs without the timing    Partly fixed: parasitics are estimated again
                  mode and left the first placement's parasitics  after it. Compared in R67 and R68: the timing
                                                                  mode needs parasitics estimated before it
                                                                  (EST-0104 without) and gave 1,216 of overflow
                                                                  against R59's 1,143, so it is not taken
RV3-3   high      Pairs are chosen by wire alone; about 0.9 ns    Open. The output-port paths (push_data,
                  on port paths with a 6.9 ns budget              push_valid, snap_ready) are the worst paths
                                                                  before the post-tree repair from R40 on
RV3-4   high      Nets made after placement (tree, repairs, ECO)  Open. Most of R43's overflow over the macros
                  get no pair, and most overflow is still over    is the middle band's spill (horizontal); the
                  the macros                                      nets behind it are not yet listed by origin
RV3-5   medium    The reset exclusion's comment cited the wrong   Comment corrected. Every run built its trees,
                  path; clock nets may not be marked before the   but whether a pair lies on a gated clock net
                  tree; the trace follows mux selects             was not checked
RV3-6   medium    Capacity estimate, full columns, buffer sites   Fixed: buffers on rows and sites one row clear
                  off the rows, mouth slots reset each round,     of the halos, mouth slots kept across rounds,
                  unchecked creates                               creates checked. Capacity and full columns open
RV3-7   medium    400 um column nets to one buffer input may      Open: no gate run reports antennas
                  break the antenna rule
RV3-8   medium    The pairs add area against the 45%              The floorplan check's rule passes on CI's
                  utilization target                              placed database with the pairs (37.4%,
                                                                  without the timing mode's repairs); R38's
                                                                  timing-driven global placement measured
                                                                  45.3%, over the target (open)
RV3-9   medium    Do-not-touch column nets stay through the ECO   Open: the ECO's repair and the hand-off SDC
                  and the hand-off                                do not yet name them
RV3-10  medium    Specification text not brought to R0 (slice     Partly fixed (density caps, channel width);
                  table, tap positions, 80% caps)                 the slice table and tap positions of section
                                                                  9.1 are still those of the mirrored row
RV3-11  medium    The record ranks settings by single runs at     Corrected in the record; a repeat of the
                  different thread counts, and misstates some     defaults from a clean clone, twice, is open
                  figures
RV3-12  low       The floorplan's make variables can be changed   Open: the macro positions are to go into the
                  from the shell and the check reads the same     locked floorplan once chosen
                  variables
======  ========  ==============================================  ==============================================

9 Review of the band heights and the window value chain
=======================================================

Two changes were reviewed from the requirements, the specification and
the interface alone: the upper row moved north, so that the north band
is 151.8 um and the middle band 216.6 um (middle band open to the placer
at 55%), and the window value passed from slice 3 to slice 0 with an OR
in each slice. Nothing was run for the review. The table gives the
findings and what was done with them.

======  ========  ==============================================  ==============================================
ID      Severity  Finding                                         Disposition
======  ========  ==============================================  ==============================================
RV4-1   high      At 10.5 um2 a cell, the lanes, the chains and   Not confirmed by placement: R54's north band
                  the north band's registers fill 83% of its      is 57.4% full on average (R44: 56.2% at
                  sites at 151.8 um, against its 65% limit        200.1 um), since the lanes' cells are smaller
                                                                  than the block's mean and the placer moves
                                                                  the other units' cells south. Its densest
                                                                  bin, 76.6%, misses 65% as R44's 72.1% did
                                                                  (open, band_density)
RV4-2   high      The north band's crossing budget falls to 133   Confirmed. The budget is missed at every cut,
                  nets, below the specification's own estimate    before the change (R44: 303 against 176) and
                  of 165 at x = 1,000 um                          after it (R54: 208 against 133). The north
                                                                  band routes globally without overflow in
                                                                  every run down to 138 um, so the global
                                                                  route is the binding check; the budget stays
                                                                  open (crossing_budget)
RV4-3   medium    The outline at RTL freeze rests on R12's cell   Open (utilization): the outline is locked,
                  count; the rebuilt datapath's 10% more cells    and the placed utilization is listed against
                  put utilization at about 48.5%                  the 45% target
RV4-4   low       Section 9 still gave the middle band's cap as   Fixed
                  60%
RV4-5   low       The north band has a quarter fewer met5 straps  Open: static IR drop is measured again on the
                  for the lanes' current                          next routed database
RV4-6   low       The west-edge pins span the old west column,    No change: the pins keep their frozen places
                  which now lies 48.3 um further north            (the top integrates against them); the
                                                                  lowest 48.3 um of them face the middle band's
                                                                  west end
======  ========  ==============================================  ==============================================

The window value chain was worked through at the slow corner. Its
longest path, from slice 3's COEF capture register at COEF2's west face
through slices 2, 1 and 0 to the scheduler, is about 1.7 mm and four gate
levels, about 6.5 ns against the 13.3 ns period, so the read data is still
registered three cycles after the access and acknowledged one cycle
later. Only the selected slice gives a nonzero value, so the OR holds.
No fault was found there.
