.. ======================================================================
.. route_r86.rst
.. Route R86: the route_fix stage with clock-sink buffers, a 40% slew
.. margin and finishing rounds; stopped by the router
.. ======================================================================

==========================================================================
R86: route_fix with clock-sink buffers and a 40% slew margin (no result)
==========================================================================

R85's sign-off (``runs/route_r85.rst``) left, among other misses, the
clock-pin slew at typical (574.56 ps, 27 pins over 150 ps), 476 pins
over the slew limit at slow, three antenna nets, and three face pins
whose join another net's wire blocked (a met4 short at COEF0, two
spacing markers at u_commit). R86 ran the route_fix stage again on
R82's route_clean database with four changes (commit 9ef977a):

1. ``eco/clock_sinks.tcl`` (``ECO_CLOCK_SINK_SLEW=0.2``): clock pins
   over 0.2 ns of slew at the round's slow corner get a local clkbuf_8,
   one for each group of sinks within 100 um on the same clock net;
2. a slew margin of 40% in repair_design (``ECO_SLEW_MARGIN=40``; 20%
   in R85);
3. repair_design again after the hold repair, with the delay cells
   barred (now ``ECO_REPAIR_AFTER_HOLD``);
4. ``eco/finish.tcl`` after the second route_clean pass: a diode round
   on the routed wires and, at face pins whose join another net's wire
   blocks, that wire (or the pin's own) taken out and routed again.

Command: ``make NUM_CORES=8 final``.

1 Trials before the run
=======================

- Which clock pins are slow. OpenSTA on R85's final database with
  sign-off's typical parasitics: the pins over 150 ps are registers that
  the tree hangs on its trunk nets (``clknet_3_*__leaf_core_clk_root_regs``,
  up to 575 ps at u_push/push_valid, whose net runs from x = 68 to
  838 um with 21 loads), clock gates on leaf nets (151 to 187 ps), and
  u_slice1's update_acc registers on its add_clk leaf (170 to 177 ps).
  With sign-off's slow parasitics 100 nets carry the 476 pins over
  0.5 ns: 8 of the tree's trunk nets (11 to 21 pins each, up to
  0.871 ns), and nets that R85's round had led by buf_4 and buf_6
  ("wire" buffers, up to 18 loads, 0.55 to 1.02 ns), among them
  net23637 of the hold repair's hold23638 (1.655 ns).
- ``eco/clock_sinks.tcl`` on R85's final database with sign-off's
  parasitics in a sandbox: 26 pins over 0.2 ns at slow, 25 buffers, the
  pins then at 0.05 to 0.06 ns with estimated parasitics.
- ``eco/finish.tcl`` on R85's route_fix output in a sandbox
  (6 threads): round 1 took out coef_addr1[7]'s wire (its blocker
  net21610 is a face net) and commit_addr1[5]'s, and laid 48 diodes for
  the 3 antenna nets; the router left 22 violations after 10 iterations;
  the face pass then joined coef_addr1[7] and left commit_addr1[5]
  (blocked by commit_addr1[4] at the same place); the 3 antenna nets
  stayed over the ratio. Round 2 laid 47 more diodes and was stopped
  before its end. Diodes are now laid in round 1 only, and a pin left
  again gets both wires taken out.

2 Run
=====

- ``eco/eco.tcl``: 36 delay cells out (setup at slow in the round's
  view -1.268 to -0.759 ns); 112 clock pins over 0.2 ns, 42 local clock
  buffers (u_chain0 and u_chain1 shift registers, u_slice1's
  accumulators and update_acc, the trunk-hung registers, clock gates);
  repair_design 7,526 slew misses at the 40% margin (6,782 cells sized,
  1,240 buffers in 1,599 nets); setup repair 43 endpoints (71 cells
  sized, 7 pin swaps); hold repair 98 endpoints, 61 buffers (RSZ-0064);
  the repair after hold 664 slew misses (11 sized, 7 buffers); round's
  view at the end: setup -0.216 ns at slow, hold -0.028 ns at fast;
  20,474 touched nets (R85: 6,809), 19,028 wires removed; the router
  70,916, 33,372, 28,820, 10,335, 3,118, 1,352, 764, ... 117 after 20
  iterations (R85: 68); the face passes left commit_addr1[5] and [7].
  Extraction and round took 61 minutes (R85: 26).
- route_clean pass 1: 749 diodes for 150 antenna nets (R85: 302 for
  59); 7 detoured clock nets and 46 report nets taken out; the router
  4,977 to 76 after its 64 iterations (R85: 20); the face passes left
  coef_addr1[7] (blocked by net21610) and coef_addr1[23] (net21680).
- route_clean pass 2: 134 diodes for 11 antenna nets; 48 nets taken
  out; the router 1,070, 311, ... 99 after 29 iterations, then stopped
  with ``[ERROR DRT-0206] checkConnectivity error`` in its post
  processing, before the finishing rounds. The stage failed, wrote no
  database, and build/final stays R85's.

3 Outcome
=========

No database, no sign-off. The cause of DRT-0206 is not traced; the
pass's input differs from R85's by the round's 20,474 touched nets, the
42 clock buffers and 749 diodes. The run also shows what the 40% margin
costs: three times the touched nets, 2.3 times the round's time, and
more than twice the diodes.

The route_fix stage is set back to R85's recipe (``ECO_CLOCK_SINK_SLEW``,
``ECO_SLEW_MARGIN``, ``ECO_REPAIR_AFTER_HOLD`` and ``ECO_FINISH_ROUNDS``
off), which gives R85's commands again (not rerun in this session); the four stay as switches of
``eco/eco.tcl`` and ``eco/clean.tcl``. Not tried: the clock-sink buffers
alone at R85's margin, and the finishing rounds alone.

No picture: the run wrote no GDS.
