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
half the strap pitch or two bumps fall on one point.

The results below were analysed with an earlier map, which counted a ``VDD``
column past the east edge and fed it at the last strap, and had three ``VSS``
rows, the outer two 41.7 um in from the north and south edges. The IR check
alone on the same layout (run ``hold_margin``) gives these drops with the two
maps (estimates):

=======  ===================================  ==================================
Rail     Earlier map (points, worst drop)     This map (points, worst drop)
=======  ===================================  ==================================
``VDD``  24, 2.08% (14.5 mV)                  24, 1.44% (10.1 mV)
``VSS``  18, 1.55% (10.9 mV)                  24, 1.21% (8.5 mV)
=======  ===================================  ==================================

The limit of 3% of the supply belongs to this level alone, since the chip's own
drop is not shared out to it. The RAMs are modelled at 1.5 mW for each 256x256,
0.8 mW for the 64x256 and 0.3 mW for each 256x32.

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

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``,
and ``make check-views`` checks the timing models against flat timing of the
same layout. ``make signoff`` runs both after the sign-off command.
``RESULTS`` and ``VIEWS`` on the make command line take another routed build
and another output folder. The views are built files and are not kept in the
repository.

=================================================  ==================================================
File                                               Contents
=================================================  ==================================================
``gme.gds``                                        the layout merged with the RAMs' layouts, as the
                                                   flow writes it
``gme.lef``                                        abstract: the 290.736 x 183.330 um outline, the
                                                   signal pins on their edges and layers, M1 to M7
                                                   blocked over the whole die, ``VDD`` and ``VSS``
                                                   pins on the M8 and M9 straps
``gme_SS.lib``, ``gme_TT.lib``, ``gme_FF.lib``     timing models of the functional mode
``gme.v``                                          final netlist, without fill, taps and other cells
                                                   that have no logic
``gme_SS.spef``, ``gme_TT.spef``, ``gme_FF.spef``  parasitics of the final layout
``gme_func.sdc``, ``gme_shift.sdc``                constraints of each mode as read on the final
                                                   layout, with the reference pin of the port budgets
                                                   written out
=================================================  ==================================================

The M8 straps are part of the supply pins as well as the M9 straps, so the
chip's grid can land on either layer. ASAP7 has one set of extraction rules,
so the three SPEF files hold the same extraction, which the flow makes at the
end of routing. The corners differ in their libraries alone.

Each timing model is written by the router in a session of its own that reads
only the libraries of its corner, so that no corner's delays reach another
corner's model.

======  =======  ===========
Corner  Supply   Temperature
======  =======  ===========
SS      0.63 V   100 C
TT      0.70 V   25 C
FF      0.77 V   0 C
======  =======  ===========

The models are written from the functional constraints without their
``set_driving_cell`` lines, so the chip counts the drivers of ``clk`` and of
the inputs once, in its own timing. The models are of the functional mode,
with ``scan_en`` held at 0. The shift mode has no model, and its constraints
serve flat timing of the chip. The models' setup and hold checks include the block's
derates (5%, and 10% on the RAMs). Their clock-to-output delays are nominal,
with an early and a late arc on every output, so the chip must derate the
block's delays by its own 5%, as it does every cell's.

The RAMs have a typical view only, which stands in at SS and FF. Every figure
of a model that rests on a RAM is therefore an estimate, such as a port path
that starts or ends at a RAM pin, and the models' minimum period, which covers
the paths through the RAMs.

Check of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each corner, ``make check-views`` times the model in OpenSTA as the one
instance of a top with the block's ports, and times the final netlist with its
SPEF flat at the same corner. Both sides see the same ports: delays of 0
against ``clk``, a transition of 20 ps at every input and at ``clk``, 4 fF on
every output, and no clock uncertainty. The flat side has the block's own
derates, and the model's delays get 5%. The check compares, for each port and
for both edges at the port, the setup and hold at every input and the late and
early clock-to-output time at every output. It fails when a figure differs
by more than 5 ps, when a port has a figure on one side only, or when a file is
missing. It also fails when the abstract lacks a pin for a port, or ``VDD`` or
``VSS`` on M8 and M9.

The table gives the largest differences (model less flat) on the routed build
that the views were developed on, out of 1,544 figures a corner. The largest
setup and hold differences are at ``m_axis_match_tready`` and
``m_axi_fs_arready`` at every corner, and the largest clock-to-output
differences at bits of ``m_axis_match_tdata`` and at the read port's outputs.

======  ========  ========  ==================  ===================
Corner  Setup     Hold      Clock to output,    Clock to output,
                            late                early
======  ========  ========  ==================  ===================
SS      +2.08 ps  +6.09 ps  -0.97 ps            -1.35 ps
TT      +2.05 ps  +4.35 ps  +0.77 ps            -0.61 ps
FF      +1.77 ps  +2.98 ps  +0.63 ps            -0.40 ps
======  ========  ========  ==================  ===================

The SS hold of ``m_axi_fs_arready`` is over the tolerance, for both edges
(+6.1 and +5.0 ps), so the check fails there. The router's timer, which
writes the models, gives one cell on that input's shortest path 5.7 ps less
delay than OpenSTA (see the tool notes, Hand-off views). The model asks for
more hold than the block needs, which is safe for the chip, and the miss is
listed in signoff/pending.

Nineteen ports have no timing arc, on either side: ``m_axi_fs_rlast``, which
is not read, ``scan_en``, which is held in the functional mode, and the
17 fixed outputs of the read port (``m_axi_fs_araddr[4:0]``,
``m_axi_fs_arlen[7:1]``, ``m_axi_fs_arsize`` and ``m_axi_fs_arburst``).

The check was seen to fail on a bad input. In a scratch copy of the TT views,
the setup table of ``m_axi_fs_rdata[0]`` for a rising input was raised by
10 ps, and the check failed on that figure alone
(``m_axi_fs_rdata[0] setup_rise: flat -135.9, model -125.9 ps, +10.0 ps``).
With the SS model against flat timing whose constraints kept the drivers, every
clock-to-output figure differed by 24.7 to 28.6 ps, the delay of the clock's
driver, which the model leaves out, and 1,085 of the 1,128 setup and hold
figures by more than 5 ps.
