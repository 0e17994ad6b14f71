GME block integration notes
===========================

The GME block is delivered as one flat ASAP7 macro, ``gme``, with nine
fakeram macros inside it. Its ports and their behaviour are given in the
interface specification (GME block interface). This document gives what the
chip needs to place, connect, supply, clock and time the macro.

The figures come from run ``routed_repair``, the routed layout of commit
b55346e with the RTL of commit 6a52549, unless a table names another run. Its
sign-off figures are from ``signoff run --only slack,electrical,clocks`` on
that layout (see the run record Flow and sign-off timing brought together).
The RAMs have a typical-only timing view and abstract power figures, so every
figure that rests on them is marked as an estimate.

The die of run ``routed_repair`` is 290.304 x 183.060 um, with the core
2.16 um inside it on every side. The floorplan sizes the core from the
synthesized cell area at 54% utilization, and the RTL changes after freeze
brought that area to 8,555.4 um2, so this outline is 0.432 um narrower and
0.270 um lower than the 290.736 x 183.330 um of the RTL freeze. The chip
must take the outline from the abstract of the delivered layout.

Pins
----

Every signal pin is a rectangle on the die edge, 0.084 um deep and 0.024 um
wide. The pins of each interface stand in one span of the edge that faces
their logic, between two RAMs.

====================  =====  =====  ====  ====================  ===========  ====================
Interface             Edge   Layer  Pins  Span (um)             Least pitch  Allowed range (um)
                                                                (um)
====================  =====  =====  ====  ====================  ===========  ====================
pixel stream          west   M4     14    y 90.060 to 96.204    0.096        y 86.660 to 96.364
scan                  west   M4     17    y 86.700 to 96.300    0.096        y 86.660 to 96.364
frame-store read      north  M5     308   x 116.364 to 193.932  0.096        x 116.338 to 194.016
match stream          east   M4     67    y 94.956 to 131.820   0.096        y 44.660 to 138.364
====================  =====  =====  ====  ====================  ===========  ====================

The pixel stream's row counts ``clk`` and ``rst_n``, and the scan row
``scan_en``, ``scan_in`` and ``scan_out``.

Positions are pin centres from the die's lower left corner. The pin placer
puts each pin near the logic that it serves, anywhere in the allowed range
(between ``u_line_ram0`` and ``u_line_ram1`` on the west, ``u_score_ram``
and ``u_desc_ram1`` on the north, ``u_pos_ram1`` and ``u_pos_ram0`` on the
east), on every second routing track. The pitch is therefore not uniform,
the bits of a bus are not in order, and the scan pins are interleaved with
the pixel pins. A later layout can move pins within the allowed range, so the
chip should keep the whole range free for the block's wires.

The position of every pin is in ``doc/pin_map.csv`` (port, direction, edge,
layer, x_um, y_um). ``scripts/pin_map.py`` writes it from the final DEF
(``python3 scripts/pin_map.py build/flow/results/asap7/gme/base/6_final.def
doc/pin_map.csv``) and names that DEF on its first line. The script stops
with an error, and writes nothing, when a pin has no placement or shape, or
lies on no edge or on two edges of the die.

Blockages
~~~~~~~~~

The abstract obstructs M1 to M7, and the threshold-voltage layers, over the
whole die. On M8 and M9 the die holds only the supply straps, which are the
``VDD`` and ``VSS`` pins. The chip must place no cell over the die and route
no signal across it on any layer, since M8 and M9 carry only power. The
chip's wires reach the pins from outside the die on each pin's own layer.
The placement blockages inside the block (between the RAMs of a column, and
the soft keep-outs at the RAMs' pin edges) do not reach the abstract.

Supplies
--------

The block has one supply, ``VDD`` at 0.70 V nominal, and ``VSS``. The grid
reaches from the cell rows to M9.

=====  ===========  ==========  ===========  ===========================================
Layer  Direction    Width (um)  Pitch (um)   Straps
=====  ===========  ==========  ===========  ===========================================
M1     along rows   0.018       0.54         on every row edge, both rails
M2     along rows   0.018       0.54         over M1
M5     north-south  0.12        5.4          one of each rail per pitch
M6     east-west    0.288       5.4          one of each rail per pitch
M7     north-south  0.544       10.8         one of each rail per pitch
M8     east-west    1.6         21.6         ``VDD`` at y = 9.36 + 21.6k (8),
                                             ``VSS`` at y = 6.16 + 21.6k (9)
M9     north-south  1.6         21.6         ``VDD`` at x = 9.36 + 21.6k (13),
                                             ``VSS`` at x = 6.16 + 21.6k (14),
                                             y 2.151 to 180.909
=====  ===========  ==========  ===========  ===========================================

Over each RAM, M5 straps 0.12 um wide at a 2.7 um pitch take the supply from
the RAM's M4 pins. The M8 and M9 straps are both in the supply pins of the
abstract, so the chip's grid can land on either layer.

Bump map
~~~~~~~~

The static drop is analysed with each rail fed by the chip's bumps, 50 um
apart on each rail, with the ``VSS`` bumps half a pitch (25 um) off the
``VDD`` bumps in both directions. The checkerboard of both rails is centred on
the die with a ``VDD`` bump at its lower left, so the first column and row
stand at half the remainder of the die's width and height over 25 um. A bump
lands on the die when its centre lies inside the outline, and feeds its rail
at one point, on the nearest M9 strap of its rail at the bump's height. No
point is added at the die's edge. For the outline of run ``routed_repair``,
``scripts/power_sources.py`` gives these points:

=======  ======================  ======================  ======================  ======
Rail     Bump columns x (um)     Straps fed x (um)       Bump rows y (um)        Points
=======  ======================  ======================  ======================  ======
``VDD``  7.652 + 50i, i = 0..5   9.36, 52.56, 117.36,    4.030 + 50j, j = 0..3   24
                                 160.56, 203.76, 246.96
``VSS``  32.652 + 50i, i = 0..5  27.76, 92.56, 135.76,   29.030 + 50j, j = 0..3  24
                                 178.96, 222.16, 286.96
=======  ======================  ======================  ======================  ======

The chip's M8 and M9 must feed each rail at these points or more densely.
Note that the points under [power] in signoff/gme.toml are still those of the
frozen outline (rows 0.135 um higher, and the sixth ``VDD`` column fed at
x = 268.56), so a sign-off drop figure for this layout is for those points.

Drop
~~~~

The drop analysis models each RAM at the power that the specification sets,
in place of the fakeram models' own figures: 1.5 mW for each 256x256,
0.8 mW for the 64x256 and 0.3 mW for each 256x32, 10.4 mW in all. The
specification's limit of 3% per rail (21 mV) is the block's own share, from
its M9 feed points down to its cells. The chip's own drop, from its supply to
those points, adds to it and must be budgeted at the chip level.

The drop was not measured on the layout of run ``routed_repair``. On the
layout of run ``hold_margin``, with the bump map of its outline (the frozen
one), the IR check gave these drops (estimates):

=======  ======  ===============
Rail     Points  Worst drop
=======  ======  ===============
``VDD``  24      1.44% (10.1 mV)
``VSS``  24      1.21% (8.5 mV)
=======  ======  ===============

Clock
-----

``clk`` drives one tree, built of LVT buffers (``BUFx4f`` to ``BUFx24``,
1,769 in run ``routed_repair``) with its trunks on M5 to M7. Timing assumes
``BUFx4_ASAP7_75t_R`` driving the pin. The insertion delay is the arrival at
the registers' clock pins, with the block's 5% OCV derates. The earliest and
latest arrivals were measured with OpenSTA on the final netlist and the
flow's SPEF of run ``routed_repair``, and the mean is sign-off's.

======  ============  ============  ======  ===================
Corner  Earliest, ps  Latest, ps    Mean,   Skew at the port
        (early)       (late)        ps      registers, ps
======  ============  ============  ======  ===================
SS      304.0         427.5         351.0   18.5
TT      226.0         311.0         260.5   12.6
FF      180.8         245.1         209.8   9.8
======  ============  ============  ======  ===================

The skew at the port registers is sign-off's: the largest distance of the 390
registers on port paths from the mean, against its limit of 5% of the period
(45.5 ps). Sign-off also reads 69.3 ps of skew over all registers and a
largest clock slew at a register of 26.7 ps at TT. Measured by interface at
SS with OpenSTA, the port registers lie within 15.7 ps (pixel stream and
``rst_n``, 16 registers), 13.6 ps (read port, 292), 12.7 ps (match stream,
69) and 17.9 ps (scan, 16) of the mean.

Gated branches
~~~~~~~~~~~~~~

The block has 262 clock gates. The four group gates (``u_front_gate``,
``u_describe_gate``, ``u_match_gate`` and ``u_output_gate``) are fed from the
trunk, two buffers from the pin for the front and matcher gates and deeper for
the other two, and the unit gates of each group (stage, bank and lane gates)
sit below its group gate. Every gate's test enable is ``scan_en``. The frame table's slot gates, the port registers and
the reset registers are on the ungated trunk.

======================  ============  ==========  ===========  ===================
Branch                  Gate clock    Registers   Registers    Registers at FF,
                        pin, SS (ps)              at SS, late  early (ps)
                                                  (ps)
======================  ============  ==========  ===========  ===================
``u_front_gate``        105.8         5,425       376.4 to     189.0 to 202.7
                                                  398.9
``u_describe_gate``     146.4         2,888       355.7 to     180.8 to 192.9
                                                  376.5
``u_match_gate``        107.5         9,009       358.5 to     180.9 to 212.5
                                                  427.6
``u_output_gate``       210.0         226         358.8 to     185.0 to 190.5
                                                  369.8
ungated, slot gates     none          260         353.5 to     184.9 to 193.3
                                                  373.7
======================  ============  ==========  ===========  ===================

The gate clock pins are late arrivals at SS from OpenSTA, and the register
ranges come from ``make clock-report`` on run ``routed_repair``. The widest
branch is the matcher's (69 ps at SS), where the tree builder delays the
lanes' distance registers against their group counts on purpose, to give the
lanes' adders setup slack.

RAM clocks
~~~~~~~~~~

Each RAM is clocked ahead of its registers on purpose. After the tree is
built, each RAM gets its own ``BUFx12f`` beside its clock pin, and its input
is moved up its branch one level at a time until the RAM arrives at FF 40 ps
before the earliest register that launches into it, or until setup into the
RAM would keep less than 40 ps at SS. Each RAM input needs 50 ps of hold, and
the early clock covers it in place of hold buffers (see the run record Hold
buffers and clock skew at their causes).

=================  ==========  ==========  ==========  ======================
RAM                Branch      SS, late    FF, early   Ahead of the branch's
                               (ps)        (ps)        earliest register at
                                                       FF (ps)
=================  ==========  ==========  ==========  ======================
``u_line_ram0``    front       285.1       148.5       40.5
``u_line_ram1``    front       250.9       135.3       53.7
``u_line_ram2``    front       275.9       141.2       47.8
``u_score_ram``    front       250.7       135.2       53.8
``u_patch_ram``    describe    266.2       139.4       41.4
``u_desc_ram0``    match       285.6       146.2       34.7
``u_desc_ram1``    match       287.1       151.9       29.0
``u_pos_ram0``     match       360.1       185.6       -4.7
``u_pos_ram1``     match       352.3       180.7       0.2
=================  ==========  ==========  ==========  ======================

``u_desc_ram1`` stopped one level short, because the next level up would have
left setup into it under 40 ps, and 117 of its write-data pins carry hold
buffers. The position RAMs are clocked level with the matcher's registers and
need no hold buffers. The hold and setup figures of the RAM pins are
estimates, since they rest on the typical-only view.

Shift clock
~~~~~~~~~~~

In scan shift ``clk`` runs at 250 MHz (4,000 ps) with ``scan_en`` at 1,
through the same tree. Every clock gate passes the clock in shift, since
``scan_en`` is its test enable, so the arrivals are those of the functional
mode. The chip must hold ``scan_en`` at 0 in functional operation.

Port timing
-----------

The constraints of each mode are in ``constraints/gme_func.sdc`` and
``constraints/gme_shift.sdc``. Every input and output delay counts from the
mean clock arrival at the block's registers. The constraints source
sign-off's helper ``at_mean_arrival``, which gives each delay the clock pin
of the register whose arrival is nearest the mean at every corner as its
reference pin (in run ``routed_repair``, at SS,
``u_matcher.lanes[7].u_lane.active_complement[44]``). A budget is the time
outside the block, so the block's own share of the 909 ps period is the
period less the budget, from which the 25 ps of setup uncertainty is also
taken. Timing assumes ``BUFx2_ASAP7_75t_R`` driving every input but ``clk``,
and 4 fF on every output.

Worst slack in run ``routed_repair`` (sign-off, mode ``func``):

==============================  ===========  =========  ===========  ===========
Ports                           Budget,      Block's    Setup slack  Hold slack
                                max / min    share      at SS (ps)   at FF (ps)
                                (ps)         (ps)
==============================  ===========  =========  ===========  ===========
pixel stream inputs             360 / 0      549        264.3        24.9
``rst_n``                       360 / 0      549        90.4         46.5
read port inputs                450 / 0      459        122.8        26.3
read port outputs               450 / 0      459        205.3        57.3
``m_axis_match_tready``         410 / 0      499        109.1        26.4
match stream outputs            410 / 0      499        215.1        56.1
``scan_in``                     360 / 0      549        222.9        24.2
``scan_out``                    360 / 0      549        244.4        70.5
==============================  ===========  =========  ===========  ===========

Every input is captured by a flop right after its pin and every output comes
from a flop, except ``m_axi_fs_arready`` and ``m_axis_match_tready``, which
pass a few gates of handshake logic. These two, and ``rst_n``, which also
feeds the enables of the describe and output group gates, have the least
setup slack of their interfaces. Hold is least at FF at every port. OpenSTA on
the flow's SPEF gives the same worst ports, within 7 ps at SS.
No port path passes through a RAM.

``scan_en`` is held at 0 in the functional mode. In scan shift every port has
a budget of 1,000 ps each way, and sign-off read 2,541.4 ps of setup slack at
SS in that mode.

Reset
-----

``rst_n`` is synchronous and active low, and is registered at the port with
the budget of the pixel stream. It must be low for at least 4 consecutive
rising edges of ``clk``. What each port does while ``rst_n`` is low and in the
first cycles after it is given in the interface specification (GME block
interface, section Reset). In short, with E0 the first edge at which
``rst_n`` is sampled high:

============================  ===================================  ===================================
Ports                         While ``rst_n`` is low               After reset
============================  ===================================  ===================================
pixel stream                  transfers are not taken              a transfer at E0 is discarded, and
                                                                   every transfer from E0 + 1 is taken
``m_axi_fs_arvalid``          low from the first edge that         no request before E0 + 2
                              samples ``rst_n`` low
``m_axi_fs_rready``           low from that edge                   high from E0 + 2
read data channel             beats outstanding at the reset are   no beat is taken before E0 + 2
                              not delivered, since the fabric
                              shares ``rst_n``
``m_axis_match_tvalid``       low from that edge, and frames       no word before E0 + 2
                              in flight end without a trailer
============================  ===================================  ===================================

Note that a configuration packet whose first byte falls on E0 is rejected,
as the interface specification states.

Scan
----

Every flop is a scan flop (``SDFH``), and eight chains run from
``scan_in[i]`` to ``scan_out[i]``. They are stitched after the first
placement, branch by branch of the clock tree from south to north, and split
evenly. In run ``routed_repair`` every chain holds 2,226 flops, 17,808 in
all.

An ``SDFH`` flop has only ``QN``, which drives the next flop's ``SI``, so a
chain of odd length returns its data inverted. Every chain here has an even
length and returns it as sent. ``make scan-shift`` on the routed netlist of
run ``routed_repair`` passed: each ``scan_out`` gave back its chain's
pseudo-random sequence, as sent, exactly 2,226 cycles later (2,738 cycles in
all). Capture and the scan ports' timing at the tester are not simulated.

Register copies
---------------

The broadcast register of the matcher drives all 13 lanes. It is held in two
equal copies in the RTL (``BROADCAST_COPIES``), loaded from the same read
register under the same clock gate, with lanes 0 to 6 reading copy 0 and lanes
7 to 12 copy 1 (see the run record Register copies of the broadcast). The
copy step of the flow lists registers after placement and makes no copies of
its own. The table gives the worst setup slack at SS of each copy's bits, at
placement and after routing. Before copying means the trial
``single_broadcast``, the same flow and RTL with one register.

================================  =====  ====  =====  ===========  ===========
Register                          Lanes  Bits  Loads  Placed (ps)  Routed (ps)
================================  =====  ====  =====  ===========  ===========
before, ``u_matcher.broadcast``   0-12   256   13     -0.8         67.1
after, copy 0                     0-6    256   7      17.9         68.7
after, copy 1                     7-12   256   6      27.5         65.9
================================  =====  ====  =====  ===========  ===========

The advance of the line buffer, the window and the scoring pipeline reaches
its flops through clock gates, which are driven by a stage valid register or
a few gates, so no enable driver has more than 22 loads and none is copied. Their slack before and after copying is the same. The table gives
each advance gate of run ``routed_repair`` (``make copies-report``), with the
flops it clocks, the loads of the cell that drives its enable, and the setup
slack at that enable at SS.

======================================  ==================================  =====  =====  ===========  ===========
Gate                                    Enable driven by                    Loads  Flops  Placed (ps)  Routed (ps)
======================================  ==================================  =====  =====  ===========  ===========
``u_line_buffer.u_pixel_gate``          ``u_pixel_in.pix_valid``            5      81     628.6        506.2
``u_line_buffer.u_even_gate``           ``u_line_buffer.read_odd``          2      768    704.3        441.3
``u_line_buffer.u_odd_gate``            ``u_line_buffer.capture_odd``       1      768    710.4        437.4
``u_line_buffer.u_tail_gate``           logic                               22     192    362.0        295.8
``u_line_buffer.assembly_byte[i]``      logic, for each of the 32 gates     1-22   8      364.9 to     280.3 to
                                                                                          455.5        394.8
``u_window.u_shift_gate``               ``u_line_buffer.column_valid``      2      369    678.3        484.9
``u_score_pipe.u_stage1_gate``          ``u_window.window_valid``           2      147    705.1        516.0
``u_score_pipe.u_stage2_gate``          ``u_score_pipe.stage1_valid``       2      197    649.0        498.9
``u_score_pipe.u_stage3_gate``          ``u_score_pipe.stage2_valid``       2      128    703.4        546.5
``u_score_pipe.u_stage4_gate``          ``u_score_pipe.stage3_valid``       2      32     707.6        482.7
======================================  ==================================  =====  =====  ===========  ===========

At placement the clock is ideal, so the enables lose slack once the gates'
clock arrives early in the routed tree.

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
``gme.lef``                                        abstract: the outline (290.304 x 183.060 um), the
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
early clock-to-output time at every output.

A model is optimistic where it asks less setup or hold than the block needs,
or gives an output later on its early edge or sooner on its late edge. The
check fails when a figure is optimistic by more than 5 ps or pessimistic by
more than 10 ps, when a port has a figure on one side only, or when a file is
missing. A pessimistic model only costs the chip margin, and the router's
timer, which writes the models, reads some cells' early delays up to 6 ps
longer than OpenSTA (see the tool notes, Hand-off views). The check also
fails when the abstract lacks a pin for a port, or ``VDD`` or ``VSS`` on M8
and M9.

The views of run ``routed_repair`` pass. The table gives the largest
differences (model less flat) of the 1,544 figures of each corner.

======  ==================  ==================  ==================  ==================
Corner  Setup, optimistic   Hold, optimistic    Setup, pessimistic  Hold, pessimistic
        (ps)                (ps)                (ps)                (ps)
======  ==================  ==================  ==================  ==================
SS      -0.14               -0.20               +6.16               +5.68
TT      -0.14               -0.00               +1.91               +3.11
FF      -0.10               -0.02               +0.99               +2.50
======  ==================  ==================  ==================  ==================

The largest pessimistic setup and hold figures are at ``m_axis_match_tready``
and ``m_axi_fs_arready`` at every corner. The clock-to-output figures differ
by 0.84 ps at most, and by 0.29 ps at most on the optimistic side.

Nineteen ports have no timing arc, on either side: ``m_axi_fs_rlast``, which
is not read, ``scan_en``, which is held in the functional mode, and the
17 fixed outputs of the read port (``m_axi_fs_araddr[4:0]``,
``m_axi_fs_arlen[7:1]``, ``m_axi_fs_arsize`` and ``m_axi_fs_arburst``).

The check was seen to fail on a bad input: a model figure edited 5.9 ps to
the optimistic side, or 11 ps to the pessimistic side, fails it.
With the SS model against flat timing whose constraints kept the drivers, every
clock-to-output figure differed by 24.7 to 28.6 ps, the delay of the clock's
driver, which the model leaves out, and 1,085 of the 1,128 setup and hold
figures by more than 5 ps.
