Release 1.3: the 1.2 GHz speed grade
====================================

Release 1.3 adds the level ``gme_1g2``: the block at 0.833 ns in the same
outline, pins, corners, uncertainties and port budgets as the 1.1 GHz part,
with Release 1.2's function (q = 0 included). Its configuration is
signoff/gme_1g2.toml, which includes the locked limits signoff/gme_1g2.limits.toml.
``make PART=1g2 gds`` builds it and ``make PART=1g2 release`` signs it off; the
1.1 GHz part (``PART=1g1``, the default) builds as Release 1.2 did.

The grade's run is ``release_1_3``, commit 0372a97. Every figure below is
from that layout, which every build of the commit reproduces byte for byte
(final DEF md5 ``73ade5ee...``, the same in the working build, in the first
clean-checkout release run and in the final one), unless a line names another
run.

.. image:: release_1_3_units.png
   :width: 480

The RTL is Release 1.2's
------------------------

The grade has no RTL change. Its RTL is the revision's: rtl/ with the patch
eco/ratio_off.patch applied (``make eco-rtl``, into build/eco/rtl), the same
files that the 1.1 GHz part's metal-only revision was proved against. The
grade's design file grade/design.json lists them; only the clock period
(0.833 ns), the flow configuration and constraints it names, and one run of
the bench (``resetsaxi`` for ``resetaxi``) differ from eco/design.json. No change
was made after freeze for the grade, so the record RTL changes after freeze
lists none for it (a section says so) and the design review table has no new
row. The RTL changes
after freeze that Release 1.1 and 1.2 made have had no second design review.

Starting point: Release 1.2 timed at 833 ps
-------------------------------------------

``signoff run --only slack`` on Release 1.2's routed revision (run
``release_1_2``, rebuilt byte for byte), with a copy of signoff/gme_eco.toml
that includes the grade's limits, reads the grade's functional constraints
(0.833 ns) and has no frozen table (otherwise the same file), output in its
own folder: setup −43.8 ps at
SS, 189 of 37,785 endpoints missing by 3.022 ns in all; hold +8.6 ps at FF.
``scripts/unit_slack.py`` groups sign-off's endpoint table
(timing/func/SS/sta.tsv) by the capturing register's unit; the last column is
the grade's final layout from its release run.

=================================  =========  =======  ==========  ==========
Unit                               Endpoints  Missing  Release     Grade,
                                                       1.2 at 833  final (ps)
                                                       (ps)
=================================  =========  =======  ==========  ==========
window                                   742        0      +109.4      +136.6
score_pipe stage 1                       278       56       −39.9       +32.3
score_pipe stage 2                       396       20       −43.8       +33.6
score_pipe stage 3                       250       24       −37.8       +49.5
score_pipe stage 4                        66        6       −32.0       +51.9
nms                                     2052        0       +80.2      +111.7
grid_select                             2243        0        +9.3       +54.3
keypoint_queue                          1796        0      +106.6      +174.2
patch_fetch                             1597        2       −15.6       +36.0
descriptor                              2161        0       +34.0      +117.3
matcher broadcast (lane counts)         1248       67       −23.1       +45.3
lanes distance                           234       12       −29.9       +41.9
lanes best and second loop               676        0       +60.9      +110.4
lanes shadow and active                13308        0      +108.9      +170.1
matcher broadcast registers             1544        0      +136.8      +242.4
matcher control                         1007        1       −25.7       +50.2
match_out                                447        1       −22.4       +74.9
pixel_in                                 668        0       +67.2      +108.9
line_buffer                             4248        0       +48.9       +87.3
frame_table                              460        0      +200.5      +226.8
RAM inputs                              1928        0       +74.9      +116.5
ports, inputs                            323        0       +18.8      +100.1
ports, outputs                           104        0      +125.5       +62.3
=================================  =========  =======  ==========  ==========

The 76 ps between the two periods fell where Release 1.2 had the least to
spare: the four Harris stages (−32 to −44 ps, 106 endpoints), the lanes'
counts and distance behind the broadcast (−23 and −30 ps), and single paths in
patch_fetch, matcher control and match_out. The lanes' best and second loop
kept +60.9 ps and stays one cycle. Every missing path is a chain of adders and
compares that the 1.1 GHz synthesis had mapped mostly to RVT and LVT cells
for 909 ps (score_pipe 27.5% SLVT). The plan was therefore Vt and sizing, by
synthesis and repair against the new period, before any retiming or
floorplan change; the first layout so made (change 1) met every unit, so
neither was needed.

Changes, causes and gains
-------------------------

1. **Synthesis and layout against 833 ps** (grade/design.json,
   constraints/gme_1g2_func.sdc, flow/config_1g2.mk). The same RTL, flow
   and floorplan, with the period at 833 ps in the constraints that synthesis,
   placement, the tree and every repair read. Synthesis put the Harris stages
   in SLVT where it needed them (score_pipe 27.5% to 49.2% SLVT), and the
   block's SLVT share rose from 8.4% to 11.4%. Gain: setup at SS from
   −43.8 ps to +32.3 ps, every unit at +32 ps or more; standard-cell area,
   spares apart, from 10,483.7 to 10,585.2 um2 (+1.0%). The trial
   ``g12_noungated`` (change 2) is this change with change 3 alone: setup
   +32.3 ps, hold +9.3 ps.
2. **Delay buffers on the ungated clock branches** (flow/cts_post.tcl,
   ``UNGATED_DELAY_BUFFER`` in flow/config_1g2.mk). Cause: in the trial
   without them (``g12_noungated``, the final commit with the setting
   commented out, laid out to GDS and timed by ``signoff run --only
   clocks,slack``), sign-off read 60.6 ps of skew at SS against the bar of
   58.2 ps. The flow's clock report of that layout put the 68 registers that
   no clock gate clocks (port and reset registers) at 266.9 to 275.7 ps at SS,
   about 37 ps before the register mean of 307.5 ps, since every other
   register sits behind a gate. One ``BUFx4f`` SLVT on each of their five
   clock nets, after the tree and before the repairs, moved them to 282.0 to
   300.6 ps and took sign-off's skew to 51.9 ps; latency went from 287.8 to
   289.3 ps and setup stayed +32.3 ps. Hold buffers rose from 1,185 to
   1,489.
3. **Spare placement searches wider** (flow/spares.tcl). Cause: the grade's
   first layout stopped at ``spares: no free site for spare_r03_c04_or2 near
   (74, 58)``, since the grade's denser logic filled the rows within 6 um of
   that grid point. The search now widens to 12 and then 24 um where 6 um has
   no free site. Gain: the 117 groups of 2,019 cells, as in Release 1.2. The
   1.1 GHz part's base and revision still rebuild byte for byte (below), so
   no spare of theirs moved.
4. **The hand-off views' check reads each part's constraints**
   (flow/views.mk). The models, the mode constraints and the flat timing of
   ``make check-views`` read constraints/gme_1g2_func.sdc for the grade.

Trials that failed or were not kept
-----------------------------------

* ``g12_noungated`` (change 2 left out): skew 60.6 ps at SS, over the bar.
* Broadcast copies, 1 and 3 (below): one copy leaves the lanes' counts the
  worst paths at global route; three copies gain nothing over two.
* Timing models written by OpenSTA's ``write_timing_model`` from the same
  netlist, parasitics and constraints (one trial in the working build, before
  change 2): early and late clock-to-output 10 to 20 ps pessimistic against
  flat timing on many outputs, so the check failed; the models stay the
  router's (tools/README.rst). On that trial layout the router's SS model
  asked 10.2 ps more hold at ``m_axis_match_tready`` than flat timing, over the
  check's bound of 10 ps; on the final layout it asks 8.5 ps more, and the
  check passes at its bound.

Register copies
---------------

The broadcast register's copies are made in the RTL (``BROADCAST_COPIES``,
record Register copies of the broadcast); copies made by the flow find no
equivalence proof within its budget. The count was chosen again from the
grade's own placed timing: the trials ``g12_copies1`` and ``g12_copies3`` are
the final commit with ``BROADCAST_COPIES`` set to 1 and to 3 in a scratch
copy, laid out to global route. ``make PART=1g2 copies-report`` gives each
copy's loads and worst setup slack at SS (the flow's timer, ideal clocks and
estimated wires at placement, the global routes at 5_1_grt, the extracted
wires and the tree at 6_final), and the flow's worst path at global route is
its report of that stage.

=====================  =======  ==============  ==============  ============  ============================
Copies                 Loads    Placed (ps)     Global route    Routed (ps)   Flow's worst at global route
                                                (ps)
=====================  =======  ==============  ==============  ============  ============================
1 (``g12_copies1``)    13       −19.8           +12.8           not routed    +3.8 ps, lane 2 group count
2 (``release_1_3``)    7, 6     +3.2, +20.2     +51.8, +52.0    +39.7, +38.8  +23.8 ps, Harris stage 1
3 (``g12_copies3``)    5, 4, 4  +10.7, −14.9,   +49.3, +40.4,   not routed    +23.7 ps, Harris stage 4
                                −11.2           +60.4
=====================  =======  ==============  ==============  ============  ============================

Before copying (one register of 13 loads) the broadcast misses by 19.8 ps at
placement and its lanes hold the worst path of the whole design at global
route. Two copies meet at placement and leave the worst path to the Harris
stages; a third copy does not raise the worst path and places two of its three
copies worse. The grade keeps two.

The advance of the line buffer, window and scoring pipeline reaches its flops
through clock gates; the registers behind the gates' enables drive three loads
or fewer (``u_pixel_in.pix_valid`` six, seven once routed), with the least
slack at an enable of +24.1 ps at placement (``u_window.u_window_y_gate``,
behind a gate of one load) and +128.9 ps routed, so none is copied; their
slack before and after is the same. The flow's copy step
(``clone_candidates.txt``) lists 64 registers with more than 12 loads or a
span over 60 um and less than 25 ps at placement, all in Harris stage 2
(15 to 23 loads, −63.3 ps at worst); repair buffers their nets, and stage 2
ends at +33.6 ps at sign-off.

=================================================  ======  ===========  =========  ============
Register (enable of)                               Loads   Placed (ps)  Flops      Routed (ps)
=================================================  ======  ===========  =========  ============
``u_window.window_valid`` (stage 1 gate)           3       +593.2       135        +470.4
``u_score_pipe.stage1_valid`` (stage 2 gate)       3       +607.9       185        +487.0
``u_score_pipe.stage2_valid`` (stage 3 gate)       3       +599.2       116        +475.9
``u_score_pipe.stage3_valid`` (stage 4 gate)       3       +554.1       20         +499.9
``u_line_buffer.column_valid`` (window shift)      3       +597.0       357        +511.8
``u_line_buffer.read_odd`` (even bank)             2       +624.6       768        +371.6
``u_line_buffer.capture_odd`` (odd bank)           1       +640.7       768        +402.2
``u_pixel_in.pix_valid`` (pixel gate)              6       +573.6       69         +499.9
=================================================  ======  ===========  =========  ============

Cells, SLVT and area by unit
----------------------------

``scripts/unit_cells.py`` on each final netlist with the kit's LEFs (gates
count for the unit whose registers most of their fanout reaches; taps, fill
and RAMs left out):

=============================  ==============================  ==============================
Unit                           Release 1.2 (cells, SLVT, um2)  Grade (cells, SLVT, um2)
=============================  ==============================  ==============================
matcher lanes                  19,764   5.7%   4,453.2         19,945   6.9%   4,461.7
line_buffer                     3,673   2.9%     945.7          3,639   3.4%     942.7
score_pipe                      5,926  27.5%     777.7          6,093  49.2%     805.7
patch_fetch                     5,056   2.2%     766.5          4,811   2.7%     758.3
descriptor                      2,983   1.3%     582.3          2,950   2.2%     580.4
matcher                         2,389   8.0%     577.1          2,333   0.5%     574.4
grid_select                     2,545   5.8%     564.1          2,541   6.8%     563.9
nms                             2,034   0.9%     475.5          2,022   0.8%     474.7
keypoint_queue                  1,079   0.0%     345.0          1,085   0.2%     345.1
clock tree                      1,090  99.2%     176.3          1,299  99.3%     196.6
pixel_in                          930   0.6%     172.5            936   0.9%     173.2
window                            732   4.4%     155.5            767   4.2%     157.0
match_out                         787  10.4%     136.5            887   6.1%     143.8
RAM inputs                      1,943   0.5%     124.8          2,323   0.3%     149.3
output ports and the rest       1,348   1.3%     111.6          1,543   3.0%     139.1
frame_table                       423   0.0%      98.7            429   0.2%      99.0
top registers and gates           140  12.9%      21.0            122  16.4%      20.6
spare cells                     2,019   0.0%     215.2          2,019   0.0%     215.2
all                            54,861   8.4%  10,698.9         55,744  11.4%  10,800.4
all, spares apart              52,842         10,483.7         53,725         10,585.2
=============================  ==============================  ==============================

The speed was bought in score_pipe (+1,363 SLVT cells, +28.0 um2), the
output ports and the rest (+27.5 um2), the gates ahead of the RAM inputs
(+380 cells, +24.5 um2) and the clock tree (+209 cells, +20.3 um2); every
other unit is within 10 um2 of Release 1.2.

Bars
----

=====================================  ==================  ===================================
Figure                                 Bar                 Grade, ``release_1_3``
=====================================  ==================  ===================================
setup, sign-off slack at SS            at least +10 ps     +32.3 ps (over 25 ps uncertainty)
hold at SS and FF                      positive            +27.1 ps at SS, +9.3 ps at FF
stage balance at SS (routed)           each at least 55%   85.8% to 88.0% (714.7 to 733.1 ps)
SLVT share                             at most 32%         11.4% of 55,744 cells
hold buffers                           at most 2,000       1,489
clock latency at SS                    at most 320 ps      289.3 ps
clock skew at SS                       at most 58.2 ps     51.9 ps
standard-cell power, workload at TT    at most 5.65 mW     5.352 mW
idle                                   at most 15%         0.414 mW, 7.7%
standard-cell area, spares apart       at most 11,300 um2  10,585.2 um2
static IR drop                         at most 3% a rail   1.72% VDD, 1.37% VSS (estimate)
=====================================  ==================  ===================================

Setup, hold, latency and skew are sign-off's figures (the latency is the mean
arrival at the registers, the skew over all registers). The stage balance is
``make stage-report-routed``; power and idle are ``make idle-power`` (the
workload and idle windows of 5,000 cycles at TT, run at 0.833 ns), the same
measure as Release 1.2's 4.929 mW. Sign-off's own power check reads 30.98 mW
for the whole workload, of which the RAMs 25.50 mW (estimate) and the
standard cells 5.48 mW. Hold buffers are the final netlist's ``hold*``
instances. Area and SLVT are ``scripts/unit_cells.py`` and ``make vt-mix``.

The scoring stages at SS on the routed design:

.. code-block:: text

   stage  registers  worst (ps)   period     slack  start -> end
   1            166       724.0    86.9%      25.3  u_window.window_column[1][4][0] -> u_score_pipe.u_harris.stage1_column_xy_sum[8]
   2            198       733.1    88.0%      28.7  u_score_pipe.u_harris.stage1_column_yy_sum[0] -> u_score_pipe.u_harris.stage2_sxx_plus_syy[14]
   3            137       723.1    86.8%      41.5  u_score_pipe.u_harris.stage2_syy[7] -> u_score_pipe.u_harris.stage3_r_sum[14]
   4             33       714.7    85.8%      42.8  u_score_pipe.u_harris.stage3_r_sum[2] -> u_score_pipe.stage4_score[7]
   floor 458.2 ps (55% of 833.0 ps): 0 of 4 stages below

The scoring latency stays 4 cycles, asserted in the RTL and kept register by
register by the equivalence proofs. The specification's Latency section gives
the argument at 833 ps with these figures.

Worst paths
-----------

From sign-off's timing reports of the release run (timing/func/SS/setup.rpt,
timing/func/FF/hold.rpt):

.. code-block:: text

   SS setup  +32.3 ps  u_window.window_column[5][4][0]/QN -> u_score_pipe.u_harris.stage1_column_xy_sum[11]/D
                       data arrival 1051.3 ps, required 1083.6 ps; launch clock 334.1 ps, capture 281.4 ps after the edge
   FF hold    +9.3 ps  u_matcher.lanes[0].u_lane.shadow[209]/QN -> u_matcher.lanes[0].u_lane.shadow[208]/SI

Clock
-----

.. image:: release_1_3_clock.png
   :width: 640

``make PART=1g2 clock-report REPORT_STAGE=6_final`` (the flow's timer, late
arrivals at SS and early at FF, with the derates): the registers arrive from
277.2 to 331.7 ps at SS and from 146.6 to 184.5 ps at FF; the ungated
branch, now 68 registers behind its delay buffers, arrives from 282.0 to
300.6 ps at SS. The tree holds 1,312 buffers and 274 gates.

Release 1.2 still builds
------------------------

On a clean checkout of commit 2f0fd27 (the grade's flow and checks, before
the grade's record), ``make gds`` rebuilt the base and the revision in
143 s, and their DEFs are byte for byte those of runs ``base_1_2`` and
``release_1_2``:

.. code-block:: text

   deb63833aeac783308b297ebc33af16c  build/flow/results/asap7/gme/base/6_final.def
   5596975473b367b32299c70912e0ba9b  build/flow/results/asap7/gme/eco/6_final.def

``signoff run signoff/gme_eco.toml --only
lock,design,size,frozen,placement,macros,routing,goals`` then read them:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  frozen       13 of 13 items passed, 122 s
   PASS  bench        15 of 15 items passed, 122 s
   PASS  routing      6 of 6 items passed, 373 s
   PASS  macros       15 of 15 items passed, 374 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL gme (not signed off): 9 passed; not run: coverage, mutants, ...

``frozen`` judged the revision against the base with its 13 items. A first
try of that command without ``bench`` ended with ``goals`` in error, since
the pixel-rate goal needs the bench's figure; the checks that read the layout
passed in it too.

The working build of the final tree rebuilt the same two DEFs (the same md5),
and the landing checks run the 1.1 GHz part's flow through placement with its
early checks and its function checks on every landing.

Release run
-----------

On a clean checkout of commit 0372a97, with the installed tools alone and the
locked limits beside it, ``make PART=1g2 gds`` built the grade from the RTL
patch to its GDS in 189 s; its final DEF is byte for byte that of the working
build and of a first release run on a clean checkout of commit 2f0fd27 (md5
``73ade5eee10f1db3d762bea457896b34``). ``make PART=1g2 release`` ran
``signoff run signoff/gme_1g2.toml -j 12 --release`` and then every own check,
and exited 0 after 2,656 s (44 minutes 16 seconds):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  crossings    2 of 2 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 212 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 218 s
   PASS  bench        15 of 15 items passed, 218 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  corners      11 of 11 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 270 s
   PASS  macros       15 of 15 items passed, 299 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  exceptions   3 of 3 items passed, 587 s
   PASS  constrained  19 of 19 items passed, 588 s
   PASS  clocks       10 of 10 items passed, 588 s
   PASS  sdc          20 of 20 items passed, 588 s
   PASS  routing      6 of 6 items passed, 677 s
   PASS  rtl          7 of 7 items passed, 782 s
   PASS  power        3 of 3 items passed, 831 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1531 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  gatesim      24 of 24 items passed, 2421 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 10 ps on the pessimistic side
   PIN CHECK PASS: the outline and all 450 shapes of 408 pins equal doc/lef_pins.txt
   spare flops, outside the chains: 30
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 11.4% of 55744 cells, limit 32%
   IDLE POWER PASS: idle 0.414 mW is 7.7% of the workload's 5.352 mW, limit 15%
   RAM ENABLES DONE
   floorplan check: all passed
   floor 458.2 ps (55% of 833.0 ps): 0 of 4 stages below

The report marks the run as a release (``"release": true``, nothing left
unrun). equiv and rtl proved the grade's netlist against the patched RTL.
Mutants: 26 of 30 over all modules and 17 of 20 in control logic, from the
grade's own twelve runs (``resetsaxi`` among them), with the same seven
survivors as Release 1.2; coverage 1,252 of 1,252 lines and 533 of 534
branches. The gate-level simulations, ``resetsaxi`` included, passed from
all four starts on the synthesised and the final netlist. signoff/pending
holds no row. The first release run, on commit 2f0fd27, passed the same 28
checks and every own check and ended SIGNOFF FAIL on ``record`` alone, since
runs/signoff.csv had no row for ``gme_1g2`` yet; ``make PART=1g2 record``
then wrote them (commit 0372a97).

Landing checks
--------------

On a clean clone of commit 2f0fd27, with an empty HOME and the locked limits
beside it, ``.ci/run`` passed 20 of 20 steps in 944 s (15 min 44 s) while the
first release run shared the machine. The function step of the grade (lock,
design, bench, coverage and mutants on the grade's RTL) took 568 s and the
1.1 GHz part's (lock, design, bench, coverage) 100 s; each part's flow through
placement, its equivalence proof, floorplan check, stage report and early
checks ran side by side (1g1 265 s, 1g2 268 s); the extra bench ran beside
them: ``fullsize`` 479 s, ``ratiofull`` 186 s, ``resets`` 3 s and
``resetaxi`` 2 s.

Not checked or open
-------------------

* The RTL changes after freeze (Release 1.1's and 1.2's) have had no second
  design review; the grade adds none.
* A release does not run the extra bench, and sign-off refuses ``--release``
  with ``--only``; the landing checks run the extra bench on the RTL.
* DRC is sampled (114 of 570 windows) and LVS traces metal and vias only.
* Paths through the RAMs, power and IR drop rest on the typical-only RAM
  views and are estimates.
* The spare flops have no clock, as in Release 1.2.
* The final netlist's simulations run about 8 times slower than the
  synthesised netlist's (2.3 against 17 to 21 us of simulated time a second).
