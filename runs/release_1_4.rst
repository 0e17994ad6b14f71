Release 1.4: the square slot
============================

Release 1.4 adds the level ``gme_square``: the block in the square slot of
224 x 224 um that the next chip gives it, with the pixel stream from the
south, the frame-store read port from the west and the match stream to the
north. The function is Release 1.2's (the revision's RTL, q = 0 included) at
1.1 GHz, with the 1.1 GHz part's corners, uncertainties, port budgets, modes,
scan chains, clock gating and spare contents. Its configuration is
signoff/gme_square.toml, which includes the locked limits
signoff/gme_square.limits.toml. ``make PART=square gds`` builds it and
``make PART=square release`` signs it off.

The derivative's run is ``release_1_4``, commit 905a5b6. Every
figure below is from that layout (final DEF md5 ``9281eaa5d0744544f6400da748729113``, the same in
the working build and in the release run) unless a line names another run.

.. image:: release_1_4_units.png
   :width: 480

The RTL is Release 1.2's
------------------------

The derivative has no RTL change. square/design.json lists the revision's
files (rtl/ with eco/ratio_off.patch, built by ``make eco-rtl``), the clock
of 0.909 ns, the flow configuration flow/config_square.mk and the functional
constraints of the 1.1 GHz part; its bench runs are the grade's twelve
(``resetsaxi`` among them). The record of RTL changes after freeze and the
design review table get no RTL row.

Floorplan
---------

.. image:: release_1_4_floorplan.png
   :width: 360

The slot fixes the outline: core 219.672 x 219.510 um (4,068 sites, 813
rows, 48,220.2 um2), die 223.992 x 223.830 um (50,136.1 um2). The nine RAMs
take 19,016.3 um2 (39.4%), and the synthesised netlist 8,560.1 um2, so the
floorplan starts at 57.19% (the part's floorplan check holds it to at most
57.5%, with the core, an aspect of 1.00 and the pin sides). The derivation
and the pin table are in the specification, section Floorplan of the square
slot. Arrangement A, columns, is kept (lower left corners, die coordinates):

=================  ====  ====================  ==========================
RAM                Or.   x, y (um)             Pins face
=================  ====  ====================  ==========================
``u_line_ram0``    MY    2.160, 2.160          front-end channel (east)
``u_line_ram1``    MY    2.160, 88.512         front-end channel (east)
``u_line_ram2``    R0    83.376, 2.160         front-end channel (west)
``u_score_ram``    MY    83.376, 88.512        suppression and lanes
``u_patch_ram``    R0    83.376, 174.864       fetch band, read port
``u_desc_ram0``    R0    188.544, 2.160        lanes (west)
``u_desc_ram1``    R0    188.544, 88.512       lanes (west)
``u_pos_ram0``     MY    181.104, 179.664      match output (east)
``u_pos_ram1``     R0    213.456, 179.664      match output (west)
=================  ====  ====================  ==========================

The channels in front of the pin edges are 47.97 um (front end), 71.92 um
(suppression and lanes), 81.22 um (fetch band, from the patch RAM to the
read port) and 23.99 um (match output). Stacked RAMs stand 2.35 um apart,
and the slivers are blocked. The pin script put the south group (31 pins,
M5) from x 69.13 to 72.01 um, centred on the 340 registers of ``u_pixel_in``,
the read port (308 pins, M4) from y 184.33 to 213.80 um, held 10 um from the
north-west corner (its registers' mean is at y 210.0 um), and the match stream
(67 pins, M5) from x 166.19 to 172.52 um. doc/lef_pins_square.txt is the
derivative's pin list, written from its LEF abstract; ``make PART=square
check-pins`` compares all 446 shapes of its 408 pins with it.

The chip's bump rule on this outline gives 25 ``VDD`` and 16 ``VSS`` feed
points (``scripts/power_sources.py`` on the floorplan's DEF, under [power] in
signoff/gme_square.toml).

Two arrangements compared
-------------------------

Both arrangements of the plan were built from the same netlist with the same
flow (``make PART=square`` and ``make PART=square ARRANGEMENT=rows``, each in
its own folder) through global route, and both were then routed. Arrangement
A first had its patch RAM at the west edge; the review of the floorplan
found that this left the fetch logic a closed pocket of about 714 um2
against 766.5 um2 of ``u_patch_fetch`` (design review S1), so the patch RAM
moved over the score RAM before the first placement. A's stacked RAMs first
abutted: its first route stopped with 5 markers at the abutting corners
(y 86.16 um) and an extraction fault on the short there, so the stacks got
their 2.35 um gaps (commit 417a32d), and the figures below are from that
layout. Worst setup slack at SS by unit, from the flow's timer
(``make PART=square stage-slack``; placement with ideal clocks and estimated
wires, global route with the tree and the global routes; ps):

=================================  =========  =========  =========  =========
Unit                               A, place   B, place   A, global  B, global
                                                         route      route
=================================  =========  =========  =========  =========
score_pipe stage 1                     −11.3      −10.8      +19.6      +25.5
score_pipe stage 2                     +27.8      +17.2      +28.7      +26.8
score_pipe stage 3                      −8.1       +8.9      +35.1      +28.4
score_pipe stage 4                      +2.6      +19.7      +38.6      +31.3
nms                                    +33.6     +103.5      +78.6      +76.6
grid_select                            +68.0      +21.6      +28.5      +32.1
patch_fetch                            +52.8      +43.2      +32.9      +31.3
descriptor                             +89.0     +103.4      +44.6      +71.8
matcher broadcast (lane counts)        +31.4      −16.8      +31.9      +26.4
lanes distance                         −35.5      −34.0      +45.0       +4.2
lanes best and second loop            +110.9      +15.4     +158.8     +115.8
match_out                              +83.8      +40.1      +41.5      +91.6
line_buffer                            +50.1      −54.2      +87.6      +67.7
ports, inputs                          +87.5     +116.4      +21.3      +82.1
=================================  =========  =========  =========  =========

=======================================  ====================  ====================
Figure                                   A: columns            B: rows
=======================================  ====================  ====================
worst setup at placement (ideal clocks)  −35.5 ps              −54.2 ps
worst setup at global route, SS          +19.6 ps              +4.2 ps
worst hold at global route, FF           +9.9 ps               +3.4 ps
global-route overflow (gcells)           1                     8
global-route wire length                 653.3 mm              701.1 mm
repair buffers, hold buffers (tree)      693, 388              569, 289
utilization after global route           61.5%                 61.6%
router markers after detailed route      0                     4
sign-off setup at SS, routed             +30.5 ps              +36.2 ps
sign-off hold at FF, routed              +9.1 ps               +9.3 ps
sign-off clock skew at SS, routed        52.3 ps               70.1 ps
routed wire length                       534.7 mm              582.1 mm
IR drop, routed (VDD, VSS)               1.36%, 1.60%          1.64%, 1.89%
spare groups, flops                      126, 32               120, 30
=======================================  ====================  ====================

The routed figures of A are from its first sign-off run, those of B from
``signoff run signoff/gme_square.toml --only ir,slack,clocks,routing -D
variant=square_rows`` (run ``sq_rows_routed``). Routed, B ends with 5.7 ps more
setup slack than A, but its clock skew of 70.1 ps misses the 58.2 ps bar, its
wires are 9% longer and its ``VSS`` drop is 0.29 points higher, at the score
RAM in the south-east corner. B also pays for its crossings. ``u_line_ram2`` faces away from the front-end
channel, so the line buffer's paths (the assembly register writes all three
line RAMs) miss by 54.2 ps at placement, and the lanes' counts behind the
broadcast have 48 ps less and their best and second loop 95 ps less than in
A, since the lanes spill out of the north row into the middle band (design
review S2, S4). Its router markers
are spacing between the obstructions of ``u_line_ram1`` and ``u_line_ram2``,
which stand back to back 14 nm apart. Its global routes are 7% longer, and
its tightest global-route area is in the lanes' channel at (117, 140) um. A is kept; B stays a
trial, whose pictures follow.

.. image:: release_1_4_rows_units.png
   :width: 360

The global-route congestion of A and of B (``make PART=square
picture-congestion``: each gcell's share of the tracks of M2 to M7, white
below 30%, red from 90%):

.. image:: release_1_4_congestion.png
   :width: 360

.. image:: release_1_4_rows_congestion.png
   :width: 360

IR drop at the first placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's IR check was run on A's first placement (``signoff run
signoff/gme_square.toml --only ir -D stage=3_place``, run
``ir_place_columns``) and could not judge it: the check takes its currents
from the power check, which extracts the routed wires first, and it ended
in error with "extraction found no routed net". It was therefore run on the
first routed layout of each arrangement, before the arrangement was chosen.
A reads 1.36% on ``VDD`` and 1.60% on ``VSS``, the worst ``VSS`` point at
``u_line_ram0`` in the south-west corner, which the review had named (S3); the
descriptor RAMs in the east strip are not the worst. Both rails keep more
than 1.4 points of margin, so the RAMs stay in the strips.

Clock tree
----------

.. image:: release_1_4_clock.png
   :width: 480

The tree is rooted at the ``clk`` pin on the south edge and runs north; it
holds 894 buffers and 274 gates. ``make PART=square clock-report`` (the
flow's timer, late at SS and early at FF, with the derates) reads the
registers from 268.6 to 327.7 ps at SS, the ungated branch (68 registers) from
274.3 to 282.2 ps, and the 32 spare flops from 268.6 to 285.5 ps. Sign-off
reads 52.3 ps of skew, within the 58.2 ps bar, so the derivative has no
delay buffers on its ungated branches (design review D5); its flow
configuration does not set ``UNGATED_DELAY_BUFFER``.

Spare flops in the tree
~~~~~~~~~~~~~~~~~~~~~~~

The spare groups stand on a 14.4 um grid centred on the core (15 by 15
points, 126 outside the RAMs): 2,174 cells and 231.6 um2 with 126 ties. The
32 spare flops are placed after global placement at their groups' grid
points, each with the data input on a tie of its own and the clock pin on the
clock net, so the tree takes them in (flow/spare_flops.tcl); the rest of each
group goes in after routing. Their cost is 9 of the tree's 894 buffers and
0.042 mW of the 5.053 mW workload power at TT, the same in idle, where it is
8% of the 0.534 mW. The idle figure stays within its bar (10.6% against
15%), so they stay clocked. A revision that uses one changes its data wiring
alone.

Changes and trials
------------------

=====================================  ===================================  ==========================================
Change                                 Cause                                Gain
=====================================  ===================================  ==========================================
patch RAM of A over the score RAM      review S1: closed fetch pocket of    fetch band of about 80 x 50 um open to
                                       714 um2 against 766.5 um2            the front-end channel; patch_fetch
                                                                            +39.1 ps, descriptor +61.1 ps at sign-off
2.35 um gaps between stacked RAMs      run ``sq_first_route``: 5 router     0 markers; sign-off routing passes
                                       markers and an extraction fault
                                       at abutting corners
pin rows kept off RAM-fronted          review S6                            the read port sits above ``u_line_ram1``
stretches                                                                   (y 184.3 to 213.8 um)
spare flops in the clock tree          the plan; a revision's flop needs    9 tree buffers and 0.042 mW; skew 52.3 ps
                                       no clock wiring                      and idle 10.6% within their bars
clock report counts clocked spare      review S5                            the report that rules on delay buffers
flops                                                                       sees all 17,840 registers
=====================================  ===================================  ==========================================

Every stage of the 1.1 GHz part's flow ran in the new outline: scan swap
and stitching by location (8 chains of 2,226 flops), the tree with its
post-tree repair at SS and FF, global and detailed routing on M2 to M7, and
the scripted repair on the routed database (flow/route_eco.tcl: hold on the
extracted wires in the functional mode, scan shift and the functional mode
again, then the spares), which added one hold buffer, in scan shift. The
trials that did not become the layout were the first route of A with
abutting RAMs (``sq_first_route``), arrangement B (``sq_rows_grt``,
``sq_rows_routed``), the IR check at placement (``ir_place_columns``) and one
broadcast copy (``sq_copies1``).

Register copies
---------------

The broadcast register's two copies are the RTL's (``BROADCAST_COPIES``).
The trial ``sq_copies1`` is commit 905a5b6 with one copy, in a scratch copy,
laid out to global route. ``make PART=square copies-report`` gives each copy's
loads and worst setup slack at SS, and ``make PART=square stage-slack`` the
lanes' counts behind them (flow's timer; the routed column is the final
layout's extracted wires and tree):

=====================  =======  ==============  ==============  ============  ====================
Copies                 Loads    Placed (ps)     Global route    Routed (ps)   Lane counts, placed
                                                (ps)                          / global route (ps)
=====================  =======  ==============  ==============  ============  ====================
1 (``sq_copies1``)     13       +21.1           +47.8           not routed    +0.3 / +33.9
2 (``release_1_4``)    7, 6     +31.4, +55.9    +52.9, +46.9    +41.8, +47.4  +31.4 / +31.9
=====================  =======  ==============  ==============  ============  ====================

One copy of 13 loads leaves the lanes' counts at +0.3 ps at placement and
the lanes' best and second loop at −20.5 ps; repair recovers both by global
route (+33.9 ps, +145 ps). Two copies meet at placement with 31 ps to spare
and need no repair there, so the RTL's two copies stay and no RTL change is
called for. The registers behind the enables of the line buffer's, window's
and scoring pipeline's clock gates drive at most six loads
(``u_pixel_in.pix_valid``); the least enable slack is +123.8 ps at placement
and +235.6 ps routed (``u_window.u_window_y_gate``, behind a gate of one load),
so none is copied.

By unit, beside Release 1.2
---------------------------

Worst setup slack at SS from sign-off's timing table (``scripts/unit_slack.py``
on the derivative's first sign-off run, whose layout the release rebuilt byte
for byte, and on a ``--only slack`` run of Release 1.2's routed revision), and
cells, SLVT share and area from each final netlist (``scripts/unit_cells.py``):

=================================  =========  =========  =========
Unit                               Endpoints  1.2 (ps)   square
                                                          (ps)
=================================  =========  =========  =========
window                                   742     +185.4     +242.2
score_pipe stage 1                       278      +36.1      +30.5
score_pipe stage 2                       396      +32.2      +39.7
score_pipe stage 3                       250      +38.2      +53.3
score_pipe stage 4                        66      +44.0      +51.5
score_pipe other                           8     +372.6     +342.5
nms                                    2,052     +156.2     +119.7
grid_select                            2,243      +85.3      +48.7
keypoint_queue                         1,796     +182.6     +167.1
patch_fetch                            1,597      +60.4      +39.1
descriptor                             2,161     +110.0      +61.1
matcher broadcast (lane counts)        1,248      +52.9      +48.1
lanes distance                           234      +46.1      +52.2
lanes best and second loop               676     +136.9     +151.0
lanes shadow and active               13,308     +184.9     +198.2
lanes clock gates                         52     +221.8     +267.3
matcher broadcast registers            1,544     +212.8     +312.3
matcher control                        1,007      +50.3      +78.5
match_out                                447      +53.6      +68.9
pixel_in                                 668     +143.2     +176.3
line_buffer                            4,248     +124.9     +117.9
frame_table                              460     +276.5     +221.4
rams                                   1,928     +150.9     +138.9
top clock gates                            2     +189.6     +209.6
top registers                             51     +411.2     +508.0
ports: inputs                            323      +94.8      +33.3
ports: outputs                           104     +201.5     +121.2
=================================  =========  =========  =========

=============================  ======  ======  ======  ======  ========  ========
Unit                           Cells,  Cells,  SLVT,   SLVT,   Area,     Area,
                               1.2     square  1.2     square  1.2       square
                                                               (um2)     (um2)
=============================  ======  ======  ======  ======  ========  ========
u_matcher lanes                 19764   18811    5.7%    2.0%    4453.2    4387.0
u_line_buffer                    3673    3660    2.9%    3.1%     945.7     942.8
u_patch_fetch                    5056    5203    2.2%    1.5%     766.5     783.7
u_score_pipe                     5926    5795   27.5%   25.2%     777.7     766.4
u_descriptor                     2983    3084    1.3%    1.5%     582.3     588.0
u_matcher                        2389    2277    8.0%    6.9%     577.1     571.2
u_grid_select                    2545    2600    5.8%    4.6%     564.1     567.2
u_nms                            2034    2025    0.9%    1.6%     475.5     473.5
u_keypoint_queue                 1079    1152    0.0%    0.0%     345.0     348.8
spare cells                      2019    2206    0.0%    0.0%     215.2     233.0
u_pixel_in                        930     964    0.6%    0.6%     172.5     174.5
u_window                          732     733    4.4%    1.1%     155.5     155.3
clock tree                       1090     881   99.2%   99.0%     176.3     148.1
u_match_out                       787     810   10.4%    1.0%     136.5     138.3
output ports and the rest        1348    1209    1.3%    2.3%     111.6     120.9
ram inputs                       1943    1672    0.5%    1.1%     124.8     104.2
u_frame_table                     423     455    0.0%    0.2%      98.7     101.5
top registers                      91      86    1.1%    0.0%      15.6      15.2
u_describe_gate                    21      21   33.3%   23.8%       2.4       2.1
u_front_gate                       14      11   28.6%    9.1%       1.4       1.2
u_output_gate                      10       9   40.0%   33.3%       1.0       0.9
u_match_gate                        4       2   50.0%  100.0%       0.6       0.5
all                             54861   53666    8.4%    6.2%   10698.9   10624.5
=============================  ======  ======  ======  ======  ========  ========

The square slot cost nothing in timing that the bars see: the Harris stages
are within 6 ps of Release 1.2's and the lanes within 5 ps, since the lanes
stand in one column next to their RAMs. What it cost is in the units whose logic
now stands farther from its partners: grid selection (−36.6 ps), the
descriptor (−48.9 ps) and the read port's inputs (−61.5 ps), whose pins are
at the north-west corner and whose logic spreads over the fetch band. The
lanes used 953 fewer cells and a third of their SLVT; the whole block has
1,195 fewer cells, 6.2% SLVT against 8.4%, and 74.4 um2 less area.

Bars
----

=========================================  ==========================  ================================
Figure                                     Bar                         ``release_1_4``
=========================================  ==========================  ================================
setup, sign-off slack at SS                at least +10 ps             +30.5 ps
hold at SS and FF                          positive                    +26.1 ps SS, +9.1 ps FF
stage balance at SS                        every stage at least 55%    87.8% to 90.5% of 909 ps
                                           of 909 ps
SLVT share                                 at most 32% of cells        6.2% of 53,666
hold buffers                               at most 2,000               1,066
clock latency at SS                        at most 320 ps              286.0 ps
clock skew at SS                           at most 58.2 ps             52.3 ps
standard-cell power, workload at TT        at most 5.18 mW             5.053 mW
idle                                       at most 15% of that         0.534 mW, 10.6%
standard-cell area, spares apart           at most 10,800 um2          10,392.9 um2 (spares 231.6)
static IR drop                             at most 3% a rail           1.36% VDD, 1.60% VSS (estimate)
die area                                   at most 50,176 um2          50,136.1 um2
pixel rate                                 at least 0.905              0.997
=========================================  ==========================  ================================

Every bar is met on the first routed layout of A; none is pending. Power,
idle and IR rest on the RAMs' typical views and the given RAM powers, so they
are estimates.

Worst paths
-----------

.. code-block:: text

   SS setup  +30.5 ps  u_window.window_column[1][4][0]/QN -> u_score_pipe.u_harris.stage1_column_xy_sum[10]/D
   SS hold   +26.1 ps  u_window.window_column[3][4][1]/QN -> u_window.window_column[4][5][3]/SI
   FF hold    +9.1 ps  u_matcher.broadcast[0].complement[60]/QN -> u_matcher.broadcast[0].complement[159]/SI

Release run
-----------

On a clean checkout of commit 905a5b6, with the installed tools alone and the
locked limits beside it, ``make PART=square gds`` built the derivative from
the RTL patch to its GDS in 100 s; its final DEF is byte for byte that of the
working build (md5 ``9281eaa5d0744544f6400da748729113``). ``make PART=square
release`` ran ``signoff run signoff/gme_square.toml -j 12 --release`` and then
every own check, and exited 0 after 3,417 s (56 minutes 57 seconds), while
the released parts' rebuild below shared the machine:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 21 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  design       14 of 14 items passed, 44 s
   PASS  crossings    2 of 2 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 138 s
   PASS  parasitics   3 of 3 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  corners      11 of 11 items passed, 145 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  bench        15 of 15 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 215 s
   PASS  macros       15 of 15 items passed, 226 s
   PASS  lvs          7 of 7 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 527 s
   PASS  constrained  19 of 19 items passed, 528 s
   PASS  clocks       10 of 10 items passed, 528 s
   PASS  sdc          20 of 20 items passed, 529 s
   PASS  routing      6 of 6 items passed, 868 s
   PASS  rtl          7 of 7 items passed, 902 s
   PASS  power        3 of 3 items passed, 1392 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  mutants      2 of 2 items passed, 1993 s
   PASS  gatesim      24 of 24 items passed, 3180 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme_square: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   
   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 10 ps on the pessimistic side
   PIN CHECK PASS: the outline and all 446 shapes of 408 pins equal doc/lef_pins_square.txt
   spare flops, outside the chains: 32
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 6.2% of 53666 cells, limit 32%
   IDLE POWER PASS: idle 0.534 mW is 10.6% of the workload's 5.053 mW, limit 15%
   RAM ENABLES DONE
   floorplan check: all passed
   floor 500.0 ps (55% of 909.0 ps): 0 of 4 stages below

The report marks the run as a release (``"release": true``, nothing left
unrun). equiv and rtl proved the derivative's netlist, clocked spare flops
included, against the patched RTL. Mutants: 26 of 30 over all modules and 17
of 20 in control logic, from the twelve runs of square/design.json, with the
same seven survivors as Release 1.2; coverage 1,252 of 1,252 lines and 533 of
534 branches. The gate-level simulations passed from all four starts on the
synthesised and the final netlist. signoff/pending holds no row, and
``record`` compared the run with the rows that ``make PART=square record``
wrote (commit 905a5b6).

The released parts still build
------------------------------

On a clean checkout of commit 905a5b6 (the derivative's release commit),
``make gds`` rebuilt the 1.1 GHz
part's base and revision in 136 s and ``make PART=1g2 gds`` the grade in
142 s, and
their DEFs are byte for byte those of runs ``base_1_2``, ``release_1_2`` and
``release_1_3``:

.. code-block:: text

   deb63833aeac783308b297ebc33af16c  build/flow/results/asap7/gme/base/6_final.def
   5596975473b367b32299c70912e0ba9b  build/flow/results/asap7/gme/eco/6_final.def
   73ade5eee10f1db3d762bea457896b34  build/flow/results/asap7/gme/1g2/6_final.def

``signoff run signoff/gme_eco.toml --only
lock,design,bench,size,frozen,placement,macros,routing,goals`` then read the
revision, with ``frozen`` judging it against the base (338 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  design       14 of 14 items passed, 38 s
   PASS  bench        15 of 15 items passed, 113 s
   PASS  frozen       13 of 13 items passed, 115 s
   PASS  routing      6 of 6 items passed, 333 s
   PASS  macros       15 of 15 items passed, 335 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL gme (not signed off): 9 passed; not run: coverage, mutants, ...

The commits after 905a5b6 change documents and the way key files are
written (commit ade97f5). On a clean checkout of commit ade97f5, ``make gds``,
``make PART=1g2 gds`` and ``make PART=square gds`` built all four layouts in
332 s, and the four DEFs are again those above and the derivative's
(``9281eaa5d0744544f6400da748729113``).

Landing checks
--------------

On a clean clone of commit ade97f5, with an empty HOME and the locked limits
beside it, ``.ci/run`` passed 28 of 28 steps in 684 s. The function step of the
grade (lock, design, bench, coverage and mutants on the changed RTL) took
369 s, the 1.1 GHz part's 77 s and the square slot's (lock, design, bench)
56 s; each part's flow through placement, its equivalence proof, floorplan
check, stage report and early checks ran side by side. The first try, on a
clean clone of commit 0a87656, failed one step, the square slot's synthesis:
the grade's chain and the square slot's both refreshed the key of the changed
RTL through the same temporary file, and one ``mv`` found it gone. Key files
are now written through a temporary file named after the shell's process.

Not checked or open
-------------------

* Sign-off's IR check cannot judge a placed design, so IR was judged on the
  first routed layouts of both arrangements, not at placement.
* The RTL changes after freeze (Release 1.1's and 1.2's) have had no second
  design review; the derivative adds none.
* DRC is sampled, LVS traces metal and vias only, and figures through the RAMs
  are estimates, as for the other parts.
* Arrangement B was not repaired after its router markers; it is a trial.
