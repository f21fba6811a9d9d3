# Shimoda-ADE

Shimoda-ADE is the equalizer and noise-predictor adaptation engine of a
32-track tape read-channel chip. It takes decimated snapshots from the
detector array in bursts of eight, correlates them in twenty 8x8 multiply
lanes, adds each burst into per-track accumulators, updates 29 coefficients
per track every 2 to 16 bursts and pushes the rounded set back to the
detector. It is hardened flat as `shimoda_ade` in sky130hd at 75 MHz with
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout of shimoda_ade (R26), metals in colour, SRAMs in outline](runs/route_r26.png)

The block is **not signed off**. R23 is the first `make signoff` from a
clean checkout (commit 1dbae5c): synthesis, floorplan, placement, scan,
clock trees, global routing with no overflow, four detailed-route
iterations (20,835 violations), GDS, the whole sign-off command and the
project's own scripts. R26 (commit 45c7d87) adds the route_repair stage,
which continues the detailed router on the routed database, and leaves
3,557 violations, 2,414 of them in the middle band. The sign-off command
ends SIGNOFF OPEN on both: 22 groups pass, among them every netlist
check, and routing, antenna, DRC, LVS, slack, clocks and electrical stay
open in `signoff/pending`. Runs R16 to R24 trace the routing faults to
the floorplan: the two bands, 368.5 um high in all, carry the whole die's
east-west traffic (920 nets cross one cut against 541 met3 tracks), so
no capacity setting routes globally, and the detailed router needs many
iterations there (design review finding FR-5).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot rate | at least 100% | 100% | `signoff --only bench`, run workload, commit 6da01a9 |
| Commit latency | at most 26 cycles | 21 cycles | same |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 100% and 100%, 29 of 30 and 20 of 20 (survivor 24 cannot be reached, design review section 7) | `signoff --only coverage,mutants`, commit 00350f2 |
| Cells | about 34,000 (ceiling 68,000) | 37,159 after synthesis | `make synth`, commit 92b66a6 |
| Setup at placement, slow corner, ideal clocks | WNS no worse than -0.67 ns | +2.134 ns | R12 |
| Kit update's wire capacitance at placement | measured cost | 0.290 ns of WNS (+1.843 ns) | R12 |
| SRAM dout nets | at most 150 um and 15 fF with the update | 22.9 um, 6.23 fF at placement; 27.7 um, 7.17 fF on the final database | R12, R23 |
| Utilization of the area that macros and halos leave | 45% | 44.1% at placement | R12 |
| North band local density | at most 65% | 75.2% in the densest 50 um bin at placement, 88.6% on the final database (open) | R12, R23 |
| Global routing | no overflow | 0 overflowing tracks after the tree with no capacity reduction; 16,502 overflowing cells at capacities that a detailed router can meet (open) | R23, R16 |
| Detailed routing | no violation | 3,557 violations after four and six more iterations (open; R23: 20,835 after four) | R26 |
| Setup at sign-off, extracted, every mode and corner | no negative slack | -0.002 ns at the slow corner on the input core_rst_n (open; R23: +0.008 ns) | `signoff`, R26 (estimate: unfinished routing) |
| Hold and removal at sign-off | no negative slack | hold -0.189 ns at the typical corner into u_update.accumulator_in[22] (2 to 56 endpoints a corner); removal passes (open) | `signoff`, R26 |
| Port registers against the mean clock arrival | within 0.5 ns (core_clk) | +0.160 ns at the slow corner | `signoff` and `scripts/report_clock_skew.tcl`, R26 |
| Clock-pin slew at the typical corner | at most 150 ps | 755.97 ps at u_combine.update_acc[69], 2,688 of 4,990 pins over (open; R15's 148.65 ps lacked the leaf delay nets' parasitics) | `signoff`, R26 |
| Equivalence, gate-level simulation, crossings, power | pass | pass on the final netlist (power 106.1 mW) | `signoff`, R23 and R26 |
| DRC, LVS, antennas | clean | 11 of 14 DRC items fail (m1.2 393), 145 LVS shorts, 390 antenna nets (open) | `signoff`, R26 |
| Static IR drop, fed at the met5 strap ends | at most 3% per rail | 0.46% VDD, 0.39% VSS (own script, 96.8 mW); the sign-off ir check passes | `scripts/ir_drop.tcl` and `signoff`, R26 |
| Scan shift through every chain | every chain flushes | 9 of 9 chains on R26's final netlist | `scripts/scan_shift.sh`, R26 |
| Four-state reset simulation | no control output unknown | pass | `scripts/run_xprop.sh`, R26 |

Timing figures rest on the SRAM's typical-only Liberty view and are
estimates.

## RTL freeze and outline

The RTL is frozen as of commit 8cec6ab. Later RTL changes need a reason
from a report, a review or a failing test. The outline follows from R12's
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
make trial-route    # global routing of the placement, to judge a floorplan
make global-route   # global routing
make route          # detailed routing, four iterations
make route-repair   # detailed routing continued on the routed database, fill cells
make signoff        # every stage to GDS, the sign-off command and the own scripts
make handoff        # GDS, LEF, Liberty, netlist, SPEF and SDC for the chip's top (HANDOFF_DB=...)
make handoff-check  # the hand-off LEF and Liberty views against their database
make ci             # the CI checks (the test command)
```

Each stage saves its database under `build/` and runs again only when the
content of its inputs changes. `make ci` runs `scripts/ci.sh`: the sign-off
groups lock, design, bench, coverage and mutants, the four-state reset
simulation, the analysis scripts' negative test, the flow through global
placement with the floorplan check and early sign-off, and the negative
tests of the project's own checks.

## Open items

Every sign-off miss stands in `signoff/pending` with its figure and cause.
The main ones are these.

- Routing. The route and route_repair stages leave 3,557 violations
  (R26), most on met1 and met2 in the middle band. The bands, 368.5 um
  high in all, carry every east-west net past the macro rows, and met3
  alone cannot hold them (runs R16 to R24, design review FR-5). The
  router still halved its count an iteration when it was stopped; more
  repair iterations, clock nets on all four layers in global routing
  (an eightfold cut of the global overflow, not yet in the flow) and a
  shorter east-west traffic are the next steps.
- Clock-pin slew at the typical corner reaches 755.97 ps on 2,688 of
  4,990 clock pins; the 740 leaf delay buffers of `flow/post_cts.tcl` are
  the first suspect. R15's passing figure lacked their nets' parasitics.
- The antenna, slew, hold, setup (2 ps on the reset input), DRC and LVS
  misses of R26 sit on the unfinished routing and are judged again once
  it routes.
- The supply grid at the top of the lower macro row breaks met5 and via4
  spacing: the met5 block pins of the cleared core straps still span the
  row, and the cleared straps' vias stay behind. A trial that trimmed the
  pins failed the grid check (PSM-0069), so the fix is open.
- The north band's densest bin is 75.2% at placement against 65%.
- The hand-off views are built by `make handoff`, so far only from R26's
  final database on the released kit (`runs/handoff_r26.rst`). The ECO
  stage that takes the kit update is not in place, so no ECO netlist or
  view exists.

The project's own checks are `scripts/run_xprop.sh` (four-state reset
simulation), `scripts/scan_shift.sh` (flush through every chain),
`scripts/ir_drop.tcl`, `scripts/report_clock_skew.tcl`,
`scripts/check_floorplan.tcl`, `scripts/report_bands.tcl` and the SRAM
dout-net check in `scripts/report_placed_timing.tcl`, and the hand-off
checks `handoff/check_lef.py` and `handoff/compare_views.py`. Each has a negative
test in `tests/`. The routing-capacity analysis of runs R16 to R24 uses
`scripts/capacity_route.tcl`, `scripts/cut_crossings.tcl` and
`scripts/congestion_bands.py`, whose failures on bad input
`tests/analysis_negative.sh` shows in CI. `runs/signoff.csv` is written
by `signoff run --record` in `make signoff`.
