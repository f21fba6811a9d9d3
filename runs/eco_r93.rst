.. ======================================================================
.. eco_r93.rst
.. Kit-update ECO on R92's and R93's final databases
.. ======================================================================

==============================================
R93 ECO: the kit-update ECO on the mended RTL
==============================================

R92 and R93 (``runs/route_r92.rst``) are the layouts of the RTL with the
COEF window mend; R93 signs off OPEN with 25 groups passing. The ECO
(``make NUM_CORES=8 eco``, ``eco/eco.tcl`` and the route_clean passes)
ran on their final databases in ``build``.

1 Runs
======

Three runs were started; the block's sign-off ran beside the second at
-j 6.

===  =========  =======================================================
Run  Commit     Result
===  =========  =======================================================
1    9e41172    R92's database: 3 delay cells out, 390 banned instances
                swapped, 6,295 touched nets, 5,970 wires removed; the
                round's router 44,042, 18,038, 16,383, then 5,187 in its
                fourth iteration, and stopped (DRT-0206)
2    75676da    R93's database, the router's net order drawn from seed 1
                (``-or_seed 1``): the same figures and the same stop
3    (see 2.1)  R93's database, the round's router held to iterations 0
                to 2 (``ECO_ROUTE_ITERATIONS`` = 2), the route_clean
                passes after it
===  =========  =======================================================

The stop, in runs 1 and 2 alike:

::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 100% with 5187 violations.
    [INFO DRT-0180] Post processing.
    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 476 DRT-0206

The router names u_push/_0891_ (the input of the buffers place13104 and
place13097, with vias at x = 679 to 829 um, y = 498.6 to 510.2 um, in the
middle band above COEF0). The block's route_fix stage ran the same script
on R92's route_clean database through its 20 iterations to 89 violations
(``runs/route_r92.rst``), so the stop depends on the ECO's own netlist
and route. The seed changed no figure of the router, so it was taken out
again; the ECO's router now ends after its third iteration, before the
one that stopped, and leaves the rest to the route_clean passes.

2 Run 3
=======

2.1 The round and the first pass
--------------------------------

The round's router ended after iteration 2 at 16,383 violations without
the stop. The first route_clean pass took the report's nets from fresh
guides:

::

    [INFO FLW-0950] route_clean.tcl: 38 antenna violations before the second round, 164 diodes inserted
    [INFO FLW-0948] route_clean.tcl: 12954 violations in the report, 6006 nets named, 6005 signal nets taken out to route again

3 Not run or not met
====================

- No ECO on R92 or R93 has reached its views or sign-off yet; the
  kit-update hand-off views are not written from the mended RTL.
