.. ======================================================================
.. route_r98.rst
.. Routes R98 and R99: the routing of the RTL before the COEF window
.. mend, with the mend laid as a functional patch
.. ======================================================================

==========================================================================
R98 and R99: the COEF window mend as a functional patch
==========================================================================

The mended RTL's own placement (R92 to R97, ``runs/route_r92.rst`` to
``runs/route_r96.rst``) left 1,507 of global-route overflow, where the
placement of the RTL before the mend (R80 to R91) leaves 1,259. The mend
is eight flip-flops and one term of snap_hold's next state
(``rtl/ade_sched.sv``, specification section 6.5). R98 and R99 keep the
placement and routing of the RTL before the mend and lay the mend on the
routed database as a functional patch in the route_trim stage's round.

1 The layout's RTL
==================

The synth stage reads ``rtl/`` with ``patch/coef_window.diff`` (the
mend's difference, ``git diff 133b149^ 133b149 -- rtl/ade_sched.sv``)
taken out. Run in ``build`` at 8 threads:

- synth and floorplan ran (52 s); ``1_synth.odb``, ``2_1_floorplan.odb``
  and ``2_floorplan.odb`` are byte for byte those of R91 (SHA-1
  5659c5f2..., 98a90f19..., 34d52b93...), and the netlists differ only
  in the header's file paths;
- place, cts, global_route, route, route_repair and route_clean are
  R91's databases (R91 ran from an empty build folder at commit
  5f1c5f5, ``runs/route_r92.rst``), copied into the build folder with
  their stamps written anew by ``scripts/run_stage.sh`` under the
  current inputs: every input of those stages has R91's content except
  ``flow/route_repair.tcl``, whose DRT-1231 rerun the route_repair stage
  did not need in R91 (its log holds no DRT-1231), and the route_repair
  stage's new input ``eco/clean_pass.sh``. The global route is R91's:
  1,259 of overflow.
- route_fix (``make NUM_CORES=8 route-fix``, 2,491 s): the round, a
  DRT-1231 rerun of the first pass at
  u_combine.transport_address[4]'s RESET_B pin (as R90), the second pass
  ending at 4 router violations and 2 antenna nets; its database is
  R90's route_fix database byte for byte (MD5 cb53b0a6...,
  ``runs/route_r90.rst``).

``make synth-rtl`` synthesizes ``rtl/`` itself in a work folder of its
own (31 s); its netlist is R97's ``1_2_yosys.v`` apart from the header,
and it is sign-off's files.synth.

2 The patch
===========

``patch/coef_window.sv`` is the mend's difference as logic between the
database's nets: Yosys maps it to 26 cells of the kit (a21oi, and3,
and4, nor2, nor3, xor2 and others, no tie cell). In the route_trim
round, right after its incremental global route starts,
``patch/functional_patch.tcl`` lays eight sdfrtp_1 flip-flops named
``u_sched.coef_wait[0..7]$_DFFE_PN0P_`` on snap_hold's clock, reset and
scan enable nets, links them into snap_hold's scan chain before it,
lays the 26 cells on the nets u_sched.win_req, u_sched.armed,
sweep_done, u_sched.win_group[0..1] and u_sched.issue (each checked for
its driver) and moves snap_hold's D input onto the patch's output, with
the old next state as the patch's input.

``patch/prove.py`` takes the D-input cones of snap_hold and the eight
coef_wait registers in a database's netlist and in the netlist of
``rtl/`` (flattened), back to flip-flops, ports and SRAM outputs matched
by name, and Yosys proves them equal (miter, ``sat -prove``): 9
next-state functions over 410 leaves, about 1,100 gates a cone.
``tests/patch_proof_negative.sh`` (``make patch-test``, in CI) lays the
patch on the floorplan's netlist and proves it, then sees the proof fail
with one patch gate changed (patch_coef_window_14, a nor2 made a nand2:
Yosys finds a difference) and on the netlist without the patch.

3 R98: the patch with the round's parasitics
============================================

``make NUM_CORES=8 final`` at the patch's first form (route_trim
1,533 s, route_edit 12 s, final 121 s). The round: 0 delay cells out, the
patch laid, setup repair from -0.281 to +0.158 ns in its own view, 71
touched nets, the router 1,681 to 0 in 17 iterations; both route_clean
passes end at 0 antenna nets; 432 face pins, none left.

``make patch-proof``: PATCH PROOF PASS.

Sign-off (``signoff run signoff/shimoda_ade.toml -j 6 ... --record``):
SIGNOFF FAIL, 25 groups passing. Slack failed: setup -0.856 ns at slow
from u_intake.burst_track[0] to u_sched.coef_wait[5], 17 endpoints
(4.599 ns in all): the issue net's nand2_1 (_5132_) drove the patch
with 72.8 fF and 1.17 ns of slew, and patch_coef_window_7 (nand3b_1)
drove nine loads with 0.98 ns. Electrical: 556 pins over the slew limit
at slow, worst patch_coef_window_6/B 1.795 ns, and u_regs/state[2]'s
output (u_sched.win_req) at 196.2 fF against 163 fF. Antenna passed
(its pending row was then R97's and had to go).

Cause: the round reads the input's extracted parasitics; the patch's
new nets had none and the nets whose pins it changed kept parasitics
without the new pins, so its setup repair timed the patch with no wire,
and the round's slew repair is off.

Change (``patch/functional_patch.tcl`` with ``PATCH_PARASITICS = 1``):
each logic cell of the patch starts at the mean place of the other pins
on its nets; the patch's 46 nets (its own and those whose pins it
changed) get placement estimates (``estimate_parasitics -placement``),
the other nets the round's extracted parasitics again
(``patch/spef_drop.py`` drops the 12 changed nets from the SPEF; the 34
new nets are not in it), and repair_design runs on those nets alone,
with every other signal net held by dont_touch.

4 R99: the patch with its own parasitics and repair
===================================================

``make NUM_CORES=8 final`` again (route_trim 1,050 s, route_edit and
final about 130 s). The patch's repair_design: 5 slew violations, 4
cells resized, 2 buffers on one net. The setup repair: 20 endpoints
under its 0.15 ns margin at slow, -0.281 ns at the worst before it,
+0.035 ns after, 2 cells sized up; hold repair 3 buffers. 71 touched
nets; the router 1,180 to 0 in 10 iterations; route_clean pass 1: 4
antenna nets, 49 diodes, the router 300 to 0; pass 2: 0 antenna nets,
the router 25 to 0. route_edit: 432 face pins, 4 joined again by the
face repair, none left.

``make patch-proof``: PATCH PROOF PASS on R99's final database.

Sign-off (the same command): 26 groups passing; the verdict was SIGNOFF
FAIL only because the pending row of antenna still stood (antenna
passes).

================  =========================================================
Group             R99 (R90; R97)
================  =========================================================
slack             pass: setup +0.126 ns at slow from u_intake.burst_track[4]
                  to u_combine.g_port1[2].address[6] (R90: +0.146 ns; R97:
                  +0.072 ns); hold +0.045 ns at fast from core_rst_n to
                  u_core_reset_sync.stage1 (R90: +0.035 ns; R97: +0.021
                  ns); recovery and removal pass
antenna           pass: 0 nets (R90: 2; R97: 1)
routing, drc,     pass
lvs
clocks            open: port skew 0.675 ns at slow (72 of 549 over; R90:
                  0.676 ns; R97: 0.543 ns), 0.400 ns typical, 0.257 ns
                  fast; clock-pin slew 574.21 ps at typical (36 pins; R90:
                  574.14 ps; R97: 452.74 ps)
electrical        open: slew on 527 pins at slow, 67 typical, 1 fast, worst
                  place15028/A 1.422 ns (R90: 504, 66, 1, the same pin;
                  R97: 482 and 108); capacitance passes
================  =========================================================

Figures: cell area 475,250 um2, wire length 2,557,600 um, power
107.17 mW, 24,202 timed endpoints.

Own checks on R99's final database: ``scripts/check_floorplan.tcl`` on
the routed database failed at scan_chains ("core chains differ by 8
flops": the eight coef_wait flip-flops on snap_hold's chain), and
``scripts/scan_shift.sh`` failed on eight chains (the stitching's stripe
lengths: chain 4 gave the pattern back after 638 clocks against 631).
R90 and R97 passed both.

5 R100: one patch flip-flop in each core chain
==============================================

Change: ``patch/functional_patch.tcl`` puts coef_wait[i] into core scan
chain i, before the chain's flip-flop nearest to snap_hold (chains 0 to
2 run about 500 um from it, chains 3 to 7 within 134 um), so that each
core chain grows by one and the lengths stay on the stitching's stripes
(631 632 632 632 631 632 632 632 for 5,054 flip-flops).

``make NUM_CORES=8 final`` (route_trim 2,273 s, route_edit 11 s, final
119 s). The patch's repair_design: 34 slew violations (the long scan
links among them), 33 cells resized, 15 buffers on 13 nets. The setup
repair: 20 endpoints under the margin, the worst +0.035 ns in its view
after it; hold repair 4 buffers; 123 touched nets; the router 2,627 to 0
in 17 iterations; route_clean pass 1: 9 antenna nets, 61 diodes, the
router 654 to 0; pass 2: 3 antenna nets, 60 diodes, the router 241 to
0, 0 antenna nets after it. route_edit: 432 face pins, 4 joined again,
none left.

``make patch-proof``: PATCH PROOF PASS (9 next-state functions over 410
leaves).

Sign-off (``signoff run signoff/shimoda_ade.toml -j 6 ... --record``,
with the antenna row gone from the pending list): **SIGNOFF OPEN**, 26
groups passing.

================  =========================================================
Group             R100 (R90; R97)
================  =========================================================
slack             pass: setup +0.149 ns at slow from u_regs/win_group[1] to
                  u_sched.win_rdata[25] (R90: +0.146 ns; R97: +0.072 ns);
                  hold +0.044 ns at fast into u_coef2.u_macro/addr1[7]
                  (R90: +0.035 ns; R97: +0.021 ns); recovery and removal
                  pass (removal in shift +0.069 ns at fast)
antenna           pass: 0 nets (R90: 2; R97: 1)
routing, drc,     pass
lvs
clocks            open: port skew 0.686 ns at slow (72 of 549 over,
                  u_push/push_data[47] at 6.053 ns against a mean of 5.367
                  ns; R90: 0.676 ns; R99: 0.675 ns; R97: 0.543 ns), 0.389
                  ns typical, 0.250 ns fast; clock-pin slew 574.65 ps at
                  typical (37 pins; R90: 574.14 ps, 37; R97: 452.74 ps)
electrical        open: slew on 566 pins at slow, 68 typical, 1 fast, worst
                  place15028/A 1.425 ns (R90: 504, 66, 1; R99: 527, 67, 1;
                  R97: 482 and 108); capacitance passes
================  =========================================================

Figures: cell area 475,780 um2, wire length 2,565,336 um, power
107.21 mW, 24,202 timed endpoints.

Own checks on R100's final database: the floorplan check on the routed
database passes (9 chains of 631 632 632 632 631 632 632 632 90 flops);
``scripts/scan_shift.sh`` passes on 9 chains; the four-state reset
simulation passes; the IR-drop script passes (12.60 mV on VSS, 0.79%);
the clock report passes (0 of 535 with estimated parasitics); the SRAM
dout check fails on 1 of 224 nets (u_acc2.u_macro/dout1[29], 97.1 um,
22.53 fF, as R90); band density fails (93.7% north, 91.6% west column,
86.8% middle band; R90: 93.7%, 91.4%, 86.8%); the crossing report fails
on 16 cuts (215 and 528 bus nets at the worst cuts, R91's placement);
the placed database's utilization fails (45.8%, as since R75); ``make
route-edit-test`` passes.

Against R90, R100 is as good or better in setup, hold, antenna, routing,
DRC, LVS, the global route (the same, 1,259) and the own scan checks,
and worse by small amounts in three figures that R90 also missed: port
skew 0.686 against 0.676 ns (the port registers' mean arrival 19 ps
later, the latest 30 ps later), slew on 566 pins at slow against 504, and
the west column's densest bin 91.6% against 91.4%. The route_trim round
and its route_clean passes route about 640 nets again on R90's
route_fix database (123 touched, 519 untouched nets rerouted, 121
diodes), which R90's route_edit and final stages did not; the clock
edits that brought R97's port registers to 0.543 ns named R93's tree and
were not written for this one.

Picture: ``route_r100.png`` (the whole layout, R100's final GDS,
``scripts/gds_picture.py``).
