# Retired scripts

Scripts that no current stage runs, kept with the commit at which they
ran. Neither the build nor CI reads this folder.

| Script | Ran at | What it did | Why it left the flow |
|---|---|---|---|
| `eco/route_seed.tcl` | commit 75676da (`make eco` with `ECO_ROUTE_SEED=1`) | ran `eco/eco.tcl` with `-or_seed` on every detailed_route call | on R92's and R93's databases the round's router stopped with DRT-0206 after its fourth iteration with and without the seed, with the same figures (`runs/eco_r93.rst`); the stop's cause, a net whose pins the setup repair changed while its wire stayed, is mended in `eco/eco_round.tcl` (`runs/route_r94.rst`) |

The router cap of the kit-update ECO (`ECO_ROUTE_ITERATIONS = 2`, a
setting of the Makefile from commit 40fc5bf to commit 8be5918) went
with the same mend.
