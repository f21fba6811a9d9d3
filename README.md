# Shimoda-ADE

Shimoda-ADE is the equalizer and noise-predictor adaptation engine of a
32-track tape read-channel chip. It takes decimated snapshots from the
detector array in bursts of eight, correlates them in twenty 8x8 multiply
lanes, adds each burst into per-track accumulators, updates 29 coefficients
per track every 2 to 16 bursts and pushes the rounded set back to the
detector. It is hardened flat as `shimoda_ade` in sky130hd at 75 MHz with
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

![Routed layout of shimoda_ade (R15), metals in colour, SRAMs in outline](runs/route_r15.png)

The block is **not signed off**. The second floorplan (specification
section 9) is placed, its scan chains are stitched, its clock trees are
built and it routes globally with no overflow, but detailed routing does
not converge (runs R14 and R15). R15's GDS, left after two detailed-route
iterations with 74,985 violations, has been through the sign-off command
once, in two halves, and every miss stands in `signoff/pending`.

## Targets and results

The table compares the specification's targets with the latest measured
figures. Each figure names the run that gave it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Snapshot rate | at least 100% | 100% | `signoff --only bench`, run workload, commit 6da01a9 |
| Commit latency | at most 26 cycles | 21 cycles | same |
| Coverage, mutants | 90% lines and branches, 26 of 30 and 14 of 20 | 100% and 100%, 29 of 30 and 19 of 20 | `signoff --only coverage,mutants`, commit 6da01a9 |
| Cells | about 34,000 (ceiling 68,000) | 37,159 after synthesis | `make synth`, commit 92b66a6 |
| Setup at placement, slow corner, ideal clocks | WNS no worse than -0.67 ns | +2.134 ns | R12 |
| Kit update's wire capacitance at placement | measured cost | 0.290 ns of WNS (+1.843 ns) | R12 |
| SRAM dout nets | at most 150 um and 15 fF with the update | 22.9 um, 6.23 fF at most | R12 |
| Utilization of the area that macros and halos leave | 45% | 44.1% at placement | R12 |
| North band local density | at most 65% | 75.2% in the densest 50 um bin (open) | R12 |
| Global routing | no overflow | 0 overflowing tracks after the tree | R14 |
| Detailed routing | no violation | 74,985 violations after two iterations (open) | R15 |
| Setup at sign-off, extracted, every mode and corner | no negative slack | +0.164 ns at the slow corner in func | `signoff`, R15 (estimate: unfinished routing) |
| Hold and removal at sign-off | no negative slack | hold -0.639 ns on COMMIT addr1[0], removal -0.054 ns in shift (open) | `signoff`, R15 |
| Port registers against the mean clock arrival | within 0.5 ns (core_clk) | 0.558 ns at u_push.write_row[0] (open) | `signoff`, R15 |
| Clock-pin slew at the typical corner | at most 150 ps | 148.65 ps | `signoff`, R15 |
| Equivalence, gate-level simulation, crossings, power | pass | not judged: the final netlist does not read (open) | `signoff`, R15 |
| DRC, LVS, antennas | clean | 16 DRC rules fail (m1.2 7,913), 1,678 LVS shorts, 437 antenna nets (open) | `signoff`, R15 |
| Static IR drop, fed at the met5 strap ends | at most 3% per rail | 0.39% (own script, R15's final database, 96.8 mW) | `scripts/ir_drop.tcl`, R15 |
| Scan shift through every chain | every chain flushes | 9 of 9 chains on R15's final netlist | `scripts/scan_shift.sh`, R15 |
| Four-state reset simulation | no control output unknown | pass | `scripts/run_xprop.sh`, R15 |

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
make trial-route    # global routing of the placement, to judge a floorplan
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

Every sign-off miss stands in `signoff/pending` with its figure and cause.
The main ones are these.

- Detailed routing does not converge. Global routing needs its capacity
  reduction back, and the placement more routing room in the north band
  and the west column, whose densest bins reach 75.2% and 90.5% (R12).
- `flow/post_cts.tcl` names each leaf delay buffer after the net it
  drives, so the final netlist does not read in Yosys and the sign-off
  checks on it (gatesim, equiv, rtl, structure, crossings, power, ir) did
  not run.
- Hold at the COMMIT address pins, removal in shift, one port register's
  clock arrival and 2,357 slew misses at the slow corner (R15).
- No `make signoff` from a clean checkout has run yet, the hand-off views
  are not built, and the met5 VDD and VSS block pins still span the lower
  macro row, where the core straps are cleared.

The project's own checks are `scripts/run_xprop.sh` (four-state reset
simulation), `scripts/scan_shift.sh` (flush through every chain),
`scripts/ir_drop.tcl`, `scripts/report_clock_skew.tcl`,
`scripts/check_floorplan.tcl`, `scripts/report_bands.tcl` and the SRAM
dout-net check in `scripts/report_placed_timing.tcl`. Each has a negative
test in `tests/`.
