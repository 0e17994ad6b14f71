Release 1.6: the 1.33 GHz speed grade
=====================================

Release 1.6 adds the level ``gme_1g33``: the block at 0.752 ns (1.33 GHz) for
4K at 144 frames/s, in the 1.1 GHz part's outline, pins, corners,
uncertainties and port budgets, with Release 1.2's function (q = 0 included).
Its configuration is signoff/gme_1g33.toml, which includes the locked limits
signoff/gme_1g33.limits.toml. Its RTL is the revision's with three changes
made after freeze, kept as the patches in grade_1g33/ and applied to a copy by
``make PART=1g33 grade-rtl``; rtl/ and eco/ are unchanged. ``make PART=1g33
gds`` builds it and ``make PART=1g33 release`` signs it off.

The grade is not signed off. No release run was made: the run ``release_1_6``
was started on a clean checkout of commit 9f0ddd1 and stopped before its
verdict, when the grade's flow settings were found to leave the spare flops
without a clock (section Open). Every figure below is from the layout that
commit 9f0ddd1 builds (final DEF md5 ``528e7e8c...``, the same in the working
build, in a clean clone built at eight threads and in the stopped run's own
``make PART=1g33 gds``, 107 s), timed by ``signoff run --only slack,clocks``
(trial ``g133_all2``) and by the project's own checks, unless a line names
another run.

Starting point: the 1.2 GHz grade at 752 ps
-------------------------------------------

``signoff run grade_1g33/start_1g2.toml --only slack`` times the 1.2 GHz
grade's routed layout (run ``release_1_3``, rebuilt byte for byte, DEF md5
``73ade5ee...``) against the grade's limits and its 752 ps constraints. It
read setup −48.7 ps at SS and hold +9.3 ps at FF (run ``start_1g2``). The same
RTL was then synthesized, placed, clock-tree built and repaired against
752 ps in the grade's constraints (trial ``g133_shipped``: the grade with no
patch), timed by the flow at global route (``make PART=1g33 stage-slack
SLACK_STAGE=5_1_grt``) and, once routed, by sign-off (``--only
slack,clocks``). Worst setup slack at SS by unit (``scripts/unit_slack.py``, ps;
the missing endpoints are the start's):

=================================  =========  =======  ==============  ==============  ==============
Unit                               Endpoints  Missing  1.2 GHz         Shipped RTL,    Shipped RTL,
                                                       layout          global route    routed
=================================  =========  =======  ==============  ==============  ==============
window                                   742        0           +55.6           +80.5           +90.8
score_pipe stage 1                       278       63           −48.7           +14.0           +24.4
score_pipe stage 2                       396       24           −47.4           +24.7           +33.0
score_pipe stage 3                       250       26           −31.5           +19.2           +29.4
score_pipe stage 4                        66        8           −29.1           +22.6           +33.9
score_pipe other                           8        0          +173.2          +272.9          +284.4
nms                                     2052        0           +30.7           +82.1           +96.0
grid_select                             2243        6           −26.7           +26.0           +34.9
keypoint_queue                          1796        0           +93.2           +85.4          +112.5
patch_fetch                             1597       12           −45.0           +33.9           +32.6
descriptor                              2161        0           +36.3           +50.7           +64.5
matcher broadcast (lane counts)         1248      185           −35.7           +17.9           +31.3
lanes distance                           234       17           −39.1           +22.3           +31.1
lanes best and second loop               676        0           +29.4           +76.3           +78.9
lanes shadow and active                13308        0           +89.1          +101.1          +124.4
lanes clock gates                         52        0          +212.3          +124.0          +144.1
matcher broadcast registers             1544        0          +161.4          +177.4          +202.1
matcher control                         1007        1           −30.8           +45.7           +62.2
match_out                                447        1            −6.1           +34.9           +64.7
pixel_in                                 668        0           +27.9           +63.9          +109.5
line_buffer                             4248        0            +6.3           +89.6          +103.6
frame_table                              460        0          +145.8           +96.8          +131.3
rams                                    1928        0           +35.5           +71.8           +97.2
top clock gates                            2        0           +90.5           +96.7          +138.0
top registers                             51        0          +315.7          +352.7          +356.1
ports: inputs                            323        0           +19.1           −15.1           +22.9
ports: outputs                           104        9           −18.7           +70.1          +114.4
=================================  =========  =======  ==============  ==============  ==============

Synthesis against 752 ps put 21.5% of the cells in SLVT (11.4% in the 1.2 GHz
grade) and recovered every unit: routed, the shipped RTL reads setup
+22.9 ps, hold +6.2 ps at FF and +21.0 ps at SS, clock latency 276.8 ps and
skew 55.2 ps at SS, 6.117 mW of standard-cell power on the workload at TT
and 8.2% idle (``make PART=1g33 idle-power``), and it fills 53.92% of the core
at the start. The margins that were left sat in the scoring stages (+14.0 to
+24.7 ps at global route, stages of 643 to 655 ps, 86% to 87% of the period),
the lanes' counts and distance (+17.9 and +22.3 ps), and the handshake and
reset inputs: the reset pin into the output and description gates missed by
15.1 and 6.2 ps at global route, ``tready`` reached two clock gates' enables
(+12.3 ps) and ``arready`` the request count (+15.0 ps). Those paths carry
the three RTL changes below. Grid selection (+26.0 ps), matcher control
(+45.7 ps), the match output (+34.9 ps), the line buffer (+89.6 ps) and the
output ports (+70.1 ps) met with synthesis and repair alone and were not
changed.

RTL changes after freeze
------------------------

Each change is a patch in grade_1g33/, applied in order on the revision's RTL.
Each passed the design's twelve bench runs and the equivalence of its placed
netlist with its RTL on its own, and together they pass the twelve runs, the
stress bench's nine runs (``make PART=1g33 sim sim-stress``) and the
equivalence of the placed netlist (``make PART=1g33 equivalence``).

1. **Five scoring stages, L = 5** (grade_1g33/10_score_pipe.patch,
   ``score_pipe``, ``harris``, ``fast_test``, ``carry_save_tree``). Report lines
   (shipped RTL at 752 ps, global route, stage report and unit table):

   .. code-block:: text

      1   166   653.4   86.9%   21.5  u_window.window_column[1][4][0] -> u_harris.stage1_column_yy_sum[14]
      4    33   654.8   87.1%   31.5  u_harris.stage3_r_carry[3] -> stage4_score[6]
      score_pipe stage 1   278 endpoints   worst +14.0 ps

   The chain had no narrow point near the even marks, so two cuts go inside
   carry-save trees (the column trees end at four rows, the response tree at
   six) and one splits the final add (section The 1.33 GHz speed grade of the
   specification). Cycle effect: a score leaves one cycle later; the
   front end's 15-cycle drain still covers the nine cycles from the pixel
   port to suppression, and the bands are released 13 rows after the last
   score they need, so nothing else moves. The assertion of ``score_pipe``
   holds L = 5 in every bench run. Gain: the five stages at +27.3 to +70.8 ps
   at global route against +14.0 to +24.7 ps, and SLVT cells in the
   pipeline from 1,110 to 547 at placement, for 460 more stage registers.
   Those registers cost power: the cut alone (trial ``g133_cut1``) took the
   workload to 6.966 mW against the bar of 6.5 mW. The response registers of
   stages 3 and 4 (296 flops) therefore load only for a centre that passed
   the segment test inside the border, through a clock gate of their own
   enabled by the stage's valid and keep bit, since any other centre scores
   0. With that the whole grade came to 6.147 mW (trial ``g133_all1``).
2. **One more lane stage** (grade_1g33/20_lanes.patch, ``match_lane``,
   ``matcher``). Report lines (shipped RTL at 752 ps, global route):

   .. code-block:: text

      matcher broadcast (lane counts)  1248   +17.9  u_matcher.broadcast[0].complement[182] -> lanes[4].group_count
      lanes distance                    234   +22.3  lanes[1].group_count[1][0] -> lanes[1].distance
      matcher control                  1007   +45.7  u_matcher.head_occupied -> u_matcher.frame_tag[0]

   The lanes count in 16 groups of 16 bits into 5-bit counts, and a stage of
   partial sums (three carry-save words, 19 flops a lane, under a clock gate
   enabled by the count stage's valid) sits between the counts and the
   distance. The matcher carries one more stage of flags, a register
   ``shadow_base`` takes two adders off the shadow request, and the
   list-side registers left the squash's reach, which they never meet in the
   phases where they load. Cycle effect: D_match from 2N + 11 to 2N + 12
   (37 to 38), the workload's ``match_cycles`` from 902 to 903, the pass
   length unchanged, and abandon-and-reissue needs N >= 5, asserted in the
   RTL; the bench run ``lists`` abandons and reissues 489 times. Gain at
   global route: counts +35.0 ps, the lane stages +25.1 ps, matcher control
   +72.0 ps. A third broadcast copy is not used (G3, Register copies below).
   The lanes' distance register, which the 1.2 GHz grade clocks on every
   cycle below the matcher gate, loads through its own gate with the partial
   stage's valid: on the first layout with all three changes (``g133_all1``)
   its 117 flops were the tree's latest sinks (366 to 367 ps at SS, nine
   buffers) and sign-off read 60.0 ps of skew against 58.2 ps; gated, the
   matcher branch spread 62.2 ps where it spread 67.3 ps (trial
   ``g133_all2``).
3. **Handshakes that only select, and no reset pin at the group gates**
   (grade_1g33/30_ports.patch, ``patch_fetch``, ``match_out``, ``gme``). Report
   lines (shipped RTL at 752 ps, global route):

   .. code-block:: text

      slack  max  5_1_grt  SS  -0.015140  u_output_gate.u_icg/ENA             rst_n
      slack  max  5_1_grt  SS  -0.006241  u_describe_gate.u_icg/ENA           rst_n
      slack  max  5_1_grt  SS   0.012331  u_match_out.u_skid_gate.u_icg/ENA   m_axis_match_tready
      slack  max  5_1_grt  SS   0.015014  u_patch_fetch.request_count[0]/D    m_axi_fs_arready

   The describe and output gates opened on the reset pin because the
   ``arvalid``, ``rready`` and ``tvalid`` flops behind them clear on its
   first low edge; those three flops now run on the ungated clock and keep
   their reset from the pin, and both gates open on registered terms alone.
   ``arready`` selects between two registered next values of the request
   count, read pointer, ``arvalid`` and the address and length registers; the
   match stream has a port register and a two-entry skid queue whose entries
   and gates never wait for ``tready``, which selects the port's next word,
   the counts, pointers and valid. The RTL asserts that ``arvalid`` and
   ``tvalid`` stay high with their payload until the handshake, and the
   stress bench checks every cycle that no output changes between clock
   edges when the inputs do. Cycle effect: none at any port (the same
   handshakes and valids cycle by cycle in all twelve bench runs). The
   ungated port registers get the 1.2 GHz grade's ``UNGATED_DELAY_BUFFER``
   (flow/config_1g33.mk). Gain: the reset paths into the gates are gone;
   the remaining input paths are in the by-unit table below.

Trials that failed or were not kept
-----------------------------------

* ``g133_cut1``: the five-stage cut without the keep gates, routed: every
  stage 598.8 to 646.6 ps (79.6% to 86.0%), but 6.966 mW on the workload,
  over the bar.
* ``g133_lean``: a second five-stage cut that registers 139 bits more than the
  shipped pipeline, not 460. It takes the column sums one window early, the
  segment test's limits from the next centre, and compares the code with the
  threshold in stage 5, and it leaves out 49 bits that one synthesis found
  constant. Alone it read 6.230 mW, but stage 3 came to +18.8 ps and stage 1
  to +20.1 ps at global route, under the kept cut's +30.4 and +36.3 ps, and it
  rests on assumptions that the kept cut does not (three earlier windows on
  the same row, both thresholds changing only at a frame start, a mask of
  constant bits that a change of tree shape would void). Not kept.
* ``g133_all1``: all three changes with the lanes' distance register ungated:
  skew 60.0 ps at SS over the bar (change 2 above).
* Broadcast copies 1 and 3 (below).

Scoring stages and match timing
-------------------------------

``make PART=1g33 stage-report-routed`` (the routed layout with its extracted
wires, each path from its launching edge at the register, the tree's latency
left out; the slack is the flow's timer's):

.. code-block:: text

   stage  registers  worst (ps)   period     slack  start -> end
   1            361       664.6    88.4%      19.2  u_window.window_column[2][4][0] -> u_harris.stage1_column_xy[11]
   2            182       653.0    86.8%      30.6  u_harris.stage1_column_xy[42] -> u_harris.stage2_history1_xy[17]
   3            312       632.6    84.1%      36.9  u_harris.stage2_syy[3] -> u_harris.stage3_response[94]
   4            106       594.0    79.0%      88.3  u_harris.stage3_response[145] -> u_harris.stage4_r_low[9]
   5             33       631.7    84.0%      44.7  u_harris.stage4_r_high_sum[20] -> stage5_score[6]
   floor 413.6 ps (55% of 752.0 ps): 0 of 5 stages below

The five stages take 3,175.9 ps from launching edge to capture, where the
1.2 GHz grade's four took 2,894.9 ps: the cuts inside the trees add
registers' clock-to-output and setup to the chain. The grade's scoring
latency is L = 5 cycles, 1 more than the 1.2 GHz grade's, and its match time
with ``tready`` held high is ceil(n_cur/13) * max(n_prev, 13) + 38 cycles when
passes are run and 38 cycles otherwise (D_match = 2N + 12). The bench's
``match_cycles`` of the workload is 903 (902 in the 1.2 GHz grade) and its
pixel rate 0.997 (368,640 pixels in 369,568 cycles), as there.

Register copies
---------------

The broadcast register's copies are made in the RTL (``BROADCAST_COPIES``) and
were chosen again from the grade's own timing: the trials ``g133_copies1`` and
``g133_copies3`` are commit 92017d2 with the matcher's ``BROADCAST_COPIES`` set
to 1 and to 3 in a scratch copy of the grade's patched RTL, laid out to global
route. ``make PART=1g33 copies-report`` gives each copy's loads and worst setup
slack at SS (the flow's timer: ideal clocks and estimated wires at placement,
before the repairs; the global routes after them; the extracted wires and the
tree once routed), and the flow's worst path at global route is its report of
that stage:

=====================  =======  ================  ==============  ============  ===================================
Copies                 Loads    Placed (ps)       Global route    Routed (ps)   Flow's worst at global route
                                                  (ps)
=====================  =======  ================  ==============  ============  ===================================
1 (``g133_copies1``)   13       −57.5             +35.0           not routed    −15.5 ps, lane 11 partial sum
2 (kept)               8, 6     −34.7, −119.4     +56.4, +65.7    +47.8, +59.1  +24.4 ps, Harris stage 1
3 (``g133_copies3``)   5, 4, 4  +14.6, −7.9,      +61.0, +49.2,   not routed    +16.1 ps, Harris stage 1
                                +13.6             +48.7
=====================  =======  ================  ==============  ============  ===================================

One copy leaves the lanes' partial sums missing at global route; three copies
raise no worst path over two and lose 7 to 17 ps on two of their copies
against the second copy of two (G3). The grade keeps two.

The advance of the line buffer, window and scoring pipeline reaches its flops
through clock gates, and the registers behind the gates' enables drive nine
loads or fewer, so none is copied. Routed, the least slack at such an enable
is +197.3 ps (``u_score_pipe.u_stage4_y_gate``); the scoring pipeline's stage
gates and its two response gates, from the same table:

=================================================  ======  =========  ============
Gate (enable from)                                 Loads   Flops      Routed (ps)
=================================================  ======  =========  ============
``u_score_pipe.u_stage1_gate`` (``window_valid``)  3       289        +271.2
``u_score_pipe.u_stage2_gate`` (``stage1_valid``)  3       169        +246.3
``u_score_pipe.u_stage3_gate`` (``stage2_valid``)  6       13         +483.2
``u_score_pipe.u_stage3_response_gate``            1       216        +247.2
``u_score_pipe.u_stage4_gate`` (``stage3_valid``)  4       13         +472.3
``u_score_pipe.u_stage4_response_gate``            1       80         +315.2
``u_score_pipe.u_stage5_gate`` (``stage4_valid``)  3       20         +344.2
``u_line_buffer.u_pixel_gate`` (``pix_valid``)     9       69         +429.6
=================================================  ======  =========  ============

Bars
----

Measured on the layout of commit 9f0ddd1 (trial ``g133_all2``, sign-off's
slack and clocks checks and the project's own checks), not by a release run:

=====================================  ==================  ==============================
Figure                                 Bar                 Grade, 9f0ddd1
=====================================  ==================  ==============================
setup, sign-off slack at SS            at least +10 ps     +13.6 ps
hold at SS and FF                      positive            +26.2 ps at SS, +8.7 ps at FF
stage balance at SS (routed)           each at least 55%   79.0% to 88.4%
SLVT share                             at most 32%         13.7% of 58,137 cells
hold buffers                           at most 2,000       1,394
clock latency at SS                    at most 320 ps      287.2 ps
clock skew at SS                       at most 58.2 ps     57.8 ps
standard-cell power, workload at TT    at most 6.5 mW      6.376 mW
idle                                   at most 15%         0.640 mW, 10.0%
standard-cell area, spares apart       at most 11,300 um2  11,095.9 um2
static IR drop                         at most 3% a rail   not measured
floorplan check                        55.0% at start      54.73%
=====================================  ==================  ==============================

Vt mix, scan shift (8 chains), the reset check on the RTL and the netlist, the
RAM enables, the views against flat timing (every figure within 5 ps), the
LEF pins against the 1.1 GHz part's list and the floorplan check passed on
this layout.

Slack by unit
-------------

Worst setup slack at SS by unit (``scripts/unit_slack.py`` on sign-off's
endpoint table of the final layout; Release 1.3's column is the 1.2 GHz
grade's final layout from its record):

=================================  =========  ==============  ==============
Unit                               Endpoints  Release 1.3     Grade
                                              (833 ps)        (752 ps)
=================================  =========  ==============  ==============
window                                   742          +136.6          +105.4
score_pipe stage 1                       545           +32.3           +34.1
score_pipe stage 2                       364           +33.6           +41.4
score_pipe stage 3                       413           +49.5           +42.0
score_pipe stage 4                       212           +51.9          +105.7
score_pipe stage 5                        66               -           +48.2
score_pipe other                          12               -          +204.8
nms                                     2052          +111.7          +110.4
grid_select                             2244           +54.3           +44.5
keypoint_queue                          1796          +174.2          +152.0
patch_fetch                             1597           +36.0           +41.5
descriptor                              2161          +117.3           +92.4
matcher broadcast (lane counts)         2079           +45.3           +53.0
lanes distance                           727           +41.9           +63.1
lanes best and second loop               676          +110.4          +102.9
lanes shadow and active                13310          +170.1          +154.9
lanes clock gates                         78               -          +176.2
matcher broadcast registers             1544          +242.4          +206.9
matcher control                         1034           +50.2          +108.5
match_out                                387           +74.9           +69.0
pixel_in                                 668          +108.9          +105.2
line_buffer                             4248           +87.3           +72.9
frame_table                              460          +226.8          +143.6
rams                                    1928          +116.5          +130.3
top clock gates                            4               -          +147.6
top registers                             51               -          +356.2
ports: inputs                            384          +100.1           +13.6
ports: outputs                           104           +62.3          +103.4
=================================  =========  ==============  ==============

The least margins are the read port's data inputs: ``m_axi_fs_rdata`` goes
from its input buffer through three hold buffers (about 150 ps at SS) into
``u_patch_fetch.beat_data``, whose clock arrives before the register mean.
Hold at FF on those inputs is +20 ps. The scoring stages lead the
registered logic (+34.1 ps, stage 1), then grid selection (+44.5 ps).

Cells, SLVT, area and hold buffers by unit
------------------------------------------

``scripts/unit_cells.py`` on each final netlist with the kit's LEFs (gates
count for the unit whose registers most of their fanout reaches; taps, fill
and RAMs left out):

===========================  ==============================  ==============================
Unit                         Release 1.3 (cells, SLVT, um2,  Grade (cells, SLVT, um2,
                             hold buffers)                   hold buffers)
===========================  ==============================  ==============================
u_matcher lanes              19,945   6.9%  4,461.7   242    21,573  13.5%  4,803.2    66
u_score_pipe                  6,093  49.2%    805.7     6     6,834  33.3%    963.9    77
u_line_buffer                 3,639   3.4%    942.7     7     3,630   6.3%    943.9    13
u_patch_fetch                 4,811   2.7%    758.3   318     5,248   4.7%    784.7   748
u_matcher                     2,333   0.5%    574.4    18     2,548   2.3%    592.3     8
u_descriptor                  2,950   2.2%    580.4     0     2,985   4.7%    583.6     3
u_grid_select                 2,541   6.8%    563.9     6     2,622  15.1%    572.8    34
u_nms                         2,022   0.8%    474.7     6     2,002   4.1%    474.1     5
u_keypoint_queue              1,085   0.2%    345.1     3     1,114   0.2%    347.3     1
spare cells                   2,019   0.0%    215.2     0     2,019   0.0%    215.2     0
clock tree                    1,299  99.3%    196.6     0     1,255  99.3%    192.2     0
u_pixel_in                      936   0.9%    173.2    18       969   3.6%    175.5    47
u_window                        767   4.2%    157.0     0       732   4.8%    155.6     1
u_match_out                     887   6.1%    143.8     0       933  17.8%    152.7     4
ram inputs                    2,323   0.3%    149.3   605     1,843   1.5%    127.3   366
output ports and the rest     1,543   3.0%    139.1   248     1,271   5.7%    107.3     0
u_frame_table                   429   0.2%     99.0     1       446   0.7%    100.5     5
top registers                    76   0.0%     14.8    11        78   0.0%     14.8    16
u_describe_gate                  17  29.4%      2.3     0        17   5.9%      1.7     0
u_front_gate                     10  30.0%      1.2     0        11  36.4%      1.2     0
u_output_gate                    15  66.7%      1.7     0         5  20.0%      0.7     0
u_match_gate                      4  50.0%      0.6     0         2 100.0%      0.5     0
all                          55,744  11.4% 10,800.4 1,489    58,137  13.7% 11,311.1 1,394
===========================  ==============================  ==============================

The grade's standard-cell area, spares apart, is 11,095.9 um2 (10,585.2 in the
1.2 GHz grade). The lanes grew by 1,628 cells and 341.5 um2 (the partial
stage, the wider counts and SLVT on the counts), the scoring pipeline by 741
cells and 158.2 um2 with SLVT down from 49.2% to 33.3%, and the read port by
437 cells, most of them hold buffers on ``m_axi_fs_rdata`` (748 against
318).

Worst paths
-----------

Setup at SS (sign-off, ``timing/func/SS/setup.rpt``), +13.6 ps:

.. code-block:: text

   Startpoint: m_axi_fs_rdata[74] (input port clocked by clk)
   Endpoint: u_patch_fetch.beat_data[74]$_DFF_P_
                    0.4500    0.7591 v input external delay
       0.0370    0.8027 v input272/Y (HB1xp67_ASAP7_75t_R)
       0.0787    0.8813 v hold9216/Y (HB3xp67_ASAP7_75t_R)
       0.0396    0.9210 v hold9837/Y (HB1xp67_ASAP7_75t_R)
       0.0391    0.9600 v hold10493/Y (HB1xp67_ASAP7_75t_R)
                 0.9602 v u_patch_fetch.beat_data[74]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

Hold at FF (``timing/func/FF/hold.rpt``), +8.7 ps, from
``u_patch_fetch.address_high[3]`` to ``u_patch_fetch.request_single[1]``
(arrival 202.1 ps against 193.4 ps required).

.. image:: release_1_6_units.png
   :width: 480

.. image:: release_1_6_clock.png
   :width: 480

The clock tree (``make PART=1g33 clock-report``; late arrivals at SS, early at
FF): registers from 284.7 to 349.7 ps at SS (mean 305.5 ps) and 157.3 to
184.4 ps at FF; the matcher branch spreads 62.2 ps, the front end 38.0 ps.
1,270 clock buffers and 304 clock gates; ten ungated clock nets carry the
delay buffer.

Spare flops
-----------

The requirement of clocked spare flops was missed by three layouts, each of
which broke a bar, so the layout above keeps the 1.2 GHz grade's spare flops
without a clock:

* ``g133_spares_port``: the 30 spare flops hung on the clock port's net, as
  in the square and 128-bit RAM parts. Their own tree across the die ran in
  every cycle and took the workload to 6.569 mW (idle 0.886 mW), over 6.5 mW.
* ``g133_spares_before``: taken off the port's net before the tree and hung
  on the leaf of the nearest register after it. The tree came out otherwise:
  61.9 ps of skew and 2,095 hold buffers (1,085 on RAM inputs); setup
  +30.1 ps, 6.313 mW.
* ``g133_spares_after``: left on the port's net for the tree and moved to
  those leaves after it, with the spares' own buffers removed: 6.305 mW and
  1,945 hold buffers, but 68.0 ps of skew (setup +29.6 ps, hold +8.1 ps).

Open
----

* No release run: sign-off with ``--release``, the rebuild of the released
  parts' DEFs on the final commit, the frozen read of the revision and
  ``make PART=1g33 record`` were not run for this release. A rebuild on
  commit 9f0ddd1 reproduced the base, revision and 1.2 GHz grade DEFs before
  it was stopped; the square and 128-bit RAM parts were not rebuilt.
* Clocked spare flops (above). IR drop was not measured.
* Skew (57.8 against 58.2 ps), power (6.376 against 6.5 mW) and setup
  (+13.6 against +10 ps) are met narrowly, on the read port's data inputs,
  which carry three hold buffers each.
* D_match is stated from the RTL and was measured with a probe outside the
  repository; no committed check measures it.

