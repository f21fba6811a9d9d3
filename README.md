# Shimoda-ADE

Shimoda-ADE is the equalizer and noise-predictor adaptation engine of a
32-track tape read-channel chip. It takes decimated snapshots from the
detector array in bursts of eight, correlates them in twenty 8x8 multiply
lanes, adds each burst into per-track accumulators, updates 29 coefficients
per track every 2 to 16 bursts and pushes the rounded set back to the
detector. It is hardened flat as `shimoda_ade` in sky130hd at 75 MHz with
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Placement of shimoda_ade, units in colour](runs/placement.png)

The block is **not signed off**. It is placed, its scan chains are stitched
and its clock trees are built, but global routing overflows, so there is no
routed database, GDS or whole sign-off run yet (see below).

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot rate | at least 100% | 100% | `signoff --only bench`, run workload, commit 6da01a9 |
| Commit latency | at most 26 cycles | 21 cycles | same |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 100% and 100%, 29 of 30 and 19 of 20 | `signoff --only coverage,mutants`, commit 6da01a9 |
| Cells | about 34,000 (ceiling 68,000) | 37,159 after synthesis | `make synth`, commit 92b66a6 |
| Setup at placement, slow corner, ideal clocks | WNS no worse than -0.67 ns | -0.586 ns in R4 (commit 5ce07df), +1.141 ns in R6 | R4, R6 |
| Kit update's wire capacitance at placement | measured cost | 0.751 ns of WNS (-1.337 ns) | R4 |
| SRAM dout nets | at most 150 um and 15 fF with the update | 20.5 um, 5.74 fF at most | R4 |
| Utilization of the area that macros and halos leave | 45% | 47.1% at placement (open until RTL freeze) | R4 |
| North band local density | at most 65% | 61.8% in the densest 50 um bin | R6 (73.4% in R4 before the density cap) |
| Setup and hold after the clock tree (placement parasitics) | no negative slack | setup +0.154 ns, hold -0.113 ns at the core reset synchronizer | R7 |
| Port registers against the mean clock arrival | within 3% of the period or 500 ps | +0.381 ns slow, +0.151 ns fast | R7, `scripts/report_clock_skew.tcl` |
| Global routing | no overflow | 15,857 overflowing routing cells (open) | R8 |
| Setup and hold at sign-off | no negative slack | not run | |
| Static IR drop, fed at the met5 strap ends | at most 3% per rail | 0.41% VDD, 0.37% VSS at placement (estimate, no clock tree, default activity) | `scripts/ir_drop.tcl` on R3 |
| DRC, LVS, antennas | clean | not run | |

Timing figures rest on the SRAM's typical-only Liberty view and are
estimates.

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
| `doc/` | specification, interface, design review |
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
make global-route   # global routing
make signoff        # every stage to GDS, the sign-off command and the own scripts
make ci             # the CI checks (the test command)
```

Each stage saves its database under `build/` and runs again only when the
content of its inputs changes. `make ci` runs `scripts/ci.sh`: the sign-off
groups lock, design, bench, coverage and mutants, the four-state reset
simulation, the flow through global placement with the floorplan check and
early sign-off, and the negative tests of the project's own checks.

## Open items

- Global routing overflows. The SRAMs block met1 to met4, and the traffic
  between the west area and the port registers in the east channels does
  not fit the 86 um middle band (`runs/clock_tree_global_route.rst`). The
  floorplan needs more room between the macro rows or another assignment
  of units to areas.
- Detailed routing, antennas, fill, GDS, the hand-off views and a whole
  `make signoff` run.
- Clock slew at the typical corner on the set-buffer leaves, and hold at
  the core reset synchronizer's first stage.
- RTL freeze and the outline that it fixes (utilization is 44.2% in R6
  and 47.1% in R4 against the 45% target).

The project's own checks are `scripts/run_xprop.sh` (four-state reset
simulation), `scripts/scan_shift.sh` (flush through every chain),
`scripts/ir_drop.tcl`, `scripts/report_clock_skew.tcl`,
`scripts/check_floorplan.tcl` and `scripts/report_bands.tcl`. Each has a
negative test in `tests/`.
