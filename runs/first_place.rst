First placement of the full design
==================================

The full RTL (eight match lanes, scoring latency of four stages) was
synthesized and placed at commit 07a5221 with ``make synth place``, then
checked with ``make equivalence check-floorplan stage-report``. Scan flops were
swapped before placement and eight chains stitched after the first global
placement. Timing is at SS with 5% OCV, 25 ps setup uncertainty and ideal
clocks, on placement parasitics. The RAMs have a typical view only, so every
figure of a path through them is an estimate.

.. image:: first_place.png

Size
----

Synthesis gave 38,786 cells, 14,750 of them flops and 242 clock gates, with
6,798 um2 of standard cells and 1.2% SLVT. The floorplan measured 7,098 um2 of
cells, which with 19,016 um2 of RAMs and 54% utilization gives a core of
278.2 x 173.9 um. Placement holds 42,151 cells beside 5,485 taps, with
8,458 um2 of cells (57.3% of the core with the RAMs), and 5.3% of them SLVT.

The count by unit comes from a synthesis that keeps the hierarchy
(``make cell-counts``, 40,198 cells in all).

==============================  ======
Unit                             Cells
==============================  ======
matcher, eight lanes of 1,370   13,452
score_pipe, Harris and FAST      6,144
patch_fetch                      3,885
line_buffer                      3,728
descriptor                       3,121
grid_select                      2,579
nms                              2,046
keypoint_queue                   1,829
pixel_in                         1,017
window                             799
match_out                          706
frame_table                        519
top and clock gates                364
==============================  ======

The plan expected about 52,000 placed cells at eight lanes. The placement
has 42,151, so eight lanes stay, and up to about fourteen would still come
under 50,000.

Timing
------

===========================  =========
Figure                       Placed
===========================  =========
setup WNS                    -37.5 ps
setup TNS                    -406.4 ps
failing endpoints            32
hold WNS (ideal clocks)      21.3 ps
===========================  =========

Every failing endpoint lies in the Harris part of ``score_pipe``
(``u_harris`` below is ``u_score_pipe.u_harris``). The ten worst paths, by
start and end:

=====  ==================================================================  ==========
Paths  Start -> end                                                        Worst (ps)
=====  ==================================================================  ==========
3      ``u_harris.stage2_sxy_ones`` -> ``u_harris.stage3_r_sum``           -37.5
1      ``u_harris.stage2_sxx_plus_syy`` -> ``u_harris.stage3_r_sum``       -19.5
1      ``u_harris.stage2_sxy_ones`` -> ``u_harris.stage3_r_carry``         -18.2
3      ``u_window.window_column`` -> ``u_harris.stage1_column_xy_sum``     -34.2
1      ``u_window.window_column`` -> ``u_harris.stage1_column_xx_sum``     -27.4
1      ``u_window.window_column`` -> ``u_harris.stage1_column_xy_carry``   -21.6
=====  ==================================================================  ==========

So the column products of stage 1 and the R sum of stage 3 each need about
40 ps. The stage report puts every scoring stage above the floor of 55% of the
period (500 ps):

=====  =========  ==========  ===========  ==========
Stage  Registers  Worst (ps)  Share        Slack (ps)
=====  =========  ==========  ===========  ==========
1      166        870.2       95.7%        -34.2
2      198        860.2       94.6%        -5.5
3      137        892.0       98.1%        -37.5
4      33         827.3       91.0%        23.8
=====  =========  ==========  ===========  ==========

Checks
------

The placed netlist is equivalent to the RTL with ``scan_en`` held at 0 and
the scan outputs left out. The floorplan check passed: utilization 54.00%,
aspect 1.600, every RAM in R0 or MY inside the core with a keep-out along its
pin edge and at least 20.7 um clear before it, 406 ports on their edges,
eight chains of 1,843 and 1,844 flops covering all 14,750 scan flops, and
``scan_en`` reaching every scan flop and clock gate. The sign-off command's
early run passed its placement, exceptions, constrained and sdc checks in
both modes, once the port entries for drivers, loads, ``rst_n``, scan and
the shift mode were added to the configuration.

Run times on eight threads:

====================  ========  ===========
Step                  Time (s)  Memory (MB)
====================  ========  ===========
make synth            25        650
make place            72        760
make equivalence      44        1,600
make check-floorplan  24        260
make stage-report     4         390
early run             169       940
====================  ========  ===========

Not checked: routing, the clock tree, hold at FF, power and IR drop, which
come after placement.
