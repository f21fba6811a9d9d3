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

=====  ========  ================  =========  ==========  =========  ========  =======  ==============  ======================
Run    Commit    Stage reached     WNS ns     TNS ns      Hold ns    Overflow  DRC      Cell area um2   Record
=====  ========  ================  =========  ==========  =========  ========  =======  ==============  ======================
R1     92b66a6   detailed place    -1.171     --          --         --        --       --              global_place.rst
R2     b56f1a3   global place      --         --          --         --        --       --              global_place.rst
R3     b56f1a3   detailed place    -0.586     --          --         --        --       --              global_place.rst
R4     5ce07df   detailed place    -0.586     -1.867      +0.308     --        --       415,595         trial_place.rst
R5     8ab10f7*  detailed place    -1.953     -18.772     +0.308     --        --       414,940         placement_north_band.rst
R6     8ab10f7*  detailed place    +1.141     0.000       +0.312     --        --       390,194         placement_north_band.rst
R7     8ab10f7*  clock tree        +0.154     0.000       -0.113     --        --       432,156         clock_tree_global_route.rst
R8     8ab10f7*  global route      --         --          --         157,436   --       432,156         clock_tree_global_route.rst
R9     8ab10f7*  global route      --         --          -0.272     11,830    --       433,995         clock_tree_global_route.rst
R10    47c160d*  detailed place    +1.891     0.000       +0.308     10,827    --       375,867         floorplan_change.rst
R11    47c160d*  detailed place    +0.825     0.000       +0.313     11,307    --       388,884         floorplan_change.rst
R12    47c160d   detailed place    +2.134     0.000       +0.308     288       --       390,981         floorplan_change.rst
R13    47c160d*  detailed place    +1.941     0.000       +0.307     10,601    --       390,527         floorplan_change.rst
R14    f16fddf*  detailed route    --         --          +0.050     0         92,635   --              route_r14.rst
R15    f16fddf*  final             +0.164     0.000       -0.639     0         74,985   --              route_r14.rst
R16    f16fddf*  global route      --         --          --         16,502    --       --              global_route_capacity.rst
R17    f16fddf*  global route      --         --          --         17,882    --       --              global_route_capacity.rst
R18    f16fddf*  global route      --         --          --         6,759     --       --              global_route_capacity.rst
R19    f16fddf*  global route      --         --          --         5,281     --       --              global_route_capacity.rst
R20    f16fddf*  global route      --         --          --         190       --       --              global_route_capacity.rst
R21    f16fddf*  global route      --         --          --         4,308     --       --              global_route_capacity.rst
R22    f16fddf*  global route      --         --          --         139       --       --              global_route_capacity.rst
R23    1dbae5c   sign-off          +0.008     0.000       -0.177     0         20,835   428,644         route_r23.rst
R24    1dbae5c*  detailed place    +1.848     0.000       +0.314     934       --       392,525         global_route_capacity.rst
R25    1dbae5c*  detailed route    --         --          --         --        3,557    --              route_r23.rst
R26    45c7d87   sign-off          -0.002     --          -0.189     0         3,557    428,644         route_r26.rst
R27    a60ccb5   clock tree        +0.29*     0.000       +0.13*     9,376**   --       --              gates_r27.rst
R28    cdcdcdc   clock tree        +0.18*     0.000       -0.02*     --        --       --              gates_r27.rst
R29    221acd7   clock tree        +0.47*     0.000       +0.08*     8,518**   --       --              gates_r27.rst
R31    0306546   clock tree        +1.27*     0.000       -0.10*     13,016**  --       --              gates_r27.rst
R32    02e174c   clock tree        +1.04*     0.000       +0.02*     12,224**  --       --              gates_r27.rst
R30    d58af9e   ECO sign-off      -4.711     -784.200    -0.570     --        619,552  436,262         eco_r26.rst
R33    cb27a40   ECO sign-off      -6.815     --          -0.111     --        4,993    436,262         eco_r33.rst
R34    0668ffd*  clock tree        -0.80*     --          --         15,587**  --       --              gates_r34.rst
R35    0668ffd   clock tree        -0.80*     --          --         18,190**  --       --              gates_r34.rst
R36    f74f441   clock tree        -1.74*     --          --         42,959**  --       --              gates_r34.rst
R37    20f8d92*  clock tree        -0.80*     --          --         18,952**  --       --              gates_r34.rst
R38    016f074*  clock tree        -0.95*     --          --         16,321**  --       --              gates_r34.rst
R39    016f074*  clock tree        -0.20*     --          --         13,260**  --       --              gates_r34.rst
R40    016f074*  clock tree        -1.05*     --          --         11,637**  --       --              gates_r34.rst
R41    016f074   clock tree        -0.37*     --          --         6,437**   --       --              gates_r34.rst
R42    (note)    clock tree        -0.08*     --          --         7,795**   --       --              gates_r34.rst
R43    (note)    clock tree        -0.58*     --          --         5,268**   --       --              gates_r34.rst
R44    458d2da   clock tree        -1.00*     --          --         5,803**   --       --              gates_r34.rst
R45    22bad22   clock tree        -0.24*     --          --         5,398**   --       --              gates_r45.rst
R46    (note)    clock tree        -1.12*     --          --         5,380**   --       --              gates_r45.rst
R47    (note)    clock tree        -1.23*     --          --         4,783**   --       --              gates_r45.rst
R48    dbe84b4   clock tree        -2.02*     --          --         27,464**  --       --              gates_r45.rst
R49    dbe84b4   clock tree        -1.11*     --          --         2,423**   --       --              gates_r45.rst
R50    dbe84b4   clock tree        -1.00*     --          --         2,049**   --       --              gates_r45.rst
R51    dbe84b4   clock tree        -1.90*     --          --         1,667**   --       --              gates_r45.rst
R52    (note)    clock tree        -1.90*     --          --         1,667**   --       --              gates_r45.rst
R53    dbe84b4   clock tree        -1.63*     --          --         1,671**   --       --              gates_r45.rst
R54    dbe84b4   clock tree        -0.87*     --          --         1,143**   --       --              gates_r45.rst
R55    dbe84b4   clock tree        -1.54*     --          --         2,023**   --       --              gates_r45.rst
R56    39fdfd5   clock tree        -1.93*     --          --         1,491**   --       --              gates_r45.rst
R57    39fdfd5   clock tree        -0.93*     --          --         1,310**   --       --              gates_r45.rst
R58    39fdfd5   clock tree        -1.18*     --          --         1,754**   --       --              gates_r45.rst
R59    9bba9d0   clock tree        -0.87*     --          --         1,143**   --       --              gates_r45.rst
R60    (note)    clock tree        -0.87*     --          --         --        --       --              gates_r45.rst
R61    (note)    clock tree        -2.84*     --          --         --        --       --              gates_r45.rst
R62    (note)    clock tree        -1.19*     --          --         --        --       --              gates_r45.rst
R63    d19ba07*  clock tree        -1.51*     --          --         1,216**   --       --              gates_r45.rst
R64    d19ba07*  clock tree        -0.65*     --          --         1,786**   --       --              gates_r45.rst
R65    (note)    clock tree        -1.33*     --          --         8,303**   --       --              gates_r45.rst
R66    (note)    clock tree        -1.47*     --          --         4,150**   --       --              gates_r45.rst
R67    (note)    global place      --         --          --         --        --       --              gates_r45.rst
R68    (note)    clock tree        -1.35*     --          --         1,216**   --       --              gates_r45.rst
R69    (note)    clock tree        -0.79*     --          --         1,630**   --       --              gates_r69.rst
R70    (note)    clock tree        -1.66*     --          --         1,507**   --       --              gates_r69.rst
R71    (note)    clock tree        -1.47*     --          --         1,980**   --       --              gates_r69.rst
R72    (note)    clock tree        -0.94*     --          --         1,625**   --       --              gates_r69.rst
R73    9bba9d0*  detailed route    --         --          --         989       496      --              route_r73.rst
R74    a854e3f*  detailed route    --         --          --         2,364     1,244    --              route_r73.rst
R75    (note)    clock tree        -0.94*     --          --         1,261**   --       --              gates_r69.rst
R76    (note)    detailed route    --         --          --         1,259     829      --              route_r73.rst
R77    (note)    detailed route    --         --          --         1,259     20,689   --              route_r73.rst
R79    (note)    sign-off          -3.355     -113.5      -0.994     1,259     0        --              route_r79.rst
R80    ec21998   sign-off          -0.704     -17.16      -1.190     1,259     12       --              route_r80.rst
R80e   (note)    ECO sign-off      -5.399     -151.7      --         --        3,163    472,431         eco_r80.rst
R81    65f2d4c   sign-off          -0.704     -17.16      -1.190     1,259     12       --              route_r81.rst
R81e   (note)    ECO sign-off      -5.412     -152.7      --         --        3,058    472,431         eco_r81.rst
R82    (note)    sign-off          -1.270     -19.00      -0.030     1,259     12       --              route_r82.rst
R83    (work)    sign-off groups   -0.505     --          +0.008     1,259     2        --              route_r85.rst
R84    (work)    sign-off groups   -0.618     --          +0.018     1,259     4        --              route_r85.rst
R85    (note)    sign-off          -0.182     -0.611      +0.033     1,259     26       --              route_r85.rst
R85e   (note)    ECO clean pass 1  --         --          --         --        71       484,661         eco_r85.rst
R86    9ef977a   route_fix pass 2  --         --          --         1,259     99       --              route_r86.rst
R85f   (note)    ECO sign-off      -0.612     --          --         --        65       484,819         eco_r85.rst
R87    (note)    sign-off          -0.182     -0.611      +0.033     1,259     20       474,783         route_r87.rst
T1     (note)    sign-off groups   -0.222     -1.676      +0.026     1,259     18       --              route_r87.rst
R87e   (note)    ECO sign-off      -0.607     -12.11      --         --        56       484,799         eco_r87.rst
R88    73a9105   route_fix pass 1  --         --          --         1,259     --       --              rebuild_r88.rst
R89    (note)    sign-off          +0.147     0.000       +0.033     1,259     27       474,633         route_r89.rst
R90    328bd37   sign-off          +0.146     0.000       +0.035     1,259     4        474,633         route_r90.rst
R90e   328bd37   ECO sign-off      -0.687     -11.26      --         --        0        484,779         eco_r90.rst
R91    5f1c5f5   route_clean       --         --          --         1,259     12       --              route_r92.rst
R92    9e41172   sign-off          -0.265     -0.479      +0.020     1,507     18       475,686         route_r92.rst
R93    75676da   sign-off          -0.265     -0.479      +0.020     1,507     18       475,686         route_r92.rst
R93e   40fc5bf   ECO sign-off      -1.022     -3.863      --         --        0        486,055         eco_r93.rst
T2     (note)    ECO slack check   -1.031     -4.145      -0.642     --        15       --              route_r94.rst
R94    8be5918   sign-off groups   -0.081     -0.081      +0.025     1,507     --       --              route_r94.rst
R95    9367218   sign-off          +0.060     0.000       +0.023     1,507     0        475,989         route_r94.rst
R95e   e2a4cf3   ECO sign-off      -0.197     -0.232      +0.029     --        0        487,091         eco_r95.rst
R96    (note)    sign-off          +0.054     0.000       +0.022     1,507     0        476,054         route_r96.rst
R97    2930c5f   sign-off          +0.072     0.000       +0.021     1,507     0        475,943         route_r96.rst
R96e   (note)    ECO sign-off      -0.237     -0.311      +0.033     --        0        487,335         eco_r97.rst
R97e   2930c5f   ECO sign-off      -0.261     -0.322      +0.029     --        0        486,970         eco_r97.rst
R98    39df369   sign-off          -0.856     -4.599      +0.044     1,259     0        475,225         route_r98.rst
R99    (note)    sign-off          +0.126     0.000       +0.045     1,259     0        475,250         route_r98.rst
R100   78c9509   sign-off          +0.149     0.000       +0.044     1,259     0        475,780         route_r98.rst
R100e  78c9509   ECO sign-off      -0.028     -0.124      +0.027     --        0        486,868         eco_r100.rst
=====  ========  ================  =========  ==========  =========  ========  =======  ==============  ======================

R1 is the first placement, before the SRAM-side registers were fixed beside
their pins. R2 is the CI path from a clean folder. R3 is the placement
stage with those registers fixed (``build/pd2``), whose resize and detailed
placement steps were run again after the registers were released for
legalization. R4 is ``make place`` from a clean checkout of the committed
flow, which repeated R3 exactly.

Runs marked with an asterisk were made from the working tree that became
that commit (R5 with the add registers fixed in the middle band, which the
commit removed again; R9 with a core 250 um taller, set on the command line
only). R7 is timed with propagated clocks on placement parasitics, with the
worst hold of both corners. R8 and R9 were stopped while their overflow no
longer fell, R8 after 13 minutes with 15,857 overflowing routing cells and
R9 in its third round with 8,984. R10 to R13 place the second floorplan,
and their overflow is that of a trial global route without the clock nets.
R10, R11 and R13 differ from commit 47c160d in the settings that the
record gives. R14 and R15 ran their clock-tree and global-route stages
from 47c160d's placement with f16fddf's route settings (R15 with one
detailed-route iteration), and R14 was stopped in its second detailed-route
iteration. Their hold figure is the global-route stage's repair result,
and the DRC figure is the detailed router's violation count. R16 to R22
route R14's clock-tree database again with other capacities and clock
layers, by ``scripts/capacity_route.tcl`` at one thread (R16 and R17 at
four), and their overflow is the count of overflowing routing cells in the
router's report after 25 extra iterations (R20 and R22: overflowing
tracks at the end). R24 places with a density of 0.50 and the north
band's blockage at 70%, at three threads, and its overflow is that of a
trial global route without the clock nets, as for R10 to R13. R23 is
``make signoff`` from a clean clone at 12 threads; its slack and hold are
the sign-off command's (hold at the worst corner, typical), its DRC
figure is the detailed router's count after four iterations, and its cell
area is the sign-off figure of the final netlist, repair buffers, diodes
and clock trees included. R25 continues R23's detailed routing by hand, and R26 is ``make signoff``
with the route_repair stage on R23's build folder. R15's
slack is the sign-off command's, with parasitics extracted from its
unfinished routing. R27 to R29, R31 and R32 (and R34 to R44, below) are the gate runs of the datapath rebuilt
by position, to the clock tree, from clean clones at eight (R27) and six
threads; their slack and hold (marked ``*``) are at the slow corner with
propagated clocks on placement parasitics, and their overflow (``**``) is
that of the global route of the clock-tree database after 20 extra
iterations at the gate's capacity reductions (R27's with its tree rebuilt
without the clock nets' wide-spacing rule). R30 is the kit-update ECO on R26's final
database at four threads (``make eco`` and ``make eco-signoff``); its
figures are the ECO sign-off's with the updated rules (hold at the worst
corner, slow), and its DRC figure is the detailed router's count after
the ECO's one iteration. R33 repeats it at six threads with the
extraction in a session of its own and six router iterations; its DRC
figure is the router's count after the sixth, and its hold figure is the
fast corner's (the slow corner's hold and the setup TNS were not
recorded, see its record, section 7).

R34 to R44 are gate runs of the upper row's free columns and buffer pairs
(``gates_r34.rst``), each from the synthesis of the present RTL to the
clock tree, at the threads and settings that the record gives (R42 and
R43 from working trees whose settings became the defaults of the next
commit, marked "(note)"). Their slack (``*``) is the clock-tree stage's own report at the slow corner with
propagated clocks, before the post-tree repair, and their overflow
(``**``) is that of ``scripts/gate_report.sh``, the global route of the
clock-tree database after 20 extra iterations at the gate's capacity
reductions. Their hold is not given: the stage's report precedes hold
repair.

R45 to R68 (``gates_r45.rst``) are gate runs of the window value chain,
the band heights and the unit anchors, made and judged as R34 to R44
(R59 from a clean clone of the commit that took R54's settings as defaults;
R60 to R62 build R59's clock tree again with one option each; R63 and
R64 (``*``) set ADE_BAND_KEEP on make's command line; R65 and R66 open
the upper channels to the placer, and R67 and R68 run the second global
placement in the timing mode, in working trees; R67 stopped in global
placement);
R46, R47 and R52 ran from working trees that the record describes (the
note). Their slack (``*``) is the clock-tree stage's own report before
the post-tree repair; the record gives the slack after it as well.

R69 to R72 and R75 (``gates_r69.rst``) are gate runs of the set buffers' clock
gates by byte and of the placer's routability mode, made and judged as
R45 to R68 in clones of 62a55d1 with the change that the record gives
(the note); their slack (``*``) is the clock-tree stage's own report
before the post-tree repair.

R73, R74, R76 and R77 (``route_r73.rst``) route the clock-tree databases
of R59, R69 and R75 (R77: R76's global route again, with the router's
via-in-pin layers at met3 and met4) with the global route's overflow left (ADE_ROUTE_OVERFLOW),
at 8 threads; the commit (``*``) is that of the database, with the route
settings of 6e87049 (R76: a clone of 6e87049 with the lower row raised,
the note). Their overflow is the route stage's own global route (30
iterations), and their DRC figure the detailed router's count after its
last iteration at the record: none had finished (R74, R73 and R77 were
stopped after their 21st, 30th and 3rd iterations).

R79 (``route_r79.rst``) routes R75's database in a clone of this
record's commit (the note) with the turned SRAMs' face repair, to the
router's end and the route_clean stage; its DRC figure is the router's
count after route_clean, its slack and hold the sign-off's at slow and
typical.

R80 (``route_r80.rst``) rebuilds the block from synthesis at ec21998 in
a new build folder, with the repair after global routing, antenna
diodes and the face runs checked against other nets; its overflow is
the global route's first call, its DRC figure the router's count after
route_clean's second pass, its slack the sign-off's at slow (hold at
slow). R80e is the kit-update ECO on R80's final database at the
commit of its record (``eco_r80.rst``), with its router held to nine
iterations; its DRC figure is the router's count.

R81 (``route_r81.rst``) reruns R80's route_repair, route_clean and final
stages at 65f2d4c with the met3 row exits of ``flow/face_rows.tcl``; its
DRC figure is the router's count after route_clean's second pass, which
the face passes after it reduce to sign-off's two router-check markers.
R81e is the kit-update ECO on R81's final database at the commit of its
record (``eco_r81.rst``), its router held to nine iterations; its DRC
figure is the router's count.
R82 (``route_r82.rst``) reruns route_clean and final at the commit of
its record with the detoured clock nets routed again; its figures are
read as R81's.
R83 to R85 (``route_r85.rst``) add the route_fix stage after
route_clean, in three rounds; R83 and R84 ran from working versions of
``eco/eco.tcl`` that lacked the later rounds' changes, which the record
lists, and R85 from the record's commit. R83 and R84 were judged by the sign-off groups
that the stage changes (slack, routing, antenna, parasitics, clocks,
electrical) without a record, R85 by a full sign-off. Their DRC figure
is the router's count at the end of the stage's own round (R83, R84) or
of route_clean's second pass after it (R85). R85e is the kit-update ECO
on R85's final database at the commit of its record (``eco_r85.rst``),
whose second route_clean pass did not finish; its DRC figure is the
router's count after the first pass, its area that pass's database's.
R86 (``route_r86.rst``) reruns route_fix on R82's route_clean database
with clock-sink buffers, a 40% slew margin, slew repair after hold and
the finishing rounds; its router stopped with DRT-0206 in the second
route_clean pass, and its DRC figure is that pass's count at its last
iteration; it wrote no database. R85f is the kit-update ECO on a copy
of R85's final database run again to its views and sign-off (section 4
of ``eco_r85.rst``, the commit of that record); its slack is the ECO
sign-off's at slow with the updated kit, its hold is a dash because the
record gives no worst hold slack (every hold item passes), its
DRC figure the router's count after the second pass held to 20
iterations, its area the ECO database's standard-cell area.
R87 (``route_r87.rst``) reruns route_fix with R85's recipe, which gave
R85's round again, and adds the route_edit stage's four face joins; its
DRC figure is the router's report after route_clean's second pass, its
area the sign-off's. T1 is a sandbox trial in the same record: a second
route_fix round with local clock buffers on R87's edited route, judged
by the sign-off groups that it changes (no record). R87e is the
kit-update ECO on R87's final database from ``make`` in ``build``
(``eco_r87.rst``), its route_clean passes held to 16 router iterations;
its slack is the ECO sign-off's at slow with the updated kit, its hold a
dash as for R85f, its DRC figure the router's report after
the second pass, its area the ECO database's standard-cell area.
R88 (``rebuild_r88.rst``) is ``make NUM_CORES=8 final`` from an empty
build folder on a new machine at commit 73a9105: every stage through
route_clean gave the earlier runs' figures, the route_fix round parted
from R85's at its setup repair, and its first route_clean pass stopped
with DRT-1231 in its router's first iteration; it has no database, and
its overflow is the global route's.
R89 (``route_r89.rst``) is the route_fix stage on the same machine with
the rerun of a pass after DRT-1231 (commit b630cc3), its second pass held
to 16 router iterations and run again alone after a DRT-0206 stop, and
the route_edit stage's face joins laid by rule (commit 1b111d6); its DRC
figure is the router's report after the second pass, its area the
sign-off's. R90 (``route_r90.rst``) is ``make NUM_CORES=8 route-fix``
and ``final`` at commit 328bd37, whose second pass leaves the report's
markers at the SRAM faces to the face passes; same columns. R90e is the
kit-update ECO on R90's final database from ``make`` in ``build``
(``eco_r90.rst``); its slack and TNS are the ECO sign-off's at slow with
the updated kit, its hold a dash as for R85f, its DRC figure the
router's report after the second pass, its area the ECO database's
standard-cell area.
R91 (``route_r92.rst``) is ``make NUM_CORES=8 final`` at commit 5f1c5f5
from an empty build folder on a third machine, stopped by hand in its
route_fix stage; its DRC figure is the router's report after
route_clean's second pass. R92 (same record) is the same chain with the
COEF window mend of the RTL (commit 133b149), the route_repair stage's
rerun after DRT-1231 (commit b5b14b9) and the route_edit stage's reroute
of net20764 (commit 9e41172), through sign-off; its overflow is the
global route's, its DRC figure the router's report after the route_fix
stage's second pass (sign-off's DRC found 4 markers). R93 (same record)
is R92's route_fix database through the route_edit stage again with the
notch repair (commit 75676da), the final stage and sign-off, which finds
no DRC marker.
R93e is the kit-update ECO on R93's final database from ``make`` in
``build`` with the round's router held to three iterations
(``eco_r93.rst``); same columns as R90e.

T2 (``route_r94.rst``) is the kit-update ECO on R93's final database
with the first form of the round's guards, in a clone of its own; its
slack, TNS and hold column are sign-off's slack check at slow (the hold
column its worst hold or removal item, removal in shift), its DRC figure
the round's router report after its 20 iterations. R94 (same record) is
R93's route_fix database through the route_trim stage with sizing alone,
route_edit and final, with sign-off's slack, antenna and clock checks
alone. R95 (same record) is the same with the route_trim stage's own
moves and capture clock buffers, through sign-off; its DRC figure is
sign-off's. R95e (``eco_r95.rst``) is the kit-update ECO on R95's final
database by ``make eco-trim`` in ``build``; same columns as R90e, its
DRC figure sign-off's, its hold sign-off's.
R96 (``route_r96.rst``) is R93's route_fix database through the
route_trim stage with the first three clock edits of
``eco/port_skew.tcl`` (a form of the script before commit 2930c5f, not
committed), route_edit and final, through sign-off; its database was
replaced by R97's. R97 (same record) is the same with the four delay
buffers of edit 4 taken out as well, the script as at commit 2930c5f;
DRC figures sign-off's, area the sign-off's cell area. R96e and R97e
(``eco_r97.rst``) are the kit-update ECO on R96's and R97's final
databases by ``make eco-trim`` in ``build``; same columns as R95e. R96e's
sign-off ran on copies of its databases, not recorded, with R95's
frozen list (section 6 of its record).

R98 (``route_r98.rst``) is the chain of the RTL before the COEF window
mend, whose databases through route_clean are R91's and whose route_fix
database is R90's byte for byte, through the route_trim stage with the
mend laid as a functional patch (commit 39df369), route_edit, final and
sign-off; its overflow is R91's global route, its DRC figure sign-off's,
its area the sign-off's cell area. R99 (same record) is the same with
the patch's nets estimated and repaired (the change of commit 78c9509
without its scan-chain part), R100 (same record) the same at commit
78c9509, with one patch flip-flop in each core scan chain; same columns.
R100e (``eco_r100.rst``) is the kit-update ECO on R100's final database
by ``make eco-trim`` in ``build``; same columns as R95e.

The hand-off views of R26 (``handoff_r26.rst``) were written by ``make
handoff`` from copies of R26's final database, netlist and GDS, and are
no run of their own in the table.
