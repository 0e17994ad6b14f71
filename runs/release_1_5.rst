Release 1.5: the 128-bit RAMs
=============================

Release 1.5 adds the level ``gme_ram128``: the block for a chip whose memory
library has no 256-word macro wider than 128 bits. Each of the six 256x256
RAMs is a pair of ``fakeram_256x128`` (``u_low``, ``u_high``) behind the part's
own wrapper, in the 1.1 GHz part's outline, on its interface edges, with every
pin inside its allowed range. The function is Release 1.2's (the revision's
RTL, q = 0 included) at 1.1 GHz with the 1.1 GHz part's corners,
uncertainties, port budgets, modes, scan chains, clock gating and spare group
contents. Its configuration is signoff/gme_ram128.toml, which includes the
locked limits signoff/gme_ram128.limits.toml. ``make PART=ram128 gds`` builds
it and ``make PART=ram128 release`` signs it off.

The part's run is ``release_1_5``, commit 471d0e4. Every figure below is from
that layout (final DEF md5 ``895a8a67ae79c4546459486e408e96eb``, the same in
the working build, in the release run and in the first release run at commit
85847f0) unless a line names another run. Figures through the RAMs,
power and IR drop rest on the RAMs' typical-only views and the given RAM
powers, so they are estimates.

.. image:: release_1_5_units.png
   :width: 480

The RTL
-------

No unit's RTL changed. ram128/design.json lists the revision's files (rtl/
with eco/ratio_off.patch, built by ``make eco-rtl``) with
``ram128/sram_256x256.v`` in place of the released wrapper: ``u_low`` takes
bits 127:0 and ``u_high`` bits 255:128, on one address, chip enable and write
enable. The bench model of the 256x128 (tb/macros/fakeram_256x128.v) returns
the old word on a write, as the 256x256's does. The bench runs are the
grade's twelve. The record of RTL changes after freeze gets no row.

Floorplan
---------

.. image:: release_1_5_floorplan.png
   :width: 480

The outline is the 1.1 GHz part's: core 286.416 x 179.010 um, die 290.736 x
183.330 um (53,300.6 um2). The fifteen macros take 19,112.1 um2 and the
synthesised netlist 8,556.0 um2 of cells, so the floorplan starts at 53.96%
(``make PART=ram128 check-floorplan`` holds it to at most 54.5%, with 1.6:1,
15 RAMs, 9 hard blockages and every flipped macro's pins on tracks). The
derivation, the pin table and the crossings are in the specification, section
Floorplan of the 128-bit RAM part. Arrangement A, stacked, is kept (lower left
corners, die coordinates):

=========================  ====  ======================  =====================
RAM                        Or.   x, y (um)               Pins face
=========================  ====  ======================  =====================
``u_line_ram0.u_low``      MY    2.160, 2.160            front end (east)
``u_line_ram0.u_high``     R180  2.160, 97.128           front end (east)
``u_line_ram1.u_low``      R0    58.848, 2.160           front end (west)
``u_line_ram1.u_high``     MX    58.848, 97.128          front end (west)
``u_line_ram2.u_low``      MY    77.952, 2.160           middle channel (east)
``u_line_ram2.u_high``     R180  77.952, 97.128          middle channel (east)
``u_score_ram.u_low``      R0    168.624, 2.160          middle channel (west)
``u_score_ram.u_high``     MX    168.624, 97.128         middle channel (west)
``u_desc_ram0.u_low``      MY    187.728, 2.160          lanes (east)
``u_desc_ram0.u_high``     R180  187.728, 97.128         lanes (east)
``u_desc_ram1.u_low``      R0    271.824, 2.160          lanes (west)
``u_desc_ram1.u_high``     MX    271.824, 97.128         lanes (west)
``u_patch_ram``            MY    115.344, 110.352        score RAM (east)
``u_pos_ram0``             MY    114.672, 2.160          middle channel (east)
``u_pos_ram1``             MY    114.672, 46.512         middle channel (east)
=========================  ====  ======================  =====================

The channels are 39.97 um (front end), 73.95 um (middle) and 67.38 um
(lanes). The patch RAM (33.25 um wide) needs 20 um in front of its pins and
20 um between its back and the line RAM 2's pins, and the score RAM's pins
face it across a shared alley of 20.03 um, which is why the middle channel is
74 um and the descriptor RAM 1 column stands flush with the east edge (the
plan's fallback, design review D6): a 60 um middle channel would leave the
patch RAM's back 6.8 um from the line RAM 2's pins. The match stream's 67
pins pass through that column's mid-height gap (y 88.524 to 94.860 um), and
the read port's 308 pins stand over the middle channel (x 116.940 to
146.412 um), both at the least pitch inside their allowed ranges
(doc/lef_pins_ram128.txt, written by ``scripts/lef_pins.py move``). ``make
PART=ram128 check-pins`` compares all 450 shapes of the 408 pins of the
abstract with it. The feed points are the 1.1 GHz part's (24 of each rail;
``scripts/power_sources.py`` on the part's floorplan gives the same list).

Density by channel at placement (``make PART=ram128 channel-density``; cells
by their centre, taps and fill apart, free area outside the RAMs' 2 um halos):

==============  ==========  ============  ============  =======  =====================================
Channel         Width (um)  Free (um2)    Cells (um2)   Density  Largest units (um2)
==============  ==========  ============  ============  =======  =====================================
front end       39.97       7,154.7       1,954.9       27.3%    line buffer 772.9, score pipe 169.1
middle          73.95       10,253.8      3,149.9       30.7%    grid select 413.0, nms 369.6
lanes           67.38       12,061.0      5,075.9       42.1%    matcher 3,258.3, descriptor 81.6
==============  ==========  ============  ============  =======  =====================================

About a third of the cells carry synthesised names without their unit, so the
units listed are those with named cells. The lanes' channel, the densest, is
at 42%, against a placement density of 0.62; the lanes did not spill into
the middle channel (picture above).

Design review before placement
-------------------------------

The floorplan section of the specification went to a reviewer who had no part
in it, with the requirements, the plan, the arrangements of flow/macros.tcl,
the pin list and the floorplan DEFs of both arrangements. Its findings are M1
to M3 in doc/design_review.rst, beside the plan's D6 to D10. The first trial
placements and one trial route of both arrangements (``r128_first``) had run
before that review, with the position RAMs back to back. Two fixes followed
before the arrangements were compared: the position RAMs stand stacked with
their pins east (M1; ``u_pos_ram0`` had faced the line RAM 2's pins across a
20.00 um alley that its keep-outs filled), and the back-to-back columns are
rounded up to keep their 2.35 um (M3). The crossings are described as the
RAM-to-register paths that they are, with their lengths (M2).

Two arrangements compared
-------------------------

Both arrangements were built from the same netlist with the same flow (``make
PART=ram128`` and ``make PART=ram128 ARRANGEMENT=across``, each in its own
folder) to the routed layout, with the final flow of this release. Worst setup
slack at SS by unit from the flow's timer (``make PART=ram128 stage-slack``;
placement with ideal clocks and estimated wires, global route with the tree
and the global routes; ps):

=================================  =========  =========  =========  =========
Unit                               A, place   B, place   A, global  B, global
                                                         route      route
=================================  =========  =========  =========  =========
score_pipe stage 1                     +17.4      −22.8      +26.6      +35.2
score_pipe stage 3                     +56.8       +9.6      +38.4      +71.8
grid_select                            +46.0      +57.3      +30.7     +132.3
patch_fetch                            +60.1      +19.5      +31.5     +120.9
descriptor                             +57.8      +65.5      +58.1     +110.3
matcher broadcast (lane counts)        −16.1      −23.3      +36.4      +77.0
lanes distance                         −74.1      −23.7      +24.7      +94.0
lanes best and second loop            +108.7     +127.6     +116.6     +136.7
match_out                               +8.3      +89.3      +47.9     +129.8
pixel_in                              +115.2      −13.0     +120.8      +28.9
line_buffer                             −9.5      +83.0      +65.4     +117.5
ports, inputs                         +117.9      +66.3      +66.9      +61.3
ports, outputs                         −15.1      +74.4      +90.7     +172.3
=================================  =========  =========  =========  =========

======================================  =====================  =====================
Figure                                  A: stacked             B: across
======================================  =====================  =====================
worst setup at global route, SS         +24.7 ps               +28.9 ps
worst hold at global route, FF          +8.7 ps                +9.0 ps
global-route overflow (gcell edges)     1                      6
global-route wire length                681.5 mm               728.4 mm
density of the lanes' channel           42.1%                  41.7%
sign-off setup at SS, routed            +39.4 ps               +45.5 ps
sign-off hold at FF, routed             +7.1 ps                +9.4 ps
sign-off clock latency at SS            312.1 ps               332.3 ps
sign-off clock skew at SS               56.8 ps                46.6 ps
standard-cell power, workload at TT     5.148 mW               5.211 mW
IR drop, routed (VDD, VSS)              1.71%, 1.57%                  1.72%, 1.57%
======================================  =====================  =====================

The routed figures of B come from ``signoff run signoff/gme_ram128.toml -D
variant=ram128_across --only slack,clocks,power,ir,routing`` (run
``r128_across_routed``, on the flow before the constraints' RAM derate was
corrected, so its RAM paths had 5% instead of 10%) and ``make PART=ram128
ARRANGEMENT=across idle-power``. B is ahead in timing at global route in most
units, since its split pairs put the line RAM 0 and 1 halves on both sides of
the front end and the descriptor halves on both sides of the lanes. It misses
two bars: its tree arrives at 332.3 ps against the 320 ps allowed, because
every column of B has a clock pin in each slot and the tree reaches twelve
single-RAM clock buffers where A's stacked pairs share six, and its
standard-cell power is 5.211 mW against 5.18 mW. Its global routes are 7%
longer and overflow on 6 gcell edges against 1. A is kept; B stays a trial.

.. image:: release_1_5_across_units.png
   :width: 360

The global-route congestion of A and of B (``make PART=ram128
picture-congestion``: each gcell's share of the tracks of M2 to M7, white
below 30%, red from 90%):

.. image:: release_1_5_congestion.png
   :width: 360

.. image:: release_1_5_across_congestion.png
   :width: 360

IR drop was judged on the first routed layout of each arrangement, since
sign-off's IR check takes its currents from routed wires (record Release 1.4).
After the review's fixes A read 1.68% on ``VDD`` and 1.60% on ``VSS`` and B
1.75% and 1.63% (runs ``r128_route_A`` and ``r128_route_B``); the twelve
256x128 at 0.82 mW each raise the 1.1 GHz part's 1.83% only a little, and both
rails keep more than a point of margin.

Crossings
---------

Worst setup and hold slack into and out of each RAM (``make PART=ram128
ram-paths``; flow's timer, placement with ideal clocks and hold before repair,
routed with extracted wires; ps):

=========================  =========  =========  =========  =========  ==========
RAM                        Setup in,  Setup      Setup in,  Setup      Hold in,
                           placed     out,       routed     out,       routed
                                      placed                routed
=========================  =========  =========  =========  =========  ==========
``u_line_ram2.u_low``      +326.7     +511.6     +435.1     +596.0     +45.9
``u_line_ram2.u_high``     +438.9     +590.7     +417.4     +670.6     +46.8
``u_desc_ram1.u_low``      +194.3     +362.0     +120.3     +441.6     +57.1
``u_desc_ram1.u_high``     +193.2     +411.1     +119.4     +446.4     +54.6
``u_pos_ram0``             +252.4     +312.9     +238.7     +394.7     +52.8
``u_pos_ram1``             +313.4     +331.7     +287.3     +406.8     +45.3
=========================  =========  =========  =========  =========  ==========

The line RAM 2's read word into the slot registers (setup out) and the
assembly register's write word into it (setup in) cross the line RAM 1 and 2
pair with more than 400 ps to spare. The descriptor RAM 1's worst input is
its address from the matcher's control (``u_matcher.step``), not the
descriptor's write word, and the position RAMs' read words reach the match
output's queue with more than 390 ps. No crossing needed a fix, so none of
the register copies that the plan named as the first fix was called for; the
RTL could not take them in any case (design review M2).

Register copies
---------------

The broadcast register's two copies are the RTL's (``BROADCAST_COPIES``).
The trial ``r128_copies1`` is the release's flow with one copy, in a scratch
copy, laid out to global route. ``make PART=ram128 copies-report`` gives each
copy's loads and worst setup slack at SS, and ``make PART=ram128
stage-slack`` the lanes' figures behind them (flow's timer):

=====================  =======  ==============  ==============  ============  ========================
Copies                 Loads    Placed (ps)     Global route    Routed (ps)   Lane counts, distance,
                                                (ps)                          placed / global route
=====================  =======  ==============  ==============  ============  ========================
1 (``r128_copies1``)   13       +23.6           +67.0           not routed    +23.6, −62.3 / +39.2,
                                                                              +43.7
2 (``release_1_5``)    7, 6     +18.3, −16.1    +69.1, +54.4    +54.2, +56.0  −16.1, −74.1 / +36.4,
                                                                              +24.7
=====================  =======  ==============  ==============  ============  ========================

In this outline one copy does as well as two: the lanes' counts are +23.6 ps
at placement with one copy and −16.1 ps with two, and both meet with more
than 36 ps at global route. The layout repairs the placed misses of either.
The RTL's two copies stay, since the RTL is shared with the released parts
and changes only on a report that calls for it. The registers behind the
enables of the line buffer's, window's and scoring pipeline's clock gates
drive at most seven loads (``u_pixel_in.pix_valid``); the least enable slack
is +169.5 ps routed (``u_window.u_window_y_gate``), so none is copied.

Changes and trials
------------------

=========================================  =========================================  ==========================================
Change                                     Cause                                      Gain
=========================================  =========================================  ==========================================
a RAM clock kept at the level with the     first tree of A stopped: no level of       the flow completes; repair takes the rest
most setup where none leaves 30 ps         ``u_desc_ram1.u_high``'s branch left 30
(flow/cts_post.tcl)                        ps of setup (19.7 ps at best)
spare search to 48 um (flow/spares.tcl)    first route: no free site near (106, 9)    100 groups of the 1.1 GHz part's contents
                                           um, in the 20 um channel of line RAM 2
position RAMs stacked, pins east           review M1                                  45.6 um in front of their pins
halves of a pair share one clock buffer    standard-cell power 5.277 mW against       5.258 mW
(``RAM_CLOCK_SHARE``)                      5.18 mW; twelve clock pins and buffers
that buffer a BUFx6f                       a BUFx12f took 34.5 uW a pair              5.195 mW on that layout
mid-height rows between back-to-back       sign-off placement check: 107 cells up     placement passes
columns blocked                            to 37.4 um from a tap (first record run)
early clock branches delayed on the        sign-off skew 74.7 ps against 58.2 ps      two BUFx12f on one trunk net; skew
routed wires (``CLOCK_SPREAD``,            after the blockage change; the tree        52.1 ps, 0.02 mW
flow/route_eco.tcl)                        builder's gated branches drifted apart
RAM derate of 10% on every fakeram         sign-off sdc check: 5% on the twelve       sdc passes; final layout below
(constraints)                              halves (second record run)
timing models written with each input of   views check, first release run: the SS     views check passes, every figure within
a gate timed on its own                    model asked 11.56 ps more hold at          0.80 ps of flat timing; the bound is now
(tools/views_timer.tcl)                    ``m_axi_fs_arready`` than flat timing      5 ps on both sides
                                           (10 ps allowed)
=========================================  =========================================  ==========================================

Every stage of the 1.1 GHz part's flow ran in the part: scan swap and
stitching by location (8 chains of 2,226 flops), the tree from the west
``clk`` pin with its post-tree repair at SS and FF, global and detailed
routing on M2 to M7, and the scripted stage on the routed database
(flow/route_eco.tcl): the clock-branch delays, hold on the extracted wires in
the functional mode, scan shift and the functional mode again, then the
spares. The 25 spare flops are clocked from the tree, each with its data
input on a tie of its own, as in the square slot.

Trials that did not become the layout:

* ``r128_first``: the first placements, routes and sign-off runs of A and B
  before the review's fixes. Routed, A read +35.8 ps of setup and 85.2 ps of
  skew, B +35.4 ps and 77.5 ps; IR 1.74% and 1.73%.
* ``r128_route_A``, ``r128_route_B``: both after the review's fixes. A met
  every clock bar (skew 53.8 ps, latency 299.8 ps) and read 5.277 mW, B
  failed sign-off's clocks check (port skew 45.5 ps against 45.45 ps, skew
  87.9 ps).
* ``r128_x4``: a BUFx4f for each pair's clock, 5.252 mW.
* ``r128_x6b``: the BUFx6f with a clock tree of BUFx4f to BUFx12 only, the
  third attempt at power: 5.141 mW, but latency 321.6 ps and skew 73.4 ps,
  over both bars.
* ``r128_leaves``: the clock-branch delays as one BUFx4f chain on every early
  leaf net, 49 buffers: skew within the bar, but 5.316 mW and 13.5% idle.
* ``r128_copies1``: one broadcast copy (above).
* ``r128_across``: arrangement B on the final flow (above).

The workload's standard-cell power moved by up to 0.06 mW between layouts
that differ from the tree on (0.946 to 1.018 mW in the combinational group
alone), so each figure above is of one layout and not a fixed gain. Against
the 1.1 GHz part's 4.929 mW, the part has eight RAM clock pins on the
front-end branch where that part has four (about 13.5 uW each at TT), 25
clocked spare flops (about 0.08 mW with their tree), and the line RAM 2's
words crossing a pair of columns.

By unit, beside Release 1.2
---------------------------

Worst setup slack at SS from sign-off's timing table (``scripts/unit_slack.py``
on this release's record run and on a ``--only slack`` run of Release 1.2's
routed revision), and cells, SLVT share, area and hold buffers from each final
netlist (``scripts/unit_cells.py``):

=================================  =========  =========  =========
Unit                               Endpoints  1.2 (ps)   1.5 (ps)
=================================  =========  =========  =========
window                                   742     +185.4     +171.3
score_pipe stage 1                       278      +36.1      +39.6
score_pipe stage 2                       396      +32.2      +39.8
score_pipe stage 3                       250      +38.2      +50.4
score_pipe stage 4                        66      +44.0      +48.1
score_pipe other                           8     +372.6     +341.6
nms                                    2,052     +156.2      +41.6
grid_select                            2,243      +85.3      +50.3
keypoint_queue                         1,796     +182.6     +229.1
patch_fetch                            1,597      +60.4      +45.4
descriptor                             2,161     +110.0      +71.1
matcher broadcast (lane counts)        1,248      +52.9      +49.6
lanes distance                           234      +46.1      +43.4
lanes best and second loop               676     +136.9     +138.8
lanes shadow and active               13,308     +184.9     +151.2
lanes clock gates                         52     +221.8     +275.4
matcher broadcast registers            1,544     +212.8     +147.0
matcher control                        1,007      +50.3      +68.2
match_out                                447      +53.6     +127.5
pixel_in                                 668     +143.2     +140.2
line_buffer                            4,248     +124.9      +74.1
frame_table                              460     +276.5     +216.2
rams                                   1,928     +150.9     +179.2
top clock gates                            2     +189.6     +246.8
top registers                             51     +411.2     +435.8
ports: inputs                            323      +94.8      +39.4
ports: outputs                           104     +201.5     +139.8
=================================  =========  =========  =========

=============================  ======  ======  ======  ======  ========  ========  =====  =====
Unit                           Cells,  Cells,  SLVT,   SLVT,   Area,     Area,     Hold,  Hold,
                               1.2     1.5     1.2     1.5     1.2       1.5       1.2    1.5
                                                               (um2)     (um2)
=============================  ======  ======  ======  ======  ========  ========  =====  =====
u_matcher lanes                 19764   18671    5.7%    2.9%    4453.2    4386.0    387     47
u_line_buffer                    3673    3936    2.9%    3.9%     945.7     963.5      5    169
u_patch_fetch                    5056    5235    2.2%    1.9%     766.5     780.1    602    781
u_score_pipe                     5926    5848   27.5%   21.2%     777.7     771.3     69      8
u_descriptor                     2983    2937    1.3%    1.7%     582.3     581.2      1      7
u_matcher                        2389    2426    8.0%    7.8%     577.1     579.7      5     91
u_grid_select                    2545    2620    5.8%    7.3%     564.1     568.4      3     19
u_nms                            2034    2035    0.9%    1.1%     475.5     475.1     10     11
u_keypoint_queue                 1079    1108    0.0%    0.2%     345.0     345.9      1      2
spare cells                      2019    1733    0.0%    0.0%     215.2     183.0      0      0
u_pixel_in                        930    1014    0.6%    0.7%     172.5     178.0      9     52
clock tree                       1090    1010   99.2%   99.1%     176.3     167.5      0      0
u_window                          732     727    4.4%    1.4%     155.5     155.2      2      1
u_match_out                       787     854   10.4%    1.8%     136.5     140.8      2      0
output ports and the rest        1348    1216    1.3%    3.8%     111.6     123.1      0     13
u_frame_table                     423     443    0.0%    0.2%      98.7     100.1      0     20
ram inputs                       1943    1406    0.5%    1.9%     124.8      89.1    350     10
top registers                      91      70    1.1%    0.0%      15.6      14.4     19      7
u_describe_gate                    21      18   33.3%   27.8%       2.4       2.0      0      0
u_front_gate                       14       9   28.6%   11.1%       1.4       1.1      0      0
u_output_gate                      10       6   40.0%   33.3%       1.0       0.8      0      0
u_match_gate                        4       4   50.0%   50.0%       0.6       0.6      0      0
all                             54861   53326    8.4%    6.8%   10698.9   10606.9   1465   1238
=============================  ======  ======  ======  ======  ========  ========  =====  =====

The narrow RAMs cost the units whose logic now faces a RAM across a channel
that it shares, or crosses a pair of columns. Suppression (−114.6 ps against
Release 1.2) sits in the middle channel between the line RAM 2's and the
score RAM's pin edges, the line buffer (−50.8 ps) writes the line RAM 2
across the line RAM 1 and 2 pair, and the read port's inputs (−55.4 ps) enter
the fetch band over the patch RAM. The Harris stages gained 3 to 12 ps and the
lanes stayed within 4 ps. The lanes' copies took 340 fewer hold buffers, and
the fetch logic (its read-port inputs) 179 more and the line buffer 164
more; the record did not trace which clock arrivals moved them. The block has 1,535 fewer cells, 6.8% SLVT against 8.4%, and
92.0 um2 less area.

Clock tree
----------

.. image:: release_1_5_clock.png
   :width: 480

The tree is rooted at the west ``clk`` pin; it holds 1,025 buffers and
274 gates. ``make PART=ram128 clock-report`` (flow's timer, late at SS) reads
the registers from 295.9 to 356.5 ps, the lanes' shadow registers, which the
copy delays hold back on purpose, last. Before the routed stage delayed it,
one trunk net (``clknet_leaf_1_clk``) fed the describe, output and frame
table gates, the ungated registers and most spare flops, all of which arrived
more than 60 ps before the last register; two BUFx12f after its driver moved
them 28 ps later. Sign-off reads 56.8 ps of skew and a mean arrival of
312.1 ps. The ungated branches got no delay buffers of their own. The
nine RAM clock buffers (six pairs and three single RAMs) stand at the levels
that hold into and out of each RAM asks for: 10 hold buffers stand on RAM
inputs, against 350 in Release 1.2.

Bars
----

=========================================  ==========================  ================================
Figure                                     Bar                         ``release_1_5``
=========================================  ==========================  ================================
setup, sign-off slack at SS                at least +10 ps             +39.4 ps
hold at SS and FF                          positive                    +24.7 ps SS, +7.1 ps FF
stage balance at SS                        every stage at least 55%    86.4% to 89.0% of 909 ps
                                           of 909 ps
SLVT share                                 at most 32% of cells        6.8% of 53,326
hold buffers                               at most 2,000               1,238
clock latency at SS                        at most 320 ps              312.1 ps
clock skew at SS                           at most 58.2 ps             56.8 ps
standard-cell power, workload at TT        at most 5.18 mW             5.148 mW
idle                                       at most 15% of that         0.569 mW, 11.1%
standard-cell area, spares apart           at most 10,800 um2          10,423.9 um2 (spares 183.0)
static IR drop                             at most 3% a rail           1.71% VDD, 1.57% VSS (estimate)
die area                                   at most 53,301 um2          53,300.6 um2
pixel rate                                 at least 0.905              0.997
=========================================  ==========================  ================================

Every bar is met on the final layout; none is pending. Power, idle and IR rest
on the RAMs' typical views and the given RAM powers, so they are estimates.
Power and skew are met narrowly (0.032 mW and 1.4 ps): the layouts of this
release moved power by up to 0.06 mW and skew by up to 20 ps from one tree to
the next, and a later layout needs both measured again.

Worst paths
-----------

.. code-block:: text

   SS setup  +39.4 ps  m_axi_fs_arready -> u_patch_fetch.request_count[1]/D
   SS hold   +24.7 ps  u_window.window_column[3][3][0]/QN -> u_window.window_column[3][5][1]/SI
   FF hold    +7.1 ps  u_window.window_column[3][3][0]/QN -> u_window.window_column[3][5][1]/SI

The worst setup path is the read port's ``arready`` input with its 450 ps
budget; the worst register-to-register path is a lane's distance at +43.4 ps.

Release run
-----------

On a clean checkout of commit 471d0e4, with the installed tools alone and an
empty build folder, ``make PART=ram128 gds`` built the part from the RTL patch
to its GDS in 95 s; its final DEF is byte for byte that of the working build
(md5 ``895a8a67ae79c4546459486e408e96eb``). ``make PART=ram128 release`` ran
``signoff run signoff/gme_ram128.toml -j 12 --release`` and then every own
check, and exited 0 after 3,282 s (54 minutes 42 seconds; sign-off's last
check ended at 3,053 s):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 24 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  grid         7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  crossings    2 of 2 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 101 s
   PASS  parasitics   3 of 3 items passed, 149 s
   PASS  electrical   13 of 13 items passed, 150 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  corners      11 of 11 items passed, 159 s
   PASS  bench        15 of 15 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 222 s
   PASS  coverage     3 of 3 items passed, 246 s
   PASS  macros       15 of 15 items passed, 256 s
   PASS  exceptions   3 of 3 items passed, 541 s
   PASS  constrained  19 of 19 items passed, 542 s
   PASS  clocks       10 of 10 items passed, 542 s
   PASS  sdc          20 of 20 items passed, 542 s
   PASS  rtl          7 of 7 items passed, 722 s
   PASS  routing      6 of 6 items passed, 750 s
   PASS  power        3 of 3 items passed, 765 s
   PASS  ir           2 of 2 items passed, 913 s
   PASS  drc          3 of 3 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  gatesim      24 of 24 items passed, 3053 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme_ram128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 5 ps on the pessimistic side
   PIN CHECK PASS: the outline and all 450 shapes of 408 pins equal doc/lef_pins_ram128.txt
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 6.8% of 53326 cells, limit 32%
   IDLE POWER PASS: idle 0.569 mW is 11.1% of the workload's 5.148 mW, limit 15%
   RAM ENABLES DONE
   floorplan check: all passed
   floor 500.0 ps (55% of 909.0 ps): 0 of 4 stages below

The report marks the run as a release (``"release": true``, nothing left
unrun). equiv and rtl compared the part's netlist, with its 256x128 halves
and clocked spare flops, with the patched RTL and the part's wrapper, with
``scan_en`` at 0 and the scan outputs left out; rtl is a full proof but for
601 of 55,559 compare points, which rest on 20,000 random cycles.
Mutants: 26 of 30 over all modules and 17 of 20 in control logic, from the
twelve runs of ram128/design.json, with the same seven survivors as Release
1.2; coverage 1,252 of 1,252 lines and 533 of 534 branches. The gate-level
simulations passed from all four starts on the synthesised and the final
netlist. signoff/pending held no row, and ``record`` compared the run with
the rows that ``make PART=ram128 record`` wrote (run ``record_1_5``, commit
dea9610, the same layout).

The hand-off views' check against flat timing (largest differences, model less
flat, ps):

======  ==================  ================  ==================  =================
Corner  Setup, optimistic   Hold, optimistic  Setup, pessimistic  Hold, pessimistic
======  ==================  ================  ==================  =================
SS      -0.16               -0.08             +0.12               +0.18
TT      -0.09               -0.06             +0.13               +0.13
FF      -0.11               -0.04             +0.02               +0.10
======  ==================  ================  ==================  =================

The clock-to-output figures differ by 0.80 ps at most (``m_axi_fs_arvalid``,
late, at SS).

The first release run
~~~~~~~~~~~~~~~~~~~~~

The same command on a clean checkout of commit 85847f0 (run
``release_1_5_first``, the same layout, DEF md5 ``895a8a67...``) ended
SIGNOFF PASS ``gme_ram128 --release`` with the same 29 checks and figures, in
3,388 s, and every own check passed but the views check, on one figure:

.. code-block:: text

   MISS m_axi_fs_arready hold_rise: flat 178.5, model 190.1 ps, +11.6 ps
   VIEWS CHECK FAIL: a figure is missing, optimistic by more than 5 ps or pessimistic by more than 10 ps

The SS model asked 11.56 ps more hold at ``m_axi_fs_arready`` for a rising
edge than flat timing, against the 10 ps then allowed on the pessimistic
side (8.56 ps at TT, 6.00 ps at FF). The router's timer, which writes the
models, reached the AO331x1 ahead of ``u_patch_fetch.address_high[6]`` at
104.9 ps at SS, where OpenSTA reached it at 120.0 ps
(``report_checks -path_delay min -rise_from m_axi_fs_arready`` on the final
layout with the views' constraints, in each timer). The cell's A1 and B1
share the net of the ``OR2x6`` ``_054672_``, and ``report_dcalc`` in the
router's timer showed the arc shortened by 16.2 ps for inputs that switch
together; OpenSTA, the sign-off timer, times each input on its own. With the
models' session set to time each input on its own (tools/views_timer.tcl),
the router's timer reached the cell at 120.0 ps too.

Timing models of every part (run ``views_joint``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the models written so, ``make check-views`` ran on the working build's
final layouts of the four parts (the same DEFs as their release runs), with
the views.mk, views.tcl and compare_views.tcl of commit 471d0e4. Largest
differences of each part over the three corners, model less flat (ps), with
the pessimistic hold figure that the models of the router timer's default had
given:

==========================  ==========  ==========  ============  ============  =================
Part (layout)               Setup       Hold        Setup,        Hold,         Hold, pessimistic,
                            optimistic  optimistic  pessimistic   pessimistic   before
==========================  ==========  ==========  ============  ============  =================
revision (``release_1_2``)  -0.22       -0.12       +0.13         +0.29         +5.89
grade (``release_1_3``)     -0.19       -0.06       +0.13         +0.20         +8.48
square (``release_1_4``)    -0.17       -0.15       +0.20         +0.18         +5.84
128-bit RAMs (this part)    -0.16       -0.08       +0.13         +0.18         +11.56
==========================  ==========  ==========  ============  ============  =================

Clock-to-output figures differed by at most 0.67, 0.84, 0.66 and 0.80 ps.
The check now bounds both sides at 5 ps. On this part's check files, a model
figure edited 5.9 ps to either side failed it, and one edited 4.9 ps to
either side passed.

The released parts still build
------------------------------

On the clean checkout of commit 471d0e4, after the release run, in a build
folder that held only the 128-bit RAM part's build, ``make gds`` built the
1.1 GHz part's base and revision in 141 s, ``make PART=1g2 gds`` the grade in
93 s and ``make PART=square gds`` the square slot in 112 s, and their DEFs are
byte for byte those of runs ``base_1_2``, ``release_1_2``, ``release_1_3`` and
``release_1_4``:

.. code-block:: text

   deb63833aeac783308b297ebc33af16c  build/flow/results/asap7/gme/base/6_final.def
   5596975473b367b32299c70912e0ba9b  build/flow/results/asap7/gme/eco/6_final.def
   73ade5eee10f1db3d762bea457896b34  build/flow/results/asap7/gme/1g2/6_final.def
   9281eaa5d0744544f6400da748729113  build/flow/results/asap7/gme/square/6_final.def

``signoff run signoff/gme_eco.toml --only
lock,design,bench,size,frozen,placement,macros,routing,goals`` then read the
revision, with ``frozen`` judging it against the base (360 s): 9 checks
passed, ``frozen`` 13 of 13. The same rebuild and check had passed on commit
85847f0 (310 s for the check). The commits after 471d0e4 change documents and
one comment of tools/views_timer.tcl only.

Landing checks
--------------

On a clean clone of commit 2d97d05, with an empty HOME, ``.ci/run`` passed 36
of 36 steps in 922 s. The function steps took 450 s (the grade, with mutants
and coverage), 104 s (the 1.1 GHz part), 75 s (the square slot) and 66 s (the
128-bit RAM part: lock, design and bench); each part's flow through
placement, its equivalence proof, floorplan check, stage report and early
checks then ran side by side, the 128-bit RAM part's in 10, 36, 26, 12, 2 and
132 s (synthesis first). The landing checks build no views. On commit bec1484,
before the views change, the same command had passed 36 of 36 in 924 s.

Not checked or open
-------------------

* Power (5.148 against 5.18 mW) and skew (56.8 against 58.2 ps) are met
  narrowly, on this layout.
* Arrangement B was compared on the flow before the constraints' RAM derate
  was corrected (5% on its halves' cells instead of 10%).
* The spare grid keeps 100 groups of the 1.1 GHz part's contents, not 117.
* DRC is sampled, LVS traces metal and vias only, and figures through the RAMs
  are estimates, as for the other parts.
* The RTL-to-netlist check rests on 20,000 random cycles for 601 of its 55,559
  compare points; both netlist checks hold ``scan_en`` at 0 and leave the scan
  outputs out.
* The timing models and sign-off's flat timing both time the inputs of a gate
  that share a net one by one; the flow's own repairs time them as switching
  together. Neither figure was compared with a circuit simulation.
* A release runs no extra bench; the landing checks run it on the RTL.
* The second review of the RTL changes after freeze ran nothing, so the proof
  gap of A2 stays open.
