.. ======================================================================
.. eco_r87.rst
.. Kit-update ECO on R87's final database
.. ======================================================================

==============================================
R87 ECO: the kit-update ECO on R87's database
==============================================

R87 (``runs/route_r87.rst``) is R85's route with four face joins drawn
again by the route_edit stage; its sign-off passes routing and LVS. The
ECO ran on it from ``make``, in ``build``, for the first time since R81
(the ECO on R85 ran on a copy beside ``build``, ``runs/eco_r85.rst``).

1 First run: DRT-0206 in the first route_clean pass
===================================================

``make NUM_CORES=8 signoff`` at commit b72e72c, after the block's
sign-off and own scripts:

- ``eco/eco.tcl``: 6,391 touched nets, 6,040 wires removed (the ECO on
  R85: 6,391);
  the router 42,714, 18,185, 16,792, 4,419, 1,057, ... 68 after 20
  iterations (R85's ECO: 42,700, 18,187, 16,794, 4,410, 1,128, ... 68);
  the face passes left no pin.
- route_clean pass 1, held to 40 iterations: the router 1,844 (iteration
  0), 367, 270, 109, ... 55 by iteration 16, 100 in iteration 17, 62
  after iteration 22, then ``[ERROR DRT-0206] checkConnectivity error``
  on net21516 and net21610, two COEF0 face nets (net21610 is addr1[4],
  one of the nets that the route_edit stage drew again; net21516 is
  addr1[6], beside it). For each the router reported "1 pin not
  visited": the wire from the driver, a hold cell of the route_fix
  stage's hold repair (hold21611 and hold21517, dlygate4sd3_1), was not
  joined to the rest of the net (for net21610 its met2 at x = 915.63 um
  ended at y = 420.90 um, short of the met2-met3 via at y = 426.70 um).
  No database. ``make signoff`` went on to ``make eco-checks``, which
  started the ECO again; it was stopped.

The cause is not traced further. The counts place the break in the
router's later iterations, which rip up in stubborn and guide tiles
(R86's second pass stopped with DRT-0206 after its 29th iteration), and
the ECO on R85 (the same nets without the edits) did not meet it. Both
route_clean passes of the ECO are now held to 16 iterations
(``ECO_CLEAN_ITERATIONS``, ``ECO_CLEAN2_ITERATIONS``), ending before
iteration 17.
