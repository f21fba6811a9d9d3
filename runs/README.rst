.. ======================================================================
.. README.rst
.. Table of Shimoda-ADE implementation runs
.. ======================================================================

=======================
Shimoda-ADE run table
=======================

1 Runs
======

Every run below was made at 8 threads from the commit given, on the full
design. Slack is at the slow corner (ss 1.60 V 100 C) with ideal clocks,
scan flip-flops, clock gates, 5% derates and the specification's
uncertainty, and rests on the SRAM's typical-only view, so it is an
estimate. A dash marks a figure that the stage does not give. The records
that explain each run follow the table.

=====  ========  ================  =========  ==========  =========  ========  ===  ==============  ======================
Run    Commit    Stage reached     WNS ns     TNS ns      Hold ns    Overflow  DRC  Cell area um2   Record
=====  ========  ================  =========  ==========  =========  ========  ===  ==============  ======================
R1     92b66a6   detailed place    -1.171     --          --         --        --   --              global_place.rst
R2     b56f1a3   global place      --         --          --         --        --   --              global_place.rst
R3     b56f1a3   detailed place    -0.586     --          --         --        --   --              global_place.rst
R4     5ce07df   detailed place    -0.586     -1.867      +0.308     --        --   415,595         trial_place.rst
=====  ========  ================  =========  ==========  =========  ========  ===  ==============  ======================

R1 is the first placement, before the SRAM-side registers were fixed beside
their pins. R2 is the CI path from a clean folder. R3 is the placement
stage with those registers fixed (``build/pd2``), whose resize and detailed
placement steps were run again after the registers were released for
legalization. R4 is ``make place`` from a clean checkout of the committed
flow, which repeated R3 exactly.
