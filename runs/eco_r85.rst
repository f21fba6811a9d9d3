.. ======================================================================
.. eco_r85.rst
.. Kit-update ECO on R85's final database
.. ======================================================================

==============================================
R85 ECO: the kit-update ECO on R85's database
==============================================

The ECO's reroute on R80's and R81's databases stayed unfinished: after
nine router iterations 3,163 and 3,058 violations, most of them shorts
with the ACC and COEF macros' obstructions on long nets that the
incremental global route had led over the macros (``runs/eco_r81.rst``).
This record traces that to its cause and changes the ECO's route, which
the block's own repair after routing (route_fix, ``runs/route_r85.rst``)
shares.

1 Cause
=======

Runs on R82's final database, each the ECO's own script
(``eco/eco.tcl``) up to its global route, counting the touched nets
whose new guides lie over a macro's interior (3 um inside its edge):

- ``make eco`` with routing obstructions over the macros' interiors on
  met3 and met4 (``flow/macro_keepout.tcl``): the router 28,039, 11,209,
  9,306, 4,474, 3,288, 2,939, 2,601, 2,348, 2,268 in nine iterations;
  of the 2,268 markers 2,252 lay inside a macro or on its edge (820 on
  the new obstructions, 1,006 at ACC0 and ACC1), 16 outside.
- The global route of the 4,269 touched nets with the flow's capacity
  reductions: 226 nets with guides over a macro's interior; with no
  reduction: 146; with 50 congestion iterations in place of 10: 226;
  with every net's old guides deleted first: 210 (130 with no
  reduction). The global router counts the routed wires of the other
  nets as used capacity, finds the channels full, and takes the shorter
  overflow across a macro.
- With every signal wire detached from its net during the global route
  and attached again after it (the touched nets' wires destroyed): 23
  nets, those of face pins, and the router 30,178, 13,018, 11,741,
  2,464, 583, 268, 108, 57, 27 in nine iterations. The global route then
  sees no congestion and puts the touched nets mostly on met1 and met2,
  and the detailed router finds room around the other wires.

``eco/eco.tcl`` now detaches the wires for its global route, holds the
macros' interiors closed on met3 and met4 until its router has
finished, and lets the router run twenty iterations. The route_clean
passes after it (``ECO_CLEAN_PASSES``, now on by default) take the
report's nets again and repair antennas.

2 Run
=====

``make NUM_CORES=8 eco`` on R85's final database at the commit of this
record.

- ``eco/extract.tcl``: the input's setup at slow in the ECO's own view
  (OpenRCX, the flow's SDC) -1.298 ns with the released rules, where
  sign-off reads -0.182 ns on the same database (the difference is not
  traced), and -1.752 ns with the updated ones.
- ``eco/eco.tcl``: 1 delay cell taken out of a path that misses setup;
  403 banned instances swapped (R81: 414; R85's route_fix round had
  resized some); the 470 nets of the turned SRAMs' pins kept from
  buffering; repair_design 1,332 slew misses (1,025 cells sized, 273
  buffers in 406 nets); setup repair 32 endpoints (44 cells sized, 3 pin
  swaps, 1 clone) to 0.000 ns in the round's own view; hold repair 33
  endpoints, 12 buffers (-0.115 ns left at u_core_reset_sync.stage1 in
  the round's view, RSZ-0064); 6,389 touched nets, 6,039 wires removed;
  the router 42,447, 18,211, 16,663, 4,179, 1,271, 261, 144, 96, ... 68
  after 20 iterations (R81's ECO: 3,058 after nine); the face passes
  join 37 pins and leave commit_addr1[5] and [7] at u_commit's east
  face, next to commit_addr1[4]; 50 antenna nets; no net without a wire.
- route_clean pass 1 (``eco/clean.tcl``): 161 diodes for 50 antenna
  nets; 3 detoured clock nets and the report's 35 nets taken out (38);
  the router 1,556, 292, 232, 112, 83, ... 71 after its 40 iterations
  (``ECO_CLEAN_ITERATIONS``); the face passes leave 4 pins
  (coef_addr1[7] at COEF0, coef_addr1[23] at COEF2, commit_addr1[5] and
  [7] at u_commit), of which ``flow/face_rows.tcl`` leads one out by
  met3; 4 antenna nets; no net without a wire.
- route_clean pass 2, to the router's end, was still running when this
  record was written; the session's end stops it. Its database, the ECO
  database, netlist and GDS, ``make eco-checks``, ``make
  frozen-except``, the ECO's sign-off and the hand-off views were not
  made on R85.

3 Own check on the first pass's database
=========================================

``scripts/area_growth.py`` on R85's final database and pass 1's
database: 474,782.9 to 484,661.1 um2, +2.081% against the limit of +3%
(AREA GROWTH PASS). The banned-cell count needs the ECO netlist, which
was not written.

The ECO configuration's area goal is now 3% over R85's input
(489,026.3 um2). Its frozen except list is still the one generated from
R81's ECO, and ``make frozen-except`` must write it again before the
next ECO sign-off.

4 Not run or not met
====================

- The ECO's route_clean pass 2, and with it the ECO's views, own checks,
  sign-off and hand-off on R85. The last ECO sign-off and hand-off views
  are R81's (``runs/eco_r81.rst``).
- Four face pins stay unjoined after pass 1: the route_clean passes lay
  the face access without taking out blocking wires, which the ECO's own
  round does before its router.
- 4 antenna nets after pass 1.

No picture: the ECO wrote no GDS on R85 (section 4).
