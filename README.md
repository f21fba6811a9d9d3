# Shimoda-ADE

Shimoda-ADE is the equalizer and noise-predictor adaptation engine of a
32-track tape read-channel chip. It takes decimated snapshots from the
detector array in bursts of eight, correlates them in twenty 8x8 multiply
lanes, adds each burst into per-track accumulators, updates 29 coefficients
per track every 2 to 16 bursts and pushes the rounded set back to the
detector. It is hardened flat as `shimoda_ade` in sky130hd at 75 MHz with
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Layout of shimoda_ade, R93 final GDS, metals in colour](runs/route_r93.png)

The block is **not signed off**. The latest layout is R93
(`runs/route_r92.rst`, commit 75676da, RTL with the COEF window
access's snap_ready hold of commit 133b149): `signoff` ended SIGNOFF OPEN
with 25 groups passing (routing, DRC and LVS among them) and four open,
each under its pending row: setup -0.265 ns at slow from the input
push_ready (2 endpoints), 3 antenna nets, port skew 0.797 ns and
clock-pin slew 456 ps, slew on 473 pins at slow. The kit-update ECO on R93 (`runs/eco_r93.rst`) ended SIGNOFF OPEN
with 26 groups passing (routing, DRC, LVS, frozen and goals among them);
open are 48 antenna nets, setup -1.022 ns at slow from push_ready, hold
and removal from the reset input core_rst_n, port skew and clock-pin
slew, and slew on 645 pins. The chip's top receives the hand-off views
written from that ECO database (`make handoff`), whose view check misses
by 1 to 4 ps at push_data[59]. R90, the last
layout before the mend (`runs/route_r90.rst`), signed off with 26 groups
passing; its databases and views were lost with the machine that made
them.

After detailed routing, the route_fix stage (`make route-fix`) runs the
kit-update ECO's round (`eco/eco.tcl`) with the released kit: it takes
out the hold delay cells on paths that miss setup, repairs slew, setup
and hold, and routes the touched nets again in two route_clean passes. A
pass whose router stops at a pin without an access point (DRT-1231) runs
again from its input with that cell's nets taken out
(`eco/clean_pass.sh`), and so does the route_repair stage
(`flow/route_repair.tcl`); the second pass is held to 16 router
iterations and leaves the report's markers at the SRAM faces to the face
passes (`eco/clean.tcl`). The detailed router cannot reach a turned
SRAM's met4 pins cleanly (it leaves each along met4's direction into the
macro's obstruction), so `flow/face_access.tcl` lays those pins' access
on the routed database, `flow/face_rows.tcl` leads the pins that it
leaves out by met3 in their own rows, and the route_edit stage
(`flow/face_edits.tcl`, `flow/face_columns.tcl`) leads the rest by met3
to the net's met2 or met4 column, by rule on any route, widens a stub
that forms a notch with its via pad to the pin's height
(`flow/face_notches.tcl`), and stops when a pin is left. Before those
face passes the route_edit stage routes net20764, which the route_fix
passes led across COEF0 in R92, again along guides laid by hand
(`flow/reroute_nets.tcl`); the script stops when the net or its pins are
not where the guides expect them. The datapath was rebuilt by position
for FR-5 (four two-ended sum chains, four value slices, one window path,
the specification's section 9); the gates before detailed routing
(crossing budget, global route without overflow, band density,
utilization) stay missed after the approaches of R27 to R75, and the
route runs with the global route's overflow left (`ADE_ROUTE_OVERFLOW`).
Every flow and ECO script that R90 ran is still run by R93's build.

The build folder has been lost with its machine three times. On the
current machine `make NUM_CORES=8 final` at commit 5f1c5f5 (R91, stopped
in route_fix) gave R88's and R90's figures through the route_clean stage,
and R92 and R93 were built by the same chain from an empty build folder.
The route_fix round parted between the first two machines (R88, cause
not traced); on the second it repeated byte for byte at 8 threads (R89,
R90).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot rate | at least 100% | 100% | `signoff --only bench`, run workload, commit 0023bc3 |
| Commit latency | at most 26 cycles | 21 cycles | same |
| COEF window access under one track's bursts back to back at interval 2 | within 256 core_clk cycles plus the crossing (specification, section 6.5) | at most 259 cycles from the WIN_DATA setup to completion for a read and for a write over eight start phases against the 16-cycle update pattern, snap_ready low for at most 18 cycles (one phase at commit 0023bc3: 252 cycles and 10; 3,948 cycles before the snap_ready hold, commit 5f1c5f5) | `signoff --only bench`, run window then coef_b2b, commit 8cd9338 |
| ACC window access of an idle track under bursts back to back | snap_ready low for one cycle when the access has waited 512 cycles unserved, never when it is served within them (specification, section 6.5) | one low cycle, 518 cycles after the request's first edge, for each of the 28 accesses whose burst pass came after the decision cycle; none for the 32 served in it or before | `signoff --only bench`, run defer then acc_hold, commit 8cd9338 |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 100% (810 lines) and 100% (314 branches), 29 of 30 and 20 of 20 (survivor 26 cannot be reached, design review section 7; with the snap_ready hold and before the coef_b2b test's end-of-hold check, control survivor 110, '~issue' stuck at 1 in u_sched.snap_hold) | `signoff --only coverage,mutants`, commit 8cd9338 |
| Cells | about 34,000 (ceiling 68,000) | 41,192 after synthesis, with 123 per-macro address, select and sweep flip-flops at the six ACC and COEF macros (40,828 in R29; 37,159 before the chains and slices) | `make synth`, R32 |
| Setup at placement, slow corner, ideal clocks | WNS no worse than -0.67 ns | no negative slack at placement (the flow's report); after the tree and its repair, with propagated clocks, +0.206 ns at u_push/commit_din0[18], the COMMIT write's row gather (before the repair -0.94 ns; R69: -0.256 ns; R59 with the row gates: +0.159 ns; R44: -0.238 ns) | `scripts/report_cts_setup.tcl`, R75 |
| Kit update's wire capacitance at placement | measured cost | 0.462 ns of WNS (+1.437 ns) | R32 |
| SRAM dout nets | at most 150 um and 15 fF with the update | 1 of 224 over 15 fF on R93's final database: u_acc2.u_macro/dout1[28] 83.4 um, 19.28 fF (open; R90: u_acc2.u_macro/dout1[29] 97.1 um, 22.53 fF; R32 at placement 23.5 um, 6.34 fF) | `scripts/report_placed_timing.tcl`, R93 |
| Utilization of the area that macros and halos leave | 45% | 45.8% at placement with the timing repairs and the column buffers (open; R75 the same; R59: 45.3%; R44: 45.8%; R12: 44.1%); CI's placement without the timing mode passes | `make check-floorplan`, R93 |
| Band local density | at most 65% north, 70% elsewhere | densest 50 um bins 89.1% north, 86.2% west column, 83.0% middle band on R93's final database, with the antenna diodes and the repair buffers (R90: 93.7%, 91.4%, 86.8%); at placement 74.4%, 75.3%, 68.0% (R75) (open) | `scripts/report_bands.tcl`, R93 |
| Crossing budget (60% of each band's met3 tracks) | 133 north, 190 middle at 151.8 and 216.6 um (176 and 148 until R44) | 211 and 497 bus nets at the worst cuts, both at x = 800 um (open; R75 and R91: 215 and 528; R69: 213 and 518; R59: 208 and 475; R44: 303 and 439) | `make cut-report`, R92 |
| Global routing at 0.45, 0.35, 0.10, 0.10 | no overflow | 1,507 after the extra iterations at the global_route stage (open; R80 to R91 at the same stage: 1,259; the gate report's global route of R75: 1,261 in 1,202 cells, 572 over macros; R69: 1,630; R59, row gates: 1,143, the lowest so far; R44: 5,803; R32: 12,224); the route stage goes on with it, and the detailed router clears the bands (R73) | the flow's global route, R92 |
| Detailed routing | no violation | sign-off's router check passes (R92: 2 met4 notch markers at u_coef1.dout1[23] and [24], which the route_edit stage's notch repair removes in R93); the router's own report after the route_fix stage's second pass holds 18 markers, 14 of them net20764's shorts across COEF0, which the route_edit stage routes again along its own guides | `signoff`, R93 |
| Setup at sign-off, extracted, every mode and corner | no negative slack | -0.265 ns at slow in mode func, from the input push_ready to u_push/commit_din0[20], 2 of 11,016 endpoints (open; typical +3.293 ns; R90: +0.146 ns; R87: -0.182 ns from push_ready) | `signoff`, R93 |
| Hold and removal at sign-off | no negative slack | pass at every corner, +0.020 ns (R90: +0.035 ns) | `signoff`, R93 |
| Port registers against the mean clock arrival | within 0.5 ns (core_clk) | 0.797 ns at slow, 125 of 545 over (u_push/push_data[59] late), typical and fast within, extracted (open; R90: 0.676 ns); the own script with estimated parasitics on R93's final database: 49 of 535 over at slow (worst +0.543 ns), fast within | `signoff` and `scripts/report_clock_skew.tcl`, R93 |
| Clock-pin slew at the typical corner | at most 150 ps | 456.03 ps at u_intake.snap_ready, 32 of 5,144 pins over, registers on the tree's trunk nets (open; R90: 574.14 ps, 37) | `signoff`, R93 |
| Equivalence, gate-level simulation, crossings, power | pass | pass on the final netlist | `signoff`, R93 |
| DRC, LVS, antennas | clean | DRC and LVS clean (R92: 4 m4.2 markers at the two notches); 3 antenna nets, net18608 on met3 (11,285.60 against 10,607.12), net20764 on met4 (3,828.23 against 3,236.16) and net23684 on met3 (5,620.53 against 5,568.92) (open; R90: 2) | `signoff`, R93 |
| Slew and capacitance at sign-off | Liberty's and the SDC's limits (slew 0.5 ns) | slew 473 pins over at slow (53 typical, fast passes), worst u_commit.u_macro/addr0[4] 1.011 ns; capacitance passes (open; R90: 504) | `signoff`, R93 |
| Parasitics | every loaded net extracted whole | pass | `signoff`, R93 |
| Static IR drop, fed at the met5 strap ends | at most 3% per rail | pass (sign-off's ir check, the 60 feed points of each rail); the own script 0.79% on VDD and 0.84% on VSS | `signoff` and `scripts/ir_drop.tcl`, R93 |
| Scan shift through every chain | every chain flushes | 9 of 9 chains on R93's final database | `scripts/scan_shift.sh`, R93 |
| Four-state reset simulation | no control output unknown | pass | `scripts/run_xprop.sh`, R93 |
| Kit update: banned cells | none | 0 in the ECO netlist (53,693 cells) and database (390 swapped) | `scripts/count_banned.py`, ECO on R93 (`runs/eco_r93.rst`) |
| Kit update: cell area growth | at most 3% | +2.180% on R93's database (475,686.2 to 486,054.9 um2); ECO on R90: +2.138% | `scripts/area_growth.py`, ECO on R93 (`runs/eco_r93.rst`) |
| Kit update: ECO sign-off | SIGNOFF PASS | SIGNOFF OPEN, 26 groups passing, routing, DRC, LVS, parasitics, frozen and goals among them; open: antenna (48 nets), slack (setup -1.022 ns at slow, 14 endpoints; hold -0.685 ns from core_rst_n; removal -0.813 ns in shift), clocks (port skew 0.851 ns at slow, clock-pin slew 498 ps at typical) and electrical (slew on 645 pins at slow); ECO on R90: 24 groups passing | `signoff`, ECO on R93 (`runs/eco_r93.rst`) |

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
make route-edit     # net20764 routed again along its own guides (flow/reroute_nets.tcl), then the face joins that the passes leave, laid by rule on the routed database (flow/face_edits.tcl, flow/face_columns.tcl, flow/face_notches.tcl); stops when a pin is left
make power-sources # sign-off feed points (signoff/shimoda_ade.power.toml) from the placed grid's met5 strap ends
make eco            # kit-update ECO on the final database (eco/): swaps, repair, reroute, route_clean's two passes (ECO_CLEAN_PASSES=0 leaves them out)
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
the flow through global placement with the floorplan check and early
sign-off, and the negative tests of the project's own checks.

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
The main ones are these.

- R93 (`runs/route_r92.rst`): setup -0.265 ns at slow from the input
  push_ready to u_push/commit_din0[20] (2 endpoints; R90 passed with
  +0.146 ns). The route_fix round ended at -0.121 ns with estimated
  parasitics on the touched nets.
- net20764 is routed along guides written for R92's route
  (`flow/reroute_nets.tcl`): a route_fix round that buffers otherwise
  stops the route_edit stage there (FLW-0821, FLW-0822) rather than
  leaving the net across COEF0. The global route of the route_clean
  passes, which is allowed to congest, can lead other nets across a
  macro on met1 and met2 in the same way.
- Hand-off views: written from the ECO database on R93, they pass the
  LEF check and miss the view check at push_data[59], the port register
  with the latest clock arrival (output hold at slow -18.9 ps and setup
  +16.5 ps between the Liberty view and flat timing, against 15 ps);
  views from R93's final database miss it there too (-15.0 ps at slow).
- Testbench weaknesses: every snap_ready low cycle of the ACC hold delays
  a burst and so frees a port cycle, and no testbench access is held a
  second time, so the hold's repeat every 256 cycles is not observed. The
  acc_hold test serves its accesses by burst passes only, and no free port
  cycle (a gap in the traffic) is placed at the decision cycle. In
  coef_b2b the crossing picks the start within each two-cycle step, and
  starts 3 and 5 cycles after an update decision were not met.
- Antennas: 3 nets on R93 (R90: 2; R87: 3; R82: 7), one of them
  net20764, which the route_edit stage's reroute leaves without a diode.
- Slew at slow on 473 pins against 0.5 ns. The route_fix round sees the
  touched nets' wires as estimates, and the routed detours exceed them.
- Clock tree on the routed clock wires: port registers 0.797 ns from the
  mean at slow (125 of 545) and clock-pin slew 456 ps at typical, at
  registers that the tree hangs on its trunk nets. Trial T1 (a second
  route_fix round with local clock buffers, `runs/route_r87.rst`)
  closed the clock-pin slew but took port skew to 0.910 ns, setup to
  -0.222 ns and left new routing shorts; it was not taken into the flow.
- Routability gates before detailed routing (crossing budget, global
  route without overflow, band density, utilization) stay missed after
  three approaches each (R27 to R75).
- The kit-update ECO on R93 (`runs/eco_r93.rst`): its round's router
  stopped with DRT-0206 (checkConnectivity error on u_push/_0891_) after
  its fourth iteration on R92's and R93's databases, also with a seeded
  net order, so it is held to three iterations (`ECO_ROUTE_ITERATIONS`)
  and the first route_clean pass routes 6,005 nets again. The result
  signs off OPEN with 26 groups passing: 48 antenna nets (the first
  pass's diode round comes before that reroute, and the second pass adds
  no diode), setup -1.022 ns at slow from push_ready (14 endpoints), hold
  -0.685 ns from core_rst_n to the reset synchronizer and removal
  -0.813 ns in mode shift from core_rst_n (57 endpoints), port skew 0.851
  ns and clock-pin slew 498 ps, slew on 645 pins. The ECO on R90
  (`runs/eco_r90.rst`, before the mend) ended OPEN with 24. The finishing
  rounds (`eco/finish.tcl`) stay off (a router segmentation fault on
  R85's ECO).
- The route_fix round with local clock buffers for slow clock sinks, a
  40% slew margin, slew repair after hold and finishing rounds (R86,
  `runs/route_r86.rst`) touched 20,474 nets and stopped in route_clean's
  second pass with DRT-0206; the route_fix stage is back to R85's
  recipe with the four as switches, and gives R85's round again (R87).
- Rebuild across machines (R88, `runs/rebuild_r88.rst`): on the current
  machine the route_fix round parted from R85's, made on the machine
  before, at its setup repair (30 endpoints against 22; cause not
  traced). On this machine the chain repeats byte for byte at 8 threads
  (the round and the first pass in R88, R89 and R90). Runs at another
  thread count or on another machine may route otherwise; the route_edit
  stage and the face filter are laid by rule and no longer depend on
  one route, but a new route may still stop a pass (DRT-0206 or
  DRT-1231, as R89's and R88's did).
- Release 1.0 and its tag are not made: neither level is signed off,
  and `signoff run ... --release` was not run (the release bars allow no
  open item). `make NUM_CORES=8 signoff` from a clean checkout of
  6863309, its `build` pointing at the build folder of R90 (every stage
  up to date by its content stamp), reproduced R90's figures: the
  block SIGNOFF OPEN and the ECO SIGNOFF OPEN with the same figures in
  `runs/signoff.csv` (25 and 23 groups passing there, since the lock
  check has nothing to compare outside the project's own checkout), the
  own checks as listed, and the hand-off checks passing; the target
  exits non-zero on the own checks' misses (utilization, bands, clock
  report, dout nets), as it is written to. The whole chain from an empty
  build folder was last run for R92 (synthesis to route_clean in about
  three and a half hours at 8 threads, route_fix 7,190 s).

The project's own checks are `scripts/run_xprop.sh` (four-state reset
simulation), `scripts/scan_shift.sh` (flush through every chain),
`scripts/ir_drop.tcl`, `scripts/report_clock_skew.tcl`,
`scripts/check_floorplan.tcl`, `scripts/report_bands.tcl`, the SRAM
dout-net check in `scripts/report_placed_timing.tcl`, the crossing budget
in `scripts/cut_buses.py`, the ECO's `scripts/count_banned.py` and
`scripts/area_growth.py`, and the hand-off checks `handoff/check_lef.py`
and `handoff/compare_views.py`. Each has a negative
test in `tests/`. The routing-capacity analysis of runs R16 to R24 uses
`scripts/capacity_route.tcl`, `scripts/cut_crossings.tcl` and
`scripts/congestion_bands.py`, whose failures on bad input
`tests/analysis_negative.sh` shows in CI. `runs/signoff.csv` is written
by `signoff run --record` in `make signoff`.
