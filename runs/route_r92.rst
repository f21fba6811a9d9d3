.. ======================================================================
.. route_r92.rst
.. Routes R91 and R92: the chain on a new machine, and the COEF window
.. mend laid out
.. ======================================================================

==========================================================================
R91 and R92: the chain on a new machine, and the COEF window mend
==========================================================================

The machine that held R90's build folder was replaced again, and the new
one started with an empty ``/var/cache``. Two chains were started side
by side, each ``make NUM_CORES=8 final`` from an empty build folder:

- R91 at commit 5f1c5f5 (R90's RTL and flow), in a clone of its own, to
  see whether make gives R90 again on this machine;
- R92 at commit 133b149 and later, with the COEF window mend of the
  RTL (a COEF access that has waited 224 cycles holds snap_ready low
  until it is issued, specification section 6.5), the new layout for
  that change.

R91 ran at a lower priority (nice 10) and was stopped by hand in its
route_fix stage to give R92 the cores; it has no final database.

1 R91: the chain of 5f1c5f5
===========================

=============  ========  ==================================================
Stage          Seconds   Against R88 and R90
=============  ========  ==================================================
synth          52        --
floorplan      31        --
place          971       --
cts            146       --
global_route   1,629     --
route          2,866     --
route_repair   3,580     the router 15,480, 3,490, 3,230, 1,131, 555, ...
                         22 to its end: as R80 and R88
route_clean    2,569     pass 1: 54 antenna nets, 742 diodes, 17 detoured
                         clock nets, the router ending at 17; pass 2: 458
                         to 12: as R82 and R88
route_fix      stopped   stopped by hand in its round
=============  ========  ==================================================

The stage times are longer than R88's because R92 ran beside it. Every
figure that the logs give through route_clean is R88's, so on this third
machine of the kind the chain repeats through route_clean; the route_fix
round, which parted between the first two machines, was not reached.

2 R92: the mended RTL
=====================

Synthesis, floorplan, placement, clock tree and global routing ran as
usual (52, 33, 985, 141 and 1,660 s, beside R91). The placement is a new
one, since the netlist changed: the crossing report (``make cut-report``,
which now reads its budgets from the placed database) gives these bus
nets at the worst cuts against R91's placement, which is R90's.

==============  ==========================  ==========================
Band            R91 (R90's placement)       R92
==============  ==========================  ==========================
north, budget   215 at x = 800 um           211 at x = 800 um
133
middle, budget  528 at x = 800 um           497 at x = 800 um
190
==============  ==========================  ==========================

Global routing ended with 1,507 of overflow (R90: 1,259), and the route
stage went on with it (``ADE_ROUTE_OVERFLOW``) to 1,053 violations after
its ten iterations (R90: 1,003).

2.1 route_repair and DRT-1231
-----------------------------

The route_repair stage's router stopped in its fourth iteration, after
the antenna round (592 nets over the ratio, 2,856 diodes) and the face
repair (230 pins joined, 4 left):

::

    [ERROR DRT-1231] Pin u_push/push_data\[30\]$_DFF_PN0_/RESET_B does not have access point
    Error: fillcell.tcl, 16 DRT-1231

This is the failure that the route_clean passes of R88 and R90 met at
other RESET_B pins, and that ``eco/clean_pass.sh`` meets by running the
pass again from its input with the wires of the pin's cell taken out
before the router. The route_repair stage now does the same (commit
b5b14b9, ``flow/route_repair.tcl``, FLW-0817 to FLW-0819): its second run
took out the wires of the 6 nets on that flip-flop and routed to the
router's end:

::

    [INFO FLW-0817] route_repair.tcl: pin u_push/push_data\[30\]$_DFF_PN0_/RESET_B without access point in an earlier run: wires of 6 nets on its cell taken out: ...
    the router: 16,689, 3,632, 3,161, 1,241, 604, ... 119, 114, 52, ... 14 after 57 iterations
    [INFO FLW-0929] face_access.tcl: 432 face pins, 7 joined again (10 shapes taken out, wires ROUTED), 0 left, ...

While the second run's router was working, the ``make`` process above it
was stopped by mistake together with R91's. The router and
``eco/clean_pass.sh`` ran on to their end and left the stage's results;
the stage's stamp was then written by hand as ``scripts/run_stage.sh``
writes it (the hash of the stage's own ``inputs.txt``, with the result
copied into the stage folder), after checking that the listing of the
inputs equals what the script computes, and ``make NUM_CORES=8 final``
went on from route_clean.

2.2 Stages
----------

=============  ========  ==================================================
Stage          Seconds   Result
=============  ========  ==================================================
synth          52        --
floorplan      33        --
place          985       --
cts            141       --
global_route   1,660     1,507 of overflow
route          2,522     1,053 violations after ten iterations
route_repair   about     first run stopped with DRT-1231 after about 11
               5,500     minutes; second run: the router 16,689 to 14, the
                         last face pass joins 7 and leaves none
route_clean    1,533     pass 1: 47 antenna nets, 772 diodes, 13 detoured
                         clock nets, the router 4,174, 920, 795, ... 14;
                         pass 2: 387 to 6, 7 antenna nets, 0 diodes
=============  ========  ==================================================

2.3 route_fix, stopped
----------------------

The round (``eco/eco.tcl`` with the released kit) read the route_clean
database at -0.423 ns of setup and -0.072 ns of hold at slow with the
released parasitics (R90's input: -1.268 ns). It took out 4 delay cells,
kept 470 nets of the turned SRAMs' pins from buffering, ended its setup
repair with 13 endpoints over (RSZ-0062), inserted 16 hold buffers, and
ended at -0.121 ns of setup and +0.251 ns of hold at slow, +0.051 ns of
hold at fast, with estimated parasitics on the 6,612 touched nets. Its
router went from 46,507 violations down through the pass.

The first route_clean pass stopped in its router with DRT-1231 at
u_push/push_track[3]'s RESET_B and was run again from its input by
``eco/clean_pass.sh`` with the 6 nets of that flip-flop taken out
(FLW-0807). The rerun's router stood at 76 violations after 56
iterations when the session's landing stopped it; the second pass, the
route_edit and final stages and the sign-off were not run.

3 Not run or not met
====================

- R92's route_fix stage (stopped), its final stage, the sign-off of both
  levels, the own checks on the routed database, the kit-update ECO and
  the hand-off: none was run. With the build folder kept, ``make
  NUM_CORES=8 final`` goes on from the route_fix stage.
- R91 was stopped in its route_fix round, so this machine's
  repeatability of the round and its passes is not known.
- The route_repair stage's stamp in R92 was written by hand (section
  2.1).
