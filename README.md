# Shimoda-ADE

Shimoda-ADE is the equalizer and noise-predictor adaptation engine of a
32-track tape read-channel chip. It takes decimated snapshots from the
detector array in bursts of eight, correlates them in twenty 8x8 multiply
lanes, adds each burst into per-track accumulators, updates 29 coefficients
per track every 2 to 16 bursts and pushes the rounded set back to the
detector. It is hardened flat as `shimoda_ade` in sky130hd at 75 MHz with
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Layout of shimoda_ade, R100 final GDS, metals in colour](runs/route_r100.png)

The block is **not signed off**. The layout is R100 (`runs/route_r98.rst`,
commit 78c9509): the routing of the RTL before the COEF window mend,
whose global route and route_fix database are R90's, with the mend laid
on the routed database as a functional patch (below). `signoff` ends
SIGNOFF OPEN with 26 groups passing (setup, hold, antenna, routing, DRC
and LVS among them) and two open, each under its pending row: port skew
0.686 ns and clock-pin slew 575 ps, slew on 566 pins at slow. The
kit-update ECO on R100 (`runs/eco_r100.rst`, commit 78c9509) ends
SIGNOFF OPEN with 26 groups passing (hold, removal, routing, DRC, LVS,
frozen and goals among them) and four open: setup -0.028 ns at slow, 1
antenna net, port skew 0.840 ns and clock-pin slew 642 ps, slew on 881
pins at slow. The chip's top receives the hand-off views written from
that ECO database (`make handoff`); both hand-off checks pass (LEF, and
the Liberty views within 5.7 ps of flat timing).

After detailed routing, three stages repair the routed database:

- route_fix (`make route-fix`) runs the kit-update ECO's round
  (`eco/eco.tcl`) with the released kit: it takes out the hold delay
  cells on paths that miss setup, repairs slew, setup and hold, and
  routes the touched nets again in two route_clean passes
  (`eco/clean.tcl`). A pass whose router stops at a pin without an
  access point (DRT-1231) runs again from its input with that cell's
  nets taken out (`eco/clean_pass.sh`), as does the route_repair stage
  (`flow/route_repair.tcl`); the second pass is held to 16 router
  iterations and leaves the report's markers at the SRAM faces to the
  face passes.
- route_trim (`make route-trim`) runs the same round with its guards
  (`eco/eco_round.tcl`) on the extracted parasitics: it lays the COEF
  window mend as a functional patch (below), then setup repair to a
  margin of 0.15 ns at slow, hold repair, a clock buffer of its own for a
  flip-flop that still misses setup where hold and the launched paths
  allow it, no slew repair outside the patch, then the two route_clean
  passes, the first with a round of antenna diodes.
- route_edit (`make route-edit`) lays the face joins that the passes
  leave (`flow/face_edits.tcl`, `flow/face_columns.tcl`,
  `flow/face_notches.tcl`), and stops when a face pin is left. The
  detailed router cannot reach a turned SRAM's met4 pins cleanly (it
  leaves each along met4's direction into the macro's obstruction), so
  `flow/face_access.tcl` and `flow/face_rows.tcl` lay those pins' access
  on the routed database.

The layout's placement and routing are those of the RTL before the COEF
window mend (commit 133b149): the synth stage reads `rtl/` with
`patch/coef_window.diff` taken out; its databases through route_clean
are R91's, and its route_fix database is R90's byte for byte. The mend itself
(eight coef_wait flip-flops and one term of snap_hold's next state) is
laid in the route_trim round as a functional patch
(`patch/functional_patch.tcl`): `patch/coef_window.sv`, the mend's
difference as logic between the database's nets, is synthesized to the
kit's cells; the flip-flops go one into each core scan chain; the
patch's nets are timed on placement estimates and repaired for slew and
capacitance before the round's repairs. `patch/prove.py` proves the
patched database's next-state functions of snap_hold and coef_wait
equal to those of the netlist of `rtl/` itself (`make synth-rtl`, which
is sign-off's files.synth), on the final and the ECO database (`make
patch-proof`, `make patch-proof-eco`) and in CI on the global
placement's netlist, where it is also seen to fail on a changed patch
gate and without the patch (`make patch-test`). Reason: the mended RTL's
own placement (R92 to R97) left 1,507 of global-route overflow against
1,259, and its routings missed figures that R90 met
(`runs/route_r98.rst`).

The round's guards (`eco/eco_round.tcl`) serve route_trim and the
kit-update ECO: a net whose pins change while its cells stay (a clone
move) counts as touched and is routed again, each antenna diode goes
back on the net of the pin that it protects, a delay cell stays where
hold or removal needs it and is never resized by the setup repair, and a
face pin that the round's first face pass cannot join is left to the
route_edit stage (route_trim only). The route_fix stage runs
`eco/eco.tcl` without them. The kit-update ECO runs in two stages: eco
(the round, its router to its own end, the two route_clean passes and
the face passes) and eco_trim (the round again on the extracted
parasitics with the capture clock buffers, its passes, a buffer beside
each output pin whose driver stands over 600 um from it,
`flow/port_buffers.tcl`, then the views and the GDS).

The datapath was rebuilt by position for FR-5 (four two-ended sum
chains, four value slices, one window path, the specification's section
9); the gates before detailed routing (crossing budget, global route
without overflow, band density, utilization) stay missed, and the route
runs with the global route's overflow left (`ADE_ROUTE_OVERFLOW`).
`retired/` holds the scripts that no current stage runs, each with the
commit at which it ran (`retired/README.md`).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot rate | at least 100% | 100% | `signoff --only bench`, run workload, commit 0023bc3 |
| Commit latency | at most 26 cycles | 21 cycles | same |
| COEF window access under one track's bursts back to back at interval 2 | issued at most about 245 core_clk cycles after it reaches the core (specification, section 6.5) | at most 259 cycles from the WIN_DATA setup to completion for a read and for a write over eight start phases against the 16-cycle update pattern, snap_ready low for at most 18 cycles (one phase at commit 0023bc3: 252 cycles and 10; 3,948 cycles before the snap_ready hold, commit 5f1c5f5) | `signoff --only bench`, run window then coef_b2b, commit 8cd9338 |
| ACC window access of an idle track under bursts back to back | snap_ready low for one cycle when the access has waited 512 cycles unserved, never when it is served within them (specification, section 6.5) | one low cycle, 518 cycles after the request's first edge, for each of the 28 accesses whose burst pass came after the decision cycle; none for the 32 served in it or before | `signoff --only bench`, run defer then acc_hold, commit 8cd9338 |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 100% (810 lines) and 100% (314 branches), 29 of 30 and 20 of 20 (survivor 26 cannot be reached, design review section 7; with the snap_ready hold and before the coef_b2b test's end-of-hold check, control survivor 110, '~issue' stuck at 1 in u_sched.snap_hold) | `signoff --only coverage,mutants`, commit 8cd9338 |
| Cells | about 34,000 (ceiling 68,000) | 41,192 after synthesis, with 123 per-macro address, select and sweep flip-flops at the six ACC and COEF macros (40,828 in R29; 37,159 before the chains and slices) | `make synth`, R32 |
| Setup at placement, slow corner, ideal clocks | WNS no worse than -0.67 ns | no negative slack at placement (the flow's report); after the tree and its repair, with propagated clocks, +0.206 ns at u_push/commit_din0[18], the COMMIT write's row gather (before the repair -0.94 ns; R69: -0.256 ns; R59 with the row gates: +0.159 ns; R44: -0.238 ns) | `scripts/report_cts_setup.tcl`, R75 |
| Kit update's wire capacitance at placement | measured cost | 0.462 ns of WNS (+1.437 ns) | R32 |
| SRAM dout nets | at most 150 um and 15 fF with the update | 1 of 224 over 15 fF on R100's final database: u_acc2.u_macro/dout1[29] 97.1 um, 22.53 fF (open; R90 the same; R97, on the mended RTL's placement: u_acc2.u_macro/dout1[28] 83.4 um, 19.28 fF; R32 at placement 23.5 um, 6.34 fF) | `scripts/report_placed_timing.tcl`, R100 |
| Utilization of the area that macros and halos leave | 45% | 45.8% at placement with the timing repairs and the column buffers (open; R75 the same; R59: 45.3%; R44: 45.8%; R12: 44.1%); CI's placement without the timing mode passes | `make check-floorplan`, R100 (R91's placement) |
| Band local density | at most 65% north, 70% elsewhere | densest 50 um bins 93.7% north, 91.6% west column, 86.8% middle band on R100's final database, with the antenna diodes and the repair buffers (R90: 93.7%, 91.4%, 86.8%; R97, on the mended RTL's placement: 89.1%, 86.6%, 83.0%); at placement 74.4%, 75.3%, 68.0% (R75) (open) | `scripts/report_bands.tcl`, R100 |
| Crossing budget (60% of each band's met3 tracks) | 133 north, 190 middle at 151.8 and 216.6 um (176 and 148 until R44) | 215 and 528 bus nets at the worst cuts, both at x = 800 um (open; R75 to R91 the same; the mended RTL's placement, R92 to R97: 211 and 497; R69: 213 and 518; R59: 208 and 475; R44: 303 and 439) | `make cut-report`, R91's placement (R100) |
| Global routing at 0.45, 0.35, 0.10, 0.10 | no overflow | 1,259 after the extra iterations at the global_route stage, on the placement of the RTL before the COEF window mend that R80 to R91 and R100 share (open; the mended RTL's own placement, R92 to R97: 1,507; the gate report's global route of R75: 1,261 in 1,202 cells, 572 over macros; R69: 1,630; R59, row gates: 1,143, the lowest so far; R44: 5,803; R32: 12,224); the route stage goes on with it, and the detailed router clears the bands (R73) | the flow's global route, R91 (R100) |
| Detailed routing | no violation | sign-off's router check passes; the router's own report after the route_trim stage's second pass holds no violation, and the route_edit stage's face passes leave no pin | `signoff`, R100 |
| Setup at sign-off, extracted, every mode and corner | no negative slack | +0.149 ns at slow in mode func, from u_regs/win_group[1] to u_sched.win_rdata[25] (R90: +0.146 ns; R97: +0.072 ns; R98, the patch timed without wires: -0.856 ns into coef_wait) | `signoff`, R100 |
| Hold and removal at sign-off | no negative slack | pass at every corner, +0.044 ns at fast (R90: +0.035 ns; R97: +0.021 ns) | `signoff`, R100 |
| Port registers against the mean clock arrival | within 0.5 ns (core_clk) | 0.686 ns at slow in mode func, 72 of 549 over (u_push/push_data[47] late), 0.389 ns typical and 0.250 ns fast, extracted (open; R90, the same tree: 0.676 ns; R97, on the mended RTL's tree with its clock edits: 0.543 ns); mode shift 0.686 ns against its 1.2 ns | `signoff`, R100 |
| Clock-pin slew at the typical corner | at most 150 ps | 574.65 ps at u_push/push_valid, 37 of 5,144 pins over, registers on the tree's trunk nets (open; R90: 574.14 ps, 37; R97: 452.74 ps) | `signoff`, R100 |
| Equivalence, gate-level simulation, crossings, power | pass | pass on the final netlist; gate-level simulation of every bench run on the netlist of `rtl/` and on the final netlist | `signoff`, R100 |
| DRC, LVS, antennas | clean | DRC and LVS clean; no antenna net (R90: 2; R97: 1) | `signoff`, R100 |
| Slew and capacitance at sign-off | Liberty's and the SDC's limits (slew 0.5 ns) | slew 566 pins over at slow (68 typical, 1 fast), worst place15028/A 1.425 ns; capacitance passes (open; R90: 504, 66 and 1; R97: 482 and 108) | `signoff`, R100 |
| Parasitics | every loaded net extracted whole | pass | `signoff`, R100 |
| Static IR drop, fed at the met5 strap ends | at most 3% per rail | pass (sign-off's ir check, the 60 feed points of each rail); the own script 0.75% on VDD and 0.79% on VSS | `signoff` and `scripts/ir_drop.tcl`, R100 |
| Scan shift through every chain | every chain flushes | 9 of 9 chains on R100's final database, the patch's flip-flops one in each core chain | `scripts/scan_shift.sh`, R100 |
| Four-state reset simulation | no control output unknown | pass | `scripts/run_xprop.sh`, R100 |
| COEF window mend on the layout (functional patch) | the final netlist's next-state functions those of the RTL | snap_hold and the eight coef_wait registers equal to the netlist of `rtl/` over 410 leaves (PATCH PROOF PASS) on R100's final database | `make patch-proof`, R100 |
| Kit update: banned cells | none | 0 in the ECO netlist (53,671 cells) and database (143,531 instances; 403 swapped) | `scripts/count_banned.py`, ECO on R100 (`runs/eco_r100.rst`) |
| Kit update: cell area growth | at most 3% | +2.331% on R100's database (475,780.1 to 486,868.2 um2); ECO on R97: +2.317%; ECO on R90: +2.138% | `scripts/area_growth.py`, ECO on R100 (`runs/eco_r100.rst`) |
| Kit update: ECO sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 groups passing, hold, removal, routing, DRC, LVS, parasitics, frozen and goals among them; open: slack (setup -0.028 ns at slow from u_intake.held_start, 6 endpoints), antenna (1 net, net21892 on met1), clocks (port skew 0.840 ns at slow, clock-pin slew 642 ps at typical) and electrical (slew on 881 pins at slow, 101 at typical); ECO on R97: 27 groups, setup -0.261 ns, port skew 0.601 ns; ECO on R90: 24, setup -0.687 ns, port skew 0.805 ns | `signoff`, ECO on R100 (`runs/eco_r100.rst`) |
| Kit update: the patch on the ECO database | the ECO netlist's next-state functions those of the RTL | PATCH PROOF PASS (snap_hold and coef_wait) | `make patch-proof-eco`, ECO on R100 |

Timing figures rest on the SRAM's typical-only Liberty view and are
estimates.

## RTL freeze and outline

The RTL is frozen as of commit 8cec6ab. Later RTL changes need a reason
from a report, a review or a failing test; the changes for FR-5 (sum
chains, value slices, row order, one window path) and the COEF window
access's snap_ready hold (commit 133b149, a COEF access that waited
without bound under one track's bursts back to back at interval 2) are
listed with their reasons in the specification, section 13. The outline follows from R12's
standard-cell area at placement, 390,981 um2. At 45% utilization it needs
868,847 um2 free, and with the macros and halos (1,443,907 um2) a 3:2 core
of 1,862.6 x 1,241.7 um. The lower macro row needs 1,870.4 um, so the core
is 1,870.36 x 1,245.76 um and the die 1,890.60 x 1,267.52 um (2,396,373
um2), as the specification derives in section 13.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | bit-accurate transaction-level reference model and vector generator |
| `tests/` | vectors (`tests/cases`), four-state simulation, negative tests of the project's own checks |
| `constraints/` | SDC for modes func and shift, scan ports |
| `flow/` | OpenROAD-flow-scripts settings and the Tcl hooks (floorplan, macros, pins, grid, scan, placement) |
| `scripts/` | stage runner, run-time kit views, own checks and reports |
| `signoff/` | sign-off configuration and the locked limits |
| `eco/` | kit-update derivation and the ECO stage on the final database |
| `patch/` | the COEF window mend as a functional patch on the routed database, and its proof |
| `retired/` | scripts that no current stage runs, with the commit at which each ran |
| `handoff/` | scripts that write and check the views for the chip's top |
| `doc/` | specification, interface, design review, integration datasheet |
| `runs/` | table of runs and their records |

## Tools

The project needs the machine's installed tools: `signoff` (the sign-off
command), OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, Python 3, and the sky130A kit
in `$PDK_ROOT`. `signoff` is the project's sign-off. Only its SIGNOFF PASS
signs the block off.

## Building

```
make synth          # synthesis
make floorplan      # floorplan, macros, pins, grid, scan flops
make place          # global and detailed placement, scan stitching
make cts            # clock trees and repair
make cut-report     # nets across each band's cut lines by bus, against the crossing budgets read from the placed database (scripts/cut_report.sh)
make cut-report-test # the crossing report fails on a north band cut to 20 um and stops without ACC0 (tests/cut_report_negative.sh)
make trial-route    # global routing of the placement, to judge a floorplan
make global-route   # global routing (goes on with its overflow, ADE_ROUTE_OVERFLOW), repair on its parasitics
make route          # detailed routing to iteration 10 (flow/route_first.tcl)
make route-repair   # antenna diodes, turned SRAMs' pin access (flow/face_access.tcl), detailed routing to its end, fill cells
make route-clean    # second antenna round, then the last violations' nets routed again from fresh guides, in two passes (flow/route_clean.tcl)
make route-fix      # repair after routing by the ECO's round with the released kit (eco/eco.tcl), then route_clean's two passes (eco/clean.tcl, eco/clean_pass.sh)
make route-trim     # the round again with its guards (eco/eco_round.tcl) on the extracted parasitics: the functional patch of the COEF window mend (patch/), setup repair to a 0.15 ns margin, capture clock buffers, hold repair, then route_clean's two passes
make route-edit     # the face joins that the passes leave, laid by rule on the routed database (flow/face_edits.tcl, flow/face_columns.tcl, flow/face_notches.tcl); stops when a pin is left
make synth-rtl      # the netlist of rtl/ itself (sign-off's files.synth and the patch proof's reference)
make patch-proof    # the final database's next-state functions of snap_hold and coef_wait against the netlist of rtl/ (patch/prove.py); patch-proof-eco on the ECO database
make patch-test     # the patch on the global placement's netlist, proved, and the proof seen to fail on a changed gate and without the patch (tests/patch_proof_negative.sh, in CI)
make power-sources # sign-off feed points (signoff/shimoda_ade.power.toml) from the placed grid's met5 strap ends
make eco            # kit-update ECO on the final database (eco/eco_round.tcl): swaps, repair, reroute, route_clean's two passes and the face passes (ECO_CLEAN_PASSES=0 leaves the passes out)
make eco-trim       # the round again on the ECO's routed database (setup repair on extracted parasitics, capture clock buffers), its passes, a buffer beside each output pin whose driver stands over 600 um away (flow/port_buffers.tcl), then the views and the GDS (ECO_TRIM_ROUND=0 leaves the round out)
make eco-checks     # banned cells and area growth of the ECO (scripts/count_banned.py, scripts/area_growth.py)
make frozen-except  # the ECO configuration's frozen except list from the ECO's moves (scripts/frozen_except.py)
make eco-signoff    # sign-off of the ECO level, signoff/shimoda_ade_eco.toml
make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC for the chip's top, from the ECO database
make handoff-check  # the hand-off LEF and Liberty views against their database
make signoff        # every stage to GDS, both sign-off levels, the ECO and the hand-off, and the own scripts
make ci             # the CI checks (the test command)
```

Each stage saves its database under `build/` and runs again only when the
content of its inputs changes. The thread count (`NUM_CORES`, 8 unless given)
counts into every stage's stamp, so any make target at another count, the
own checks' targets included (they depend on the placed stage), rebuilds
from synthesis and empties the flow's results folder first: give every make
call of one build the same count. `make ci` runs `scripts/ci.sh`: the sign-off
groups lock, design, bench, coverage and mutants, the four-state reset
simulation, the analysis scripts' and the kit update's negative tests,
the patch proof on the global placement's netlist with its negative
cases, the flow through global placement with the floorplan check and
early sign-off, and the negative tests of the project's own checks.

The upper macro row's orientation, channels and east strip, the north
band's height, the column buffers, the band density caps and the unit
anchors (off by default) are make variables in
`flow/floorplan.mk` (for example `make BUILD=build/mx ADE_UPPER_ORIENT=MX
cts`), and they count into the stages' input hashes. The gates before
detailed routing are measured on a build's placed and clock-tree
databases by `scripts/gate_report.sh BUILD OUT THREADS WEST_X`, which
reads the band edges and crossing budgets from the placed database
(`scripts/row_edges.tcl`) and times the clock-tree database after its
repair (`scripts/report_cts_setup.tcl`).

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and cause.
Against R90 and the ECO on R90, the last layouts before the COEF window
mend, R100 and the ECO on R100 are as good or better in setup (+0.149
against +0.146 ns; the ECO -0.028 against -0.687 ns), hold and removal
(pass at both levels), antennas (block 0 nets against 2, ECO 1 against
1), routing, DRC and LVS (pass at both levels; the ECO on R90 left a
routing marker), the hand-off view check (within 5.7 ps against 6.2 ps)
and the global route (1,259 of overflow, the same placement and global
route), and every check that passed there passes. Four figures are
worse, each a miss in R90 as well:

- Port skew: 0.686 ns at slow against R90's 0.676 ns, and 0.840 ns on
  the ECO against 0.805 ns, on the same clock tree. The route_trim round
  and its route_clean passes route about 640 nets again on R90's
  route_fix database (R99, with fewer of them, stood at 0.675 ns). The
  port registers that stand late are the push_data registers behind the
  push unit's output clock gates, below a chain of four delay buffers of
  the tree (delaybuf_97 to delaybuf_94 below clkbuf_3_3_0, 0.52 to 0.77
  ns each at slow): the same form as on R95's tree, where R97's clock
  edits took out the chain's last buffer. No edit is written for this
  tree yet.
- Clock-pin slew: 574.65 ps at typical against R90's 574.14 ps (37 pins
  each), and 641.6 ps on the ECO against 629.43 ps.
- Slew on 566 pins at slow against R90's 504 (typical 68 against 66),
  and 881 on the ECO against 791: the route_trim stage's two route_clean
  passes add 121 antenna diodes, and the round repairs slew on the
  patch's nets alone. A trial of the round with its slew repair on
  stopped with GRT-0703 in the setup repair after it.
- Band density: the west column's densest bin 91.6% against R90's 91.4%
  (north and middle band the same).

Against R97, the layout of the mended RTL's own placement that R100
replaces, R100 is better in the global route (1,259 against 1,507),
setup, hold and antennas at the block and setup at the ECO, and worse in
port skew (R97: 0.543 and 0.601 ns, after clock edits written for its
own tree), clock-pin slew (452.74 and 496.56 ps), slew (482 and 658
pins), the ECO's antennas (R97e: 0), band density and the crossing
budget (R91's placement: 215 and 528 bus nets against 211 and 497).

The functional patch (`patch/`):

- `patch/prove.py` proves the next-state functions of the nine patched
  registers against the netlist of `rtl/`. Every other register's
  function rests on the RTL's being unchanged outside them and on
  sign-off's gate-level simulation of every bench run on both netlists;
  no equivalence check of the whole netlist against `rtl/` is run.
- The patch's flip-flops in core chains 0 to 2 stand about 500 um from
  their chain neighbours, whose scan links the patch's repair buffers.
- The placement and global route are those of the RTL before the mend,
  so the stages through route_clean build from `rtl/` with
  `patch/coef_window.diff` taken out; a further RTL change needs a patch
  of its own or a new placement.

Other open items:

- Routability gates before detailed routing (crossing budget, global
  route without overflow, band density, utilization) stay missed after
  three approaches each (R27 to R75).
- The route_fix stage runs `eco/eco.tcl` without the guards of
  `eco/eco_round.tcl`: its repair takes no clone move (sizing and pin
  swaps for setup), but its slew repair's buffers may move a diode away
  from the gate that it protects; the route_clean passes' diode rounds
  follow it.
- The route_fix round parted between two machines (R88, cause not
  traced); on one machine the chain repeats byte for byte at 8 threads.
  Runs at another thread count or on another machine may route
  otherwise, and a new route may stop a pass (DRT-0206 or DRT-1231) or
  the route_edit stage (FLW-0809).
- Testbench weaknesses: every snap_ready low cycle of the ACC hold delays
  a burst and so frees a port cycle, and no testbench access is held a
  second time, so the hold's repeat every 256 cycles is not observed. The
  acc_hold test serves its accesses by burst passes only, and no free port
  cycle (a gap in the traffic) is placed at the decision cycle. In
  coef_b2b the crossing picks the start within each two-cycle step, and
  starts 3 and 5 cycles after an update decision were not met.
- Release 1.0 and its tag are not made: neither level is signed off, and
  `signoff run ... --release` was not run (the release bars allow no open
  item). `make NUM_CORES=8 signoff` runs every stage, both sign-off
  levels, the ECO, the hand-off and the own checks; it exits non-zero on
  the own checks' misses (utilization, bands, dout nets, crossing
  budget), as it is written to. The whole chain from an empty
  build folder was last run for R91 and R92 (synthesis to route_clean in
  about three and a half hours at 8 threads). R100's synthesis and
  floorplan ran and gave R91's databases byte for byte; its stages from
  placement through route_clean are R91's databases with their stamps
  written anew under the current inputs, and route_fix onward ran
  (`runs/route_r98.rst`).

The project's own checks are `scripts/run_xprop.sh` (four-state reset
simulation), `scripts/scan_shift.sh` (flush through every chain),
`scripts/ir_drop.tcl`, `scripts/report_clock_skew.tcl`,
`scripts/check_floorplan.tcl`, `scripts/report_bands.tcl`, the SRAM
dout-net check in `scripts/report_placed_timing.tcl`, the crossing budget
in `scripts/cut_buses.py`, the ECO's `scripts/count_banned.py` and
`scripts/area_growth.py`, the patch proof `patch/prove.py`, and the
hand-off checks `handoff/check_lef.py` and `handoff/compare_views.py`. Each has a negative
test in `tests/`. The routing-capacity analysis of runs R16 to R24 uses
`scripts/capacity_route.tcl`, `scripts/cut_crossings.tcl` and
`scripts/congestion_bands.py`, whose failures on bad input
`tests/analysis_negative.sh` shows in CI. `runs/signoff.csv` is written
by `signoff run --record` in `make signoff`.
