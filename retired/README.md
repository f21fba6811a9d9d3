# Retired scripts

Scripts that no current stage runs, kept with the commit at which they
ran. Neither the build nor CI reads this folder.

| Script | Ran at | What it did | Why it left the flow |
|---|---|---|---|
| `eco/port_skew.tcl`, with `tests/port_skew_negative.sh` and `tests/port_skew_run.tcl` | commit b4f143b (`make route-trim` with `ECO_PORT_SKEW=1`, sourced by `eco/eco_round.tcl` after the fast corner's parasitics; the test in `make route-edit-test`) | took out five delay buffers of the clock tree and put push_valid and lane 19's operand clock gate each behind a clock buffer of its own, so that the port registers stood nearer the mean clock arrival (R97: 0.543 ns at slow, `runs/route_r96.rst`) | it names instances of the clock tree that the cts stage built on the placement of the mended RTL (R92 to R97); the layout is now that of the RTL before the mend with the mend laid as a functional patch (`patch/`), whose tree has other instances |
| `flow/reroute_nets.tcl`, with `tests/reroute_nets_negative.sh` and `tests/reroute_nets_bad_input.tcl` | commit b4f143b (`make route-edit`, before the face passes; the test in `make route-edit-test`) | routed net20764 again along guides laid by hand for R92's route (`runs/route_r92.rst`) | its guides belong to the routes of R92 to R97, which the layout no longer uses |
| `eco/route_seed.tcl` | commit 75676da (`make eco` with `ECO_ROUTE_SEED=1`) | ran `eco/eco.tcl` with `-or_seed` on every detailed_route call | on R92's and R93's databases the round's router stopped with DRT-0206 after its fourth iteration with and without the seed, with the same figures (`runs/eco_r93.rst`); the stop's cause, a net whose pins the setup repair changed while its wire stayed, is mended in `eco/eco_round.tcl` (`runs/route_r94.rst`) |

The router cap of the kit-update ECO (`ECO_ROUTE_ITERATIONS = 2`, a
setting of the Makefile from commit 40fc5bf to commit 8be5918) went
with the same mend.
