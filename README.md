# Shimoda-ADE

Shimoda-ADE is the equalizer and noise-predictor adaptation engine of a
32-track tape read-channel chip. It takes decimated snapshots from the
detector array in bursts of eight, correlates them in twenty 8x8 multiply
lanes, adds each burst into per-track accumulators, updates 29 coefficients
per track every 2 to 16 bursts and pushes the rounded set back to the
detector. It is hardened flat as `shimoda_ade` in sky130hd at 75 MHz with
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Layout of shimoda_ade after the kit-update ECO (ECO on R90, GDS), metals in colour](runs/eco_r90.png)

The block is **not signed off**. The last routed and signed-off run is
R90 (`runs/route_r90.rst`, commit 328bd37, RTL of 5f1c5f5): `signoff`
ended SIGNOFF OPEN with 26 groups passing, every remaining miss under
its pending row (antenna 2 nets, port skew 0.676 ns, clock-pin slew
574 ps, slew on 504 pins), and the kit-update ECO on it SIGNOFF OPEN
with 24 (`runs/eco_r90.rst`). Both were made before the COEF window
access's snap_ready hold (commit 133b149), and their databases and
hand-off views were lost with the machine that made them, so the chip's
top has no current views from this project. The first layout with the
mended RTL, R92 (`runs/route_r92.rst`), was built by `make
NUM_CORES=8 final` from an empty build folder on the current machine
through the route_clean stage, and its route_fix stage was stopped in
the rerun of its first route_clean pass; it has no final database, no
sign-off and no ECO yet. After detailed routing, the
route_fix stage (`make route-fix`) runs the kit-update ECO's round
(`eco/eco.tcl`) with the released kit: it takes out the hold delay cells
on paths that miss setup, repairs slew, setup and hold, and routes the
touched nets again in two route_clean passes. A pass whose router stops
at a pin without an access point (DRT-1231) runs again from its input
with that cell's nets taken out (`eco/clean_pass.sh`), and so does the
route_repair stage (`flow/route_repair.tcl`); the second pass
is held to 16 router iterations and leaves the report's markers at the
SRAM faces to the face passes (`eco/clean.tcl`). The detailed router
cannot reach a turned SRAM's met4 pins cleanly (it leaves each along
met4's direction into the macro's obstruction), so
`flow/face_access.tcl` lays those pins' access on the routed database,
`flow/face_rows.tcl` leads the pins that it leaves out by met3 in their
own rows, and the route_edit stage (`flow/face_edits.tcl`,
`flow/face_columns.tcl`) leads the rest by met3 to the net's met2 or
met4 column, by rule on any route, and stops when a pin is left. The
datapath was rebuilt by position for FR-5 (four two-ended sum chains,
four value slices, one window path, the specification's section 9); the
gates before detailed routing (crossing budget, global route without
overflow, band density, utilization) stay missed after the approaches of
R27 to R75, and the route runs with the global route's overflow left
(`ADE_ROUTE_OVERFLOW`).

The build folder has been lost with its machine three times. On the
current machine `make NUM_CORES=8 final` at commit 5f1c5f5 (R91, stopped
in route_fix) gave R88's and R90's figures through the route_clean stage.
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
| SRAM dout nets | at most 150 um and 15 fF with the update | 1 of 224 over 15 fF on R90's final database: u_acc2.u_macro/dout1[29] 97.1 um, 22.53 fF (open; R87 the same; R82: 2, dout1[17] too; R32 at placement 23.5 um, 6.34 fF) | `scripts/report_placed_timing.tcl`, R90 |
| Utilization of the area that macros and halos leave | 45% | 45.8% at placement with the timing repairs and the column buffers (open; R59: 45.3%; R44: 45.8%; R12: 44.1%); CI's placement without the timing mode passes | `make check-floorplan`, R75 |
| Band local density | at most 65% north, 70% elsewhere | densest 50 um bins 93.7% north, 91.4% west column, 86.8% middle band on R90's final database, with the antenna diodes and the repair buffers (R87: 93.9%, 92.0%, 86.8%; R82: 95.1%, 85.7%, 87.1%); at placement 74.4%, 75.3%, 68.0% (R75) (open) | `scripts/report_bands.tcl`, R90 |
| Crossing budget (60% of each band's met3 tracks) | 133 north, 190 middle at 151.8 and 216.6 um (176 and 148 until R44) | 211 and 497 bus nets at the worst cuts, both at x = 800 um (open; R75 and R91: 215 and 528; R69: 213 and 518; R59: 208 and 475; R44: 303 and 439) | `make cut-report`, R92 |
| Global routing at 0.45, 0.35, 0.10, 0.10 | no overflow | 1,507 after the extra iterations at the global_route stage (open; R80 to R91 at the same stage: 1,259; the gate report's global route of R75: 1,261 in 1,202 cells, 572 over macros; R69: 1,630; R59, row gates: 1,143, the lowest so far; R44: 5,803; R32: 12,224); the route stage goes on with it, and the detailed router clears the bands (R73) | the flow's global route, R92 |
| Detailed routing | no violation | sign-off's router check passes; the router's own report ends at 4 markers at the SRAM faces, which the face passes then join (R89: 6 shorts where the unfiltered second pass led coef_addr1[7] across COEF0) | `signoff`, R90 |
| Setup at sign-off, extracted, every mode and corner | no negative slack | +0.146 ns, every mode and corner (R87: -0.182 ns at slow, 5 endpoints from the input push_ready; R82: -1.270 ns) | `signoff`, R90 |
| Hold and removal at sign-off | no negative slack | pass at every corner, +0.035 ns (R87: +0.033 ns; R82: -0.065 ns) | `signoff`, R90 |
| Port registers against the mean clock arrival | within 0.5 ns (core_clk) | 0.676 ns at slow, 72 of 549 over (u_push/push_data[47] late), typical and fast within, extracted (open; R87: 0.680 ns; R82: 0.666 ns); the own script with estimated parasitics on R90's final database: 17 of 535 over at slow (worst -0.521 ns), fast within | `signoff` and `scripts/report_clock_skew.tcl`, R90 |
| Clock-pin slew at the typical corner | at most 150 ps | 574.14 ps at u_push/push_valid, 37 of 5,136 pins over, registers on the tree's trunk nets (open; R87: 574.56 ps, 27; R82: 592.16 ps) | `signoff`, R90 |
| Equivalence, gate-level simulation, crossings, power | pass | pass on the final netlist | `signoff`, R90 |
| DRC, LVS, antennas | clean | DRC and LVS clean (R89: one LVS fault at COEF0); 2 antenna nets, feedthrough_0_100_column on met2 (1,212.29 against 400) and net20692 on met3 (11,901.73 against 11,676.32) (open; R87: 3; R82: 7) | `signoff`, R90 |
| Slew and capacitance at sign-off | Liberty's and the SDC's limits (slew 0.5 ns) | slew 504 pins over at slow (66 typical, 1 fast), worst place15028/A 1.423 ns; capacitance passes (open; R87: 476; R82: 2,037 pins at slow) | `signoff`, R90 |
| Parasitics | every loaded net extracted whole | pass (R82: net17364 partial) | `signoff`, R90 |
| Static IR drop, fed at the met5 strap ends | at most 3% per rail | pass (sign-off's ir check, the 60 feed points of each rail); the own script 0.76% on VDD and 0.80% on VSS | `signoff` and `scripts/ir_drop.tcl`, R90 |
| Scan shift through every chain | every chain flushes | 9 of 9 chains on R90's final database | `scripts/scan_shift.sh`, R90 |
| Four-state reset simulation | no control output unknown | pass | `scripts/run_xprop.sh`, R90 |
| Kit update: banned cells | none | 0 in the ECO netlist (53,601 cells) and database (403 swapped) | `scripts/count_banned.py`, ECO on R90 (`runs/eco_r90.rst`) |
| Kit update: cell area growth | at most 3% | +2.138% on R90's database (474,632.7 to 484,778.7 um2); ECO on R87: +2.110% | `scripts/area_growth.py`, ECO on R90 (`runs/eco_r90.rst`) |
| Kit update: ECO sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 groups passing, LVS, parasitics, frozen and goals among them; open: routing (1 met4 spacing marker at u_coef1.dout1[10], COEF1's face, a notch between a via pad and the pin), DRC (2 m4.2 markers at the same place), antenna (1 net), slack (setup -0.687 ns at slow, 38 endpoints; hold passes), clocks (port skew 0.805 ns at slow, clock-pin slew 629 ps at typical) and electrical (slew on 791 pins at slow); ECO on R87: 24 groups passing | `signoff`, ECO on R90 (`runs/eco_r90.rst`) |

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
make route-edit     # face joins that the passes leave, laid by rule on the routed database (flow/face_edits.tcl, flow/face_columns.tcl); stops when a pin is left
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

- R92, the layout of the mended RTL (`runs/route_r92.rst`): the
  route_fix stage, the final stage, both sign-off levels, the ECO and the
  hand-off are still to be run. Its route_repair stage's router and its
  route_fix stage's first pass each stopped once with DRT-1231 at a
  RESET_B pin in u_push and went through on the rerun.
- Testbench weaknesses: every snap_ready low cycle of the ACC hold delays
  a burst and so frees a port cycle, and no testbench access is held a
  second time, so the hold's repeat every 256 cycles is not observed. The
  acc_hold test serves its accesses by burst passes only, and no free port
  cycle (a gap in the traffic) is placed at the decision cycle. In
  coef_b2b the crossing picks the start within each two-cycle step, and
  starts 3 and 5 cycles after an update decision were not met.
- Antennas: 2 nets after the route_fix stage's two diode rounds (R87:
  3; R82: 7).
- Slew at slow on 504 pins against 0.5 ns. The route_fix round sees the
  touched nets' wires as estimates, and the routed detours exceed them.
- Clock tree on the routed clock wires: port registers 0.676 ns from the
  mean at slow (72 of 549) and clock-pin slew 574 ps at typical, at
  registers that the tree hangs on its trunk nets. Trial T1 (a second
  route_fix round with local clock buffers, `runs/route_r87.rst`)
  closed the clock-pin slew but took port skew to 0.910 ns, setup to
  -0.222 ns and left new routing shorts; it was not taken into the flow.
- Routability gates before detailed routing (crossing budget, global
  route without overflow, band density, utilization) stay missed after
  three approaches each (R27 to R75).
- The kit-update ECO on R90 (`runs/eco_r90.rst`), made by `make eco` in
  `build`: SIGNOFF OPEN, 24 groups passing; open: 1 met4 spacing marker
  (router check and 2 DRC markers) at u_coef1.dout1[10], where the
  net's vias stand 0.35 um outside COEF1's face and the met4 stub to the
  pin forms a notch (the same place as in the ECO on R87), 1 antenna
  net, setup -0.687 ns at slow with the updated kit, port skew 0.805 ns
  and clock-pin slew 629 ps, slew on 791 pins at slow. Hand-off views
  made from it pass their checks (-6.2 to +6.1 ps against flat timing).
  Its route_clean passes are held to 16 router iterations, and its
  second pass leaves the face markers to the face passes. Its finishing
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
  up to date by its content stamp), reproduced the figures above: the
  block SIGNOFF OPEN and the ECO SIGNOFF OPEN with the same figures in
  `runs/signoff.csv` (25 and 23 groups passing there, since the lock
  check has nothing to compare outside the project's own checkout), the
  own checks as listed, and the hand-off checks passing; the target
  exits non-zero on the own checks' misses (utilization, bands, clock
  report, dout nets), as it is written to. The whole chain from an empty
  build folder was last run in R88 (about four hours at 8 threads), up
  to route_fix.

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
