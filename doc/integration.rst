GME block integration notes
===========================

The GME block is delivered as one flat ASAP7 macro, ``gme``, with nine
fakeram macros inside it. The die is 290.736 x 183.330 um, and the core sits
2.16 um inside it on every side. The ports and their behaviour are given in the
interface specification. This document gives what the chip
needs to place, supply, clock and time the macro, and the figures that the
layout reached.

Pins and layers
---------------

Signals use M1 to M7 inside the macro, and M8 and M9 carry only the supply grid.
The pins stand on the edges that face their logic.

=========================================  =====  =====
Interface                                  Edge   Layer
=========================================  =====  =====
``clk``, ``rst_n``, pixel stream and scan  west   M4
frame-store read port                      north  M5
match stream                               east   M4
=========================================  =====  =====

Supplies
--------

``VDD`` and ``VSS`` are pins on the macro's M9 straps, which run north to south,
1.6 um wide, one strap of each rail every 21.6 um. The M8 straps below them run
east to west at the same pitch. The chip's grid lands on the M9 straps.

The static drop is analysed with each rail fed by the chip's bumps, 50 um apart
on each rail, with the ``VSS`` bumps half a pitch (25 um) off the ``VDD`` bumps
in both directions. Both rails together therefore form a checkerboard at 25 um.
The analysis assumes that checkerboard centred on the die with a ``VDD`` bump at
its lower left, so the first column and the first row stand at half the
remainder of the die's width and height over 25 um (7.868 um and 4.165 um). A
bump lands on the die when its centre lies inside the outline. Each bump that
lands feeds its rail at one point, on the nearest M9 strap of its rail at the
bump's height, and no point is added at the die's edge.

=======  ======================  ======================  ======================  ======
Rail     Bump columns x (um)     Straps fed x (um)       Bump rows y (um)        Points
=======  ======================  ======================  ======================  ======
``VDD``  7.868 + 50i, i = 0..5   9.36, 52.56, 117.36,    4.165 + 50j, j = 0..3   24
                                 160.56, 203.76, 268.56
``VSS``  32.868 + 50i, i = 0..5  27.76, 92.56, 135.76,   29.165 + 50j, j = 0..3  24
                                 178.96, 222.16, 286.96
=======  ======================  ======================  ======================  ======

The points stand under [power] in signoff/gme.toml and are written by
``scripts/power_sources.py`` from the floorplan's DEF, which stops with an error
when a rail has no M9 strap, or when a bump finds no strap of its rail within
half the strap pitch or two bumps fall on one point. The limit of 3% of the
supply belongs to this level alone, since the chip's own drop is not shared out
to it. The RAMs are modelled at 1.5 mW for each 256x256, 0.8 mW for the 64x256
and 0.3 mW for each 256x32.

Drivers and loads
-----------------

Timing assumes ``BUFx4_ASAP7_75t_R`` driving ``clk``, ``BUFx2_ASAP7_75t_R``
driving every other input, and 4 fF on every output. Port budgets count from the
mean clock arrival at the registers, as the constraints state.

Clock tree
----------

One tree runs from the ``clk`` pin. The four group clock gates
(``u_front_gate``, ``u_describe_gate``, ``u_match_gate`` and
``u_output_gate``) sit directly on the pin's net, at the top of the tree, and
the stage clock gates of each group sit below its gate. The tree builder is kept
to 30 ps of skew and builds on buffers alone, and the trunks are routed on M5 to
M7.

Each RAM's clock pin is taken off the clock before the tree is built, because
the tree builder would otherwise give the RAMs a tree of their own, clocked
well before their registers. After the tree is built, each RAM gets a
``BUFx12f_ASAP7_75t_R`` beside its clock pin, fed from the net that feeds the
nearest register leaf of its own gated branch. The RAM is then clocked with the
registers of that leaf.

Register copies
---------------

After global placement the flow lists every register whose loads, counted
through buffers and inverters, are more than 12 or spread over more than
60 um, with its worst slack on the placement estimate. Such a register that
misses the period with 25 ps of margin can be given copies, each driving the
loads of one region, and a copy stays only if the register's worst slack is
better with it on the same estimate. Copies are stitched into the scan chains
with every other flop, and named after their register with the suffix
``_copy1``, ``_copy2`` and so on.

The delivered layout has no copies (``CLONE_COPIES = 0``), because the
repository's equivalence check finds no proof for a netlist with copies within
its budget, and the routed design meets setup without them. The table gives the
registers that were copied in a trial placement (run ``first_route``), with
their loads and worst slack at placement before and after copying.

==================================================  =====  ======  ==========  ===========  ==========
Register                                            Loads  Copies  Loads a     Slack        Slack
                                                                   copy, most  before (ps)  after (ps)
==================================================  =====  ======  ==========  ===========  ==========
``u_matcher.broadcast_complement[101]``             13     1       12          15.2         23.6
``u_matcher.broadcast_complement[122]``             13     1       10          2.0          42.4
``u_score_pipe.u_harris.stage2_sxx[0]``             16     1       15          -24.7        -10.0
``u_score_pipe.u_harris.stage2_sxx[11]``            15     1       9           -21.4        -18.6
``u_score_pipe.u_harris.stage2_sxx[4]``             15     1       8           -35.6        -28.5
``u_score_pipe.u_harris.stage2_sxx_plus_syy[14]``   20     2       8           -24.5        -5.0
``u_score_pipe.u_harris.stage2_syy[10]``            15     1       11          -25.0        -4.6
``u_score_pipe.u_harris.stage2_syy[6]``             15     1       9           -28.1        -15.4
==================================================  =====  ======  ==========  ===========  ==========

Copies of ``u_score_pipe.u_harris.stage2_sxx_plus_syy[3]`` and
``u_score_pipe.u_harris.stage2_syy[12]`` lost slack and were taken back. The
other 254 bits of ``u_matcher.broadcast_complement`` have 13 loads each within
25 um and more than 25 ps of slack. The advance of the scoring pipeline reaches
its stage registers through stage clock gates, so no stage valid register has
more than 12 loads. The reset and valid registers with the most loads all have
ample slack, so none of them is copied:

==================================  =====  ===========  ==========
Register                            Loads  Spread (um)  Slack (ps)
==================================  =====  ===========  ==========
``u_match_out.hold_valid``          194    78.8         288.7
``u_match_out.skid_valid``          190    69.9         283.2
``u_match_out.word_valid``          72     78.8         207.3
``u_patch_fetch.beat_valid``        59     59.1         166.2
``reset_fetch``                     49     41.3         480.8
``reset_select``                    35     116.2        255.6
``reset_matcher``                   30     25.6         315.5
``reset_queue``                     23     23.6         477.4
``reset_port``                      15     141.4        523.2
``u_matcher.broadcast_valid``       14     47.0         554.2
==================================  =====  ===========  ==========

Results
-------

The figures come from the whole sign-off run of run ``hold_margin`` (layout of
commit e7627ab), which ended open on the testbench's mutants item alone. Paths
through the RAMs, power and IR drop rest on the fakeram models, whose Liberty
is typical only, so those figures are estimates.

===============================  ======================
Figure                           Value
===============================  ======================
setup slack, func at SS          12.1 ps
hold slack, func at FF           4.9 ps
hold slack, func at SS           13.7 ps
setup slack, shift at SS         2,479 ps
clock latency at SS              436 ps
clock skew                       146.6 ps
placed cells                     74,842
cell area                        12,380 um2
utilization (cells and RAMs)     61.6%
router violations and DRC        0 and 0
power on the workload at TT      29.0 mW (RAMs 23.4 mW)
static IR drop                   2.08% (14.5 mV)
===============================  ======================
