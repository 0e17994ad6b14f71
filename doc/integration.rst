GME block integration notes
===========================

The GME block is delivered as one flat ASAP7 macro, ``gme``, with nine
fakeram macros inside it. Its ports and their behaviour are given in the
interface specification (GME block interface). This document gives what the
chip needs to place, connect, supply, clock and time the macro.

The figures come from run ``release_1_2``, the metal-only revision of commit
c5410b0, unless a table names another run. Its sign-off figures are from
``make record`` on that layout (``signoff run --record``, runs/signoff.csv),
which the release run on a clean checkout rebuilt byte for byte and
reproduced. The revision changes wiring alone, so every figure of the cells,
the clock tree, the pins and the supplies is that of its base, run
``base_1_2``.
The RAMs have a typical-only timing view and abstract power figures, so every
figure that rests on them is marked as an estimate.

The die is 290.736 x 183.330 um, the outline fixed at RTL freeze, and the core
(286.416 x 179.010 um) lies 2.16 um inside it on every side. The floorplan
takes the core size as given, so a new netlist no longer moves the outline.
The earlier run ``routed_repair`` sized the core from its own netlist and had
a die of 290.304 x 183.060 um, so a chip floorplan made from its abstract must
be redone. The chip must take the outline from the abstract of the delivered
layout.

Pins
----

Every signal pin is a rectangle on the die edge, 0.084 um deep and 0.024 um
wide. The pins of each interface stand in one span of the edge that faces
their logic, between two RAMs.

====================  =====  =====  ====  ====================  ===========  ====================
Interface             Edge   Layer  Pins  Span (um)             Least pitch  Allowed range (um)
                                                                (um)
====================  =====  =====  ====  ====================  ===========  ====================
pixel stream          west   M4     14    y 94.860 to 96.492    0.096        y 86.660 to 96.652
scan                  west   M4     17    y 86.700 to 96.588    0.096        y 86.660 to 96.652
frame-store read      north  M5     308   x 116.460 to 194.220  0.096        x 116.434 to 194.304
match stream          east   M4     67    y 94.476 to 138.636   0.096        y 44.660 to 138.652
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
                                             y 2.151 to 181.179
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
point is added at the die's edge. For the outline (the same in every run
since ``closure``),
``scripts/power_sources.py`` gives these points, which are also the points
under [power] in ``signoff/gme.toml``:

=======  ======================  ======================  ======================  ======
Rail     Bump columns x (um)     Straps fed x (um)       Bump rows y (um)        Points
=======  ======================  ======================  ======================  ======
``VDD``  7.868 + 50i, i = 0..5   9.36, 52.56, 117.36,    4.165 + 50j, j = 0..3   24
                                 160.56, 203.76, 268.56
``VSS``  32.868 + 50i, i = 0..5  27.76, 92.56, 135.76,   29.165 + 50j, j = 0..3  24
                                 178.96, 222.16, 286.96
=======  ======================  ======================  ======================  ======

The chip's M8 and M9 must feed each rail at these points or more densely.

Drop
~~~~

The drop analysis models each RAM at the power that the specification sets,
in place of the fakeram models' own figures: 1.5 mW for each 256x256,
0.8 mW for the 64x256 and 0.3 mW for each 256x32, 10.4 mW in all. The
specification's limit of 3% per rail (21 mV) is the block's own share, from
its M9 feed points down to its cells. The chip's own drop, from its supply to
those points, adds to it and must be budgeted at the chip level.

On the layout of run ``release_1_1``, with the points above, sign-off's IR
check gave these drops (estimates):

=======  ======  ===============  ==========================================
Rail     Points  Worst drop       Worst point
=======  ======  ===============  ==========================================
``VDD``  24      1.65% (11.5 mV)  ``clkbuf_0__019725_`` (80.24, 83.43 um)
``VSS``  24      1.83% (12.8 mV)  ``clkbuf_0__019725_`` (80.24, 83.70 um)
=======  ======  ===============  ==========================================

Both rails drop most at the same cell, the first clock buffer below
``u_front_gate``, which stands beside the gap between ``u_line_ram2`` and
``u_score_ram``.

Clock
-----

``clk`` drives one tree, built of SLVT buffers (``BUFx4f`` to ``BUFx24``,
1,102 in run ``release_1_1``) with its trunks on M5 to M7. Timing assumes
``BUFx4_ASAP7_75t_R`` driving the pin. The insertion delay is the arrival at
the registers' clock pins as sign-off's timing check reads it in mode
``func``, and the skew at the port registers is sign-off's.

======  ============  ============  ======
Corner  Earliest, ps  Latest, ps    Mean,
                                    ps
======  ============  ============  ======
SS      279.4         334.3         307.5
TT      211.8         252.0         232.1
FF      176.0         211.9         192.1
======  ============  ============  ======

The skew at the port registers, the largest distance of the registers on
port paths from the mean, is 23.9 ps at SS, against sign-off's limit of
5% of the period (45.5 ps). Sign-off also reads 54.9 ps of skew over all
registers at SS and a largest clock slew at a register of 34.3 ps at TT.

Gated branches
~~~~~~~~~~~~~~

The block has 274 clock gates. The four group gates (``u_front_gate``,
``u_describe_gate``, ``u_match_gate`` and ``u_output_gate``) are SLVT
``ICGx5``, since every register's clock passes one of them, and the 270 unit
gates (stage, bank, lane and row-number gates) are LVT ``ICGx2``. The gates
are sized before the tree is built, because the tree's repair leaves them
alone and an ``ICGx2`` at the top of a group took up to 121 ps at SS to drive
the group's first buffer. The group gates are fed from the trunk, and the
unit gates of each group sit below its group gate. Every gate's test enable is
``scan_en``. The frame table's slot gates, the port registers and the reset
registers are on the ungated trunk. Twelve of the unit gates, on the row
numbers of the front end, open only when the value to be loaded differs from
the one held.

======================  ============  ==========  ===========  ===================
Branch                  Gate clock    Registers   Registers    Registers at FF,
                        pin, SS (ps)              at SS, late  early (ps)
                                                  (ps)
======================  ============  ==========  ===========  ===================
``u_front_gate``        124.7         5,425       319.0 to     168.4 to 187.5
                                                  348.5
``u_describe_gate``     156.0         2,888       322.1 to     167.9 to 180.1
                                                  338.4
``u_match_gate``        132.7         9,009       312.1 to     168.7 to 195.7
                                                  360.3
``u_output_gate``       216.0         226         312.4 to     164.4 to 171.1
                                                  320.5
ungated, slot gates     none          260         300.0 to     165.2 to 171.3
                                                  313.5
======================  ============  ==========  ===========  ===================

The gate clock pins are late arrivals at SS from OpenSTA on the flow's SPEF,
and the register ranges come from ``make clock-report`` on run
``release_1_1``, with the 5% OCV derates. The widest branch is the matcher's
(48.3 ps at SS). Its latest registers are the sources of the lanes' copies,
whose gates are clocked one buffer later on purpose (below).

RAM clocks
~~~~~~~~~~

Each RAM input needs 50 ps of hold at every corner, and each RAM gives its
read data a fixed 218 ps after its clock (typical view), while the registers'
clock is about 1.8 times slower at SS than at FF. A RAM clocked early spares
hold buffers on its inputs at FF and costs them on its outputs at SS. After
the tree is built, each RAM gets its own ``BUFx12f`` beside its clock pin,
and the buffer's input is tried at every level of the RAM's branch, from the
feed of its nearest register leaf up to the branch's gate. It is kept at the
lowest level where hold before repair reaches 30 ps into the RAM and 15 ps
out of it, with 30 ps of setup kept into and out of the RAM at SS
(``ram_clocks.txt`` in the flow's reports).

=================  ==========  ==========  ==========  ===========  =========  =========
RAM                Branch      SS, late    FF, early   Ahead of     Hold in,   Hold out,
                               (ps)        (ps)        its writers  FF or SS   FF or SS
                                                       at FF (ps)   (ps)       (ps)
=================  ==========  ==========  ==========  ===========  =========  =========
``u_line_ram0``    front       256.2       136.0       38.6         42.7       94.1
``u_line_ram1``    front       277.7       154.0       20.1         32.3       110.6
``u_line_ram2``    front       253.3       134.0       39.3         38.4       90.8
``u_score_ram``    front       223.3       121.7       54.4         52.6       47.4
``u_patch_ram``    describe    233.0       125.0       43.9         46.3       75.2
``u_desc_ram0``    match       264.5       144.5       29.9         32.2       112.7
``u_desc_ram1``    match       253.9       141.3       33.1         56.8       107.2
``u_pos_ram0``     match       364.1       198.9       -31.2        25.3       216.2
``u_pos_ram1``     match       333.0       180.0       -12.3        36.7       209.7
=================  ==========  ==========  ==========  ===========  =========  =========

The arrivals and slacks come from OpenSTA on the final netlist and the flow's
SPEF of run ``release_1_1``, with the hold buffers in place. Hold buffers
remain on 245 RAM input pins, 350 buffers in all, 181 of the pins the write
data of ``u_desc_ram1``, whose clock is held at its level by setup into its
enable. The worst setup slack at a RAM input is 137.1 ps at SS
(``u_desc_ram1``). These slacks are estimates, since they rest on the
typical-only view.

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
reference pin (in run ``release_1_1``, at SS,
``u_line_buffer.slot_word2[210]``). A budget is the time
outside the block, so the block's own share of the 909 ps period is the
period less the budget, from which the 25 ps of setup uncertainty is also
taken. Timing assumes ``BUFx2_ASAP7_75t_R`` driving every input but ``clk``,
and 4 fF on every output.

Worst slack in run ``release_1_1`` (sign-off, mode ``func``):

==============================  ===========  =========  ===========  ===========
Ports                           Budget,      Block's    Setup slack  Hold slack
                                max / min    share      at SS (ps)   at FF (ps)
                                (ps)         (ps)
==============================  ===========  =========  ===========  ===========
pixel stream inputs             360 / 0      549        265.5        23.5
``rst_n``                       360 / 0      549        95.0         35.5
read port inputs                450 / 0      459        119.8        15.8
read port outputs               450 / 0      459        201.2        54.3
``m_axis_match_tready``         410 / 0      499        146.6        30.5
match stream outputs            410 / 0      499        228.3        51.5
``scan_in``                     360 / 0      549        197.4        36.1
``scan_out``                    360 / 0      549        229.6        73.1
==============================  ===========  =========  ===========  ===========

Every input is captured by a flop right after its pin and every output comes
from a flop, except ``m_axi_fs_arready`` and ``m_axis_match_tready``, which
pass a few gates of handshake logic. These two, and ``rst_n``, which also
feeds the enables of the describe and output group gates, have the least
setup slack of their interfaces. Hold is least at FF at every port.
No port path passes through a RAM.

``scan_en`` is held at 0 in the functional mode. In scan shift every port has
a budget of 1,000 ps each way, and sign-off read 2,546.0 ps of setup slack at
SS in that mode (run ``release_1_1``).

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
evenly. In run ``release_1_1`` every chain holds 2,226 flops, 17,808 in all.

An ``SDFH`` flop has only ``QN``, which drives the next flop's ``SI``, so a
chain of odd length returns its data inverted. Every chain here has an even
length and returns it as sent. ``make scan-shift`` on the routed netlist of
run ``release_1_1`` passed: each ``scan_out`` gave back its chain's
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
``single_broadcast``, the same RTL with one register, laid out by the flow of
commit b55346e, so its placement also differs from run ``closure`` in the
outline and the clock tree.

================================  =====  ====  =====  ===========  ===========
Register                          Lanes  Bits  Loads  Placed (ps)  Routed (ps)
================================  =====  ====  =====  ===========  ===========
before, ``u_matcher.broadcast``   0-12   256   13     -0.8         67.1
after, copy 0                     0-6    256   7      -11.2        94.6
after, copy 1                     7-12   256   6      20.5         88.0
================================  =====  ====  =====  ===========  ===========

At placement the clock is ideal and the wires are estimated, and copy 0 misses
there by 11.2 ps. The routed layout meets both copies with about 90 ps to
spare.

The advance of the line buffer, the window and the scoring pipeline reaches
its flops through clock gates, which are driven by a stage valid register or
a few gates, so no enable driver has more than 22 loads and none is copied.
Their slack before and after copying is the same. The table gives each
advance gate of run ``closure`` (``make copies-report``), with the flops it
clocks, the loads of the cell that drives its enable, and the setup slack at
that enable at SS.

======================================  ==================================  =====  =====  ===========  ===========
Gate                                    Enable driven by                    Loads  Flops  Placed (ps)  Routed (ps)
======================================  ==================================  =====  =====  ===========  ===========
``u_line_buffer.u_pixel_gate``          ``u_pixel_in.pix_valid``            5      81     589.0        508.2
``u_line_buffer.u_even_gate``           ``u_line_buffer.read_odd``          2      768    700.1        447.2
``u_line_buffer.u_odd_gate``            ``u_line_buffer.capture_odd``       1      768    712.6        444.3
``u_line_buffer.u_tail_gate``           logic                               22     192    390.0        215.2
``u_line_buffer.assembly_byte[i]``      logic, for each of the 32 gates     1-22   8      349.9 to     322.3 to
                                                                                          468.8        413.8
``u_window.u_shift_gate``               ``u_line_buffer.column_valid``      2      369    704.2        472.9
``u_score_pipe.u_stage1_gate``          ``u_window.window_valid``           2      147    703.9        556.2
``u_score_pipe.u_stage2_gate``          ``u_score_pipe.stage1_valid``       2      197    699.6        549.5
``u_score_pipe.u_stage3_gate``          ``u_score_pipe.stage2_valid``       2      128    706.5        497.0
``u_score_pipe.u_stage4_gate``          ``u_score_pipe.stage3_valid``       2      32     702.1        571.7
======================================  ==================================  =====  =====  ===========  ===========

At placement the clock is ideal, so the enables lose slack once the gates'
clock arrives early in the routed tree.

Spare cells
-----------

The base layers hold 117 spare groups for metal-only revisions, one at each
point of a 16 um grid over the standard-cell area that lies more than 3 um
from a RAM and outside the blockages between RAMs. Each group holds the cells
below, every input on the group's own tie-low cell and every output open.
The library has no mux cell, so an AO22 with one of the group's inverters on
its select serves as one. Every fourth group also holds a flop, with its D and
clock pins tied low.

==============  ======================  ======  ==========
Type            Cell                    Count   Area (um2)
==============  ======================  ======  ==========
NAND2           NAND2x1_ASAP7_75t_R        234        20.5
NOR2            NOR2x1_ASAP7_75t_R         234        20.5
AND2            AND2x2_ASAP7_75t_R         117        10.2
OR2             OR2x2_ASAP7_75t_R          117        10.2
inverter        INVx2_ASAP7_75t_R          234        13.6
buffer          BUFx2_ASAP7_75t_R          117         8.5
XOR2            XOR2x1_ASAP7_75t_R         117        20.5
XNOR2           XNOR2x1_ASAP7_75t_R        117        20.5
AOI21           AOI21x1_ASAP7_75t_R        117        13.6
OAI21           OAI21x1_ASAP7_75t_R        117        13.6
AOI22           AOI22x1_ASAP7_75t_R        117        17.1
OAI22           OAI22x1_ASAP7_75t_R        117        17.1
mux (AO22)      AO22x1_ASAP7_75t_R         117        15.4
flop            DFFHQNx1_ASAP7_75t_R        30         8.7
tie-low         TIELOx1_ASAP7_75t_R        117         5.1
total                                    2,019       215.2
==============  ======================  ======  ==========

The spares take 2.05% of the standard-cell area (215.2 against
10,483.7 um2), and are counted apart from it in every figure of this
document. Every standard cell has a spare gate of each type within 17.3 um
(XNOR2 13.8 um, mux 17.3 um), and a spare flop within 90 um. The spares are
named ``spare_rRR_cCC_TYPE``, with RR and CC the grid row and column; the
second NAND2, NOR2 and inverter of a group end in ``_1``. Gates and tie cells
are dont_touch in the database, so that repair leaves them alone. The spare
flops are outside the scan chains and have no clock; the scan check lists
them apart.

The spares go into free sites after routing and its hold repair, and only
their tie nets are routed then. Inserted after placement or after the clock
tree, they changed what the tree builder and the repairs did (16% more tree
buffers, or 0.037 mW more at TT). Inserted last, every other cell class of the
base equals Release 1.1's.

Metal-only revisions
--------------------

A revision keeps the base layers and changes wiring and vias. Its RTL change
is a patch in eco/, applied to a copy of rtl/ (``make eco-rtl``), because
rtl/ stays the RTL from which make rebuilds the base. Its gate change is a
script on the base's routed database, run by ``make eco-layout``, which
writes the revision as flow variant ``eco``. The current revision is
described under Release 1.2 in the README.

A revision is made in these steps:

#. Write the RTL change as a patch against rtl/ in eco/, and the
   specification, model and cases that go with it. ``make eco-synth``
   synthesizes the changed RTL, which sign-off's equivalence checks compare
   with.
#. Find the registers whose next state changes, in the synthesized netlists
   of the base and the change, and the nets of the base that carry the terms
   the change needs. Use names that synthesis gives (registers, and nets and
   gates named ``_NNNNNN_``), because repair names differ between layouts.
#. Write the script in eco/ on the pattern of eco/ratio_off.tcl. Its
   ``spare_gate`` takes the free spare of a type nearest to the drivers of its
   input nets (a free spare has every input on its tie and no output net),
   connects the inputs and gives the output a new net. ``move_pin`` moves a
   load pin to a new net. Every net whose pins change is routed again from
   what is left of its wiring, new wiring within ``ECO_ROUTING_LAYERS`` (M2
   to M3), and every other signal net is held as dont_touch. Where a touched
   net's old wiring reaches M4, the router joins or trims it there.
#. ``make eco-layout`` tries router seeds in turn until the wiring of the held
   layers (``ECO_HELD_LAYERS``, M5 to M7, with the vias V4 to V6) is
   unchanged, which scripts/wire_changes.py checks against the base DEF, and
   writes the revision's final DEF, netlist and parasitics.
   ``make eco-equivalence`` proves the revision's netlist equal to the
   changed RTL.
#. Time the changed paths early (``signoff run signoff/gme_eco.toml --only
   slack``). A term that arrives late should enter as close to its register
   as the spares allow.
#. Sign off with signoff/gme_eco.toml, whose ``[frozen]`` table compares the
   revision with the base DEF (base layers, placement, pins, outline, ports
   and clock tree kept, M5 to M7 and the vias V4 to V6 unchanged) and whose
   ``files.synth`` is the changed RTL's synthesis. Add the change's own
   figures to runs/signoff.csv with ``make record`` before the release run.

Results
-------

The figures come from ``make record`` on the layout of run ``release_1_2``
(commit c5410b0), which the release run rebuilt byte for byte. Paths through
the RAMs, power and IR drop rest on the fakeram models, whose Liberty is
typical only, so those figures are estimates.

===============================  =======================================
Figure                           Value
===============================  =======================================
setup slack, func at SS          32.2 ps
hold slack, func at FF           8.6 ps
hold slack, func at SS           22.2 ps
setup slack, shift at SS         2,546 ps
clock latency at SS              307.6 ps
clock skew                       54.9 ps
skew at the port registers       23.9 ps
placed cells                     54,861, of which 2,019 spares
cell area                        10,699 um2, of which 215 um2 spares
utilization (cells and RAMs)     58.3%
router violations and DRC        0 and 0 (DRC on 114 of 570 windows)
LVS                              passes (metal and vias traced to pins)
power on the workload at TT      28.5 mW (RAMs 23.4 mW), estimate
static IR drop                   1.83% (12.8 mV) on VSS, estimate
===============================  =======================================

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/flow/views``,
and ``make check-views`` checks the timing models against flat timing of the
same layout. ``make signoff`` runs both after the sign-off command.
``FINAL_RESULTS`` and ``VIEWS`` on the make command line take another routed build
and another output folder. The views are built files and are not kept in the
repository.

``make views`` copies the flow's merged GDS only when it is newer than the
final DEF, and stops otherwise, since a flow run that ends before the GDS step
leaves the GDS of an earlier layout behind. The release runs built the GDS of
their layouts with ``make gds`` and passed DRC and LVS on it.

=================================================  ==================================================
File                                               Contents
=================================================  ==================================================
``gme.gds``                                        the layout merged with the RAMs' layouts, as the
                                                   flow writes it
``gme.lef``                                        abstract: the outline (290.736 x 183.330 um), the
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

The pins stand where Release 1.0.1 put them, so the abstract is a drop-in
for the chip's earlier floorplan. The flow places every port at its shape in
``doc/lef_pins.txt``, the list written by ``scripts/lef_pins.py`` from
Release 1.0.1's abstract, and ``make check-pins`` compares the outline and all
450 pin shapes of a new abstract with that list.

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
check fails when a figure is optimistic or pessimistic by more than 5 ps,
when a port has a figure on one side only, or when a file is missing. The
check also fails when the abstract lacks a pin for a port, or ``VDD`` or
``VSS`` on M8 and M9.

The models are written with each input of a gate timed on its own, as the
sign-off timer times it. The router's timer, which writes the models, by
default times the inputs of a gate that carry one signal as switching
together, which gives such a gate a shorter early delay; models written that
way asked up to 8.7 ps more setup and 5.9 ps more hold than flat timing on
this part, and 11.6 ps more hold on the 128-bit RAM part, and the check's
pessimistic bound was then 10 ps (see the tool notes, Hand-off views).

The views of run ``release_1_2``'s layout pass (run ``views_joint``, which
wrote the models as above from that layout). The table gives the largest
differences (model less flat) of the 1,544 figures of each corner.

======  ==================  ==================  ==================  ==================
Corner  Setup, optimistic   Hold, optimistic    Setup, pessimistic  Hold, pessimistic
        (ps)                (ps)                (ps)                (ps)
======  ==================  ==================  ==================  ==================
SS      -0.22               -0.12               +0.13               +0.29
TT      -0.19               -0.07               +0.06               +0.16
FF      -0.10               -0.05               +0.06               +0.12
======  ==================  ==================  ==================  ==================

The clock-to-output figures differ by 0.67 ps at most, and by 0.33 ps at most
on the optimistic side.

Nineteen ports have no timing arc, on either side: ``m_axi_fs_rlast``, which
is not read, ``scan_en``, which is held in the functional mode, and the
17 fixed outputs of the read port (``m_axi_fs_araddr[4:0]``,
``m_axi_fs_arlen[7:1]``, ``m_axi_fs_arsize`` and ``m_axi_fs_arburst``).

The check was seen to fail on a bad input: a model figure edited 5.9 ps to
either side fails it, and one edited 4.9 ps passes.
Against flat timing whose constraints keep the port drivers, every
clock-to-output figure of a model differs by the delay of the clock's driver,
which the model leaves out, and most setup and hold figures by more than 5 ps.

The 1.2 GHz speed grade
-----------------------

The grade ``gme_1g2`` is a second macro of the same function for the
accelerator's faster bin. It runs ``clk`` at 0.833 ns (1.2 GHz), with no
crossing, and drops into the place of the 1.1 GHz part: the same outline
(290.736 x 183.330 um), the same 450 pin shapes (``make PART=1g2
check-pins`` passes against ``doc/lef_pins.txt``), the same supplies, bump
points, corners, uncertainties (25 ps setup, 8 ps hold) and port budgets
(360, 450 and 410 ps). Its figures come from run ``release_1_3``
(commit 0372a97, runs/ record Release 1.3); RAM paths, power and IR drop are
estimates, as for the 1.1 GHz part.

RTL and build
~~~~~~~~~~~~~

Both parts are built from the same committed RTL: rtl/ with the patch
eco/ratio_off.patch applied (``make eco-rtl``), which is Release 1.2's
function, q = 0 included. The 1.1 GHz part is Release 1.2's base layout
(synthesised from rtl/ as it stands) with that change made by metal alone; the
grade synthesises the patched RTL directly at 0.833 ns and is a new layout of
all layers. ``make gds`` builds the 1.1 GHz part (base and revision), and
``make PART=1g2 gds`` the grade, into ``build/flow/results/asap7/gme/1g2``;
``make PART=1g2 views`` writes the grade's views into ``build/grade/views``
with the same files and names as the 1.1 GHz part's.

Clock and latency
~~~~~~~~~~~~~~~~~

Sign-off reads a mean clock arrival at the registers of 289.3 ps at SS,
221.0 ps at TT and 185.2 ps at FF, 51.9 ps of skew over all registers and
29.0 ps at the port registers at SS (limit 41.65 ps, 5% of the period), and a
largest clock slew at a register of 35.5 ps at TT. The flow's clock report
(late arrivals at SS, early at FF, with the derates) gives:

======  ============  ============  ======
Corner  Earliest, ps  Latest, ps    Mean,
                                    ps
======  ============  ============  ======
SS      277.2         331.7         309.1
FF      146.6         184.5         169.6
======  ============  ============  ======

The tree is built as for the 1.1 GHz part, with one difference: the 68
registers that no clock gate clocks (the port and reset registers) get one
``BUFx4f`` SLVT on each of their five clock nets after the tree, since they
otherwise arrived about 37 ps before the register mean and left 60.6 ps of
skew. The scoring latency is 4 cycles, as in the 1.1 GHz part, so the
grade's ports behave cycle for cycle as the 1.1 GHz part's.

Power, Vt and IR
~~~~~~~~~~~~~~~~

======================================  =====================  =====================
Figure                                  1.1 GHz part           grade
                                        (``release_1_2``)      (``release_1_3``)
======================================  =====================  =====================
standard-cell power, workload at TT     4.929 mW               5.352 mW
idle power, share of the workload's     0.446 mW, 9.1%         0.414 mW, 7.7%
total power, sign-off, workload at TT   28.5 mW (RAMs          30.98 mW (RAMs
                                        23.4 mW), estimate     25.50 mW), estimate
SLVT share of the cells                 8.4%                   11.4% of 55,744
standard-cell area, spares apart        10,483.7 um2           10,585.2 um2
static IR drop (estimate)               1.83% on VSS           1.72% (12.1 mV) on VDD,
                                                               1.37% (9.6 mV) on VSS
======================================  =====================  =====================

The standard-cell figures are ``make idle-power`` (5,000-cycle windows of the
workload and of idle at TT, at each part's period); the IR drop models each
RAM at the grade's powers (1.64, 0.88 and 0.33 mW, the 1.1 GHz figures scaled
by 1.2/1.1) with the same bump points. The chip's supply must carry about
2.5 mW more at 1.2 GHz.

What differs from the 1.1 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock period (0.833 ns) and the timing models: the grade's
  ``gme_SS.lib``, ``gme_TT.lib`` and ``gme_FF.lib`` are its own, and its
  ``gme_func.sdc`` carries 833 ps (scan shift stays at 4 ns).
* The cells: all layers are new, so the grade's netlist, GDS, SPEF and
  spares' places are its own; a metal-only revision of the 1.1 GHz part does
  not apply to the grade, nor the reverse.
* 11.4% SLVT against 8.4%, 1,489 hold buffers against 1,465, and 101.5 um2 more
  standard-cell area.
* The sign-off margins: setup +32.3 ps at SS (the 1.1 GHz part +32.2 ps at
  909 ps), hold +9.3 ps at FF and +27.1 ps at SS.

The views pass ``make PART=1g2 check-views`` with these largest differences
between each model and flat timing (ps, model less flat; run ``views_joint``
on run ``release_1_3``'s layout):

======  ==================  ================  ==================  =================
Corner  Setup, optimistic   Hold, optimistic  Setup, pessimistic  Hold, pessimistic
======  ==================  ================  ==================  =================
SS      -0.19               -0.05             +0.04               +0.20
TT      -0.11               -0.06             +0.13               +0.13
FF      -0.06               -0.06             +0.05               +0.07
======  ==================  ================  ==================  =================

The clock-to-output figures differ by 0.84 ps at most. Written with the
router timer's default, the models had asked up to 8.48 ps more hold at
``m_axis_match_tready`` than flat timing.

Spare inventory
~~~~~~~~~~~~~~~

The grade's base layers hold the same 117 spare groups on the same 16 um grid
as the 1.1 GHz part, with the same cells (2,019 cells, 215.2 um2, 2.03% of the
standard-cell area, 30 flops; table in section Spare cells) and the same names
(``spare_rRR_cCC_TYPE``). Their places are the grade's own: each spare goes
into the free site nearest its grid point, and where none is free within
6 um the search widens to 12 and then 24 um. None is in use.

The 1.33 GHz speed grade
------------------------

The grade ``gme_1g33`` runs ``clk`` at 0.752 ns in the 1.1 GHz part's outline,
with the same 450 pin shapes (``make PART=1g33 check-pins``), supplies,
corners, uncertainties and port budgets in ps. It is not signed off (README,
Release 1.6). Its scoring latency is 5 cycles and its D_match 2N + 12 = 38
cycles, one more each than the 1.2 GHz grade's; every other port rule holds.
On the layout of commit 9f0ddd1 sign-off reads a mean clock arrival of
287.2 ps at SS, 222.3 ps at TT and 188.1 ps at FF and 57.8 ps of skew; the
workload takes 6.376 mW of standard-cell power at TT (idle 10.0%), with 13.7%
SLVT. Its spare flops have no clock. ``make PART=1g33 views`` writes its views
into ``build/grade_1g33/views``, and ``make PART=1g33 check-views`` passed on
that layout.

The square slot
---------------

``gme_square`` is the same function at the same clock for the next chip's
square slot of 224 x 224 um, with the scaler to the south, the memory fabric
to the west and the global-motion fit to the north. It has the 1.1 GHz
part's corners, uncertainties (25 ps setup, 8 ps hold), port budgets (360,
450 and 410 ps), modes, scan chains and clock gating, and Release 1.2's
function, q = 0 included. ``make PART=square gds`` builds it into
``build/flow/results/asap7/gme/square`` and ``make PART=square views``
writes its views into ``build/square/views`` with the same files and names as
the 1.1 GHz part's. Its figures come from run ``release_1_4`` (runs/ record
Release 1.4); RAM paths, power and IR drop are estimates.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 223.992 x 223.830 um (50,136.1 um2) with the core 2.16 um in from
every edge. Signal pins are 0.024 x 0.084 um at a 0.096 um pitch:

=======  ================================================  =====  =====  ==========================
Edge     Ports                                             Pins   Layer  Span along the edge (um)
=======  ================================================  =====  =====  ==========================
south    ``s_axis_pix_*``, ``clk``, ``rst_n``, ``scan_*``  31     M5     x 69.132 to 72.012
west     ``m_axi_fs_*``                                    308    M4     y 184.332 to 213.804
north    ``m_axis_match_*``                                67     M5     x 166.188 to 172.524
east     none                                              0
=======  ================================================  =====  =====  ==========================

Within each group the pins follow the order of the port list: on the south
edge the pixel stream, then ``clk``, ``rst_n`` and the scan ports; on the others
each bus from bit 0 up. doc/lef_pins_square.txt lists every shape of the
abstract, and ``make PART=square check-pins`` compares the LEF with it.

Power pins and grid
~~~~~~~~~~~~~~~~~~~

The supply pins are the M8 and M9 straps at the 1.1 GHz part's pitch: 1.6 um
wide, 21.6 um apart on each layer, alternating ``VDD`` and ``VSS``, with the
same offsets from the core's edges; the grid below them is the 1.1 GHz
part's. The chip's bump rule on this outline gives 25 ``VDD`` and 16 ``VSS``
feed points:

=======  ==========================  =========================  ======
Rail     Bump columns x (um)         Bump rows y (um)           Points
=======  ==========================  =========================  ======
``VDD``  11.996 + 50i, i = 0..4      11.915 + 50j, j = 0..4     25
``VSS``  36.996 + 50i, i = 0..3      36.915 + 50j, j = 0..3     16
=======  ==========================  =========================  ======

Each bump feeds the nearest M9 strap of its rail at its height
(signoff/gme_square.toml, [power]).

Clock, power, Vt and IR
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin is on the south edge, and the tree runs north from it.
Sign-off reads a mean clock arrival at the registers of 286.0 ps at SS,
217.5 ps at TT and 181.2 ps at FF, 52.3 ps of skew over all registers and
27.3 ps at the port registers at SS (limit 45.45 ps), and a largest clock
slew at a register of 34.3 ps at TT. The tree has no delay buffers on its
ungated branches.

======================================  =====================  =====================
Figure                                  1.1 GHz part           square slot
                                        (``release_1_2``)      (``release_1_4``)
======================================  =====================  =====================
standard-cell power, workload at TT     4.929 mW               5.053 mW
idle power, share of the workload's     0.446 mW, 9.1%         0.534 mW, 10.6%
total power, sign-off, workload at TT   28.5 mW (RAMs          28.6 mW (RAMs
                                        23.4 mW), estimate     23.4 mW), estimate
SLVT share of the cells                 8.4%                   6.2% of 53,666
standard-cell area, spares apart        10,483.7 um2           10,392.9 um2
static IR drop (estimate)               1.83% on VSS           1.36% on VDD,
                                                               1.60% on VSS
======================================  =====================  =====================

Spare inventory
~~~~~~~~~~~~~~~

The base layers hold 126 spare groups on a 14.4 um grid centred on the core,
with the 1.1 GHz part's group contents and names (``spare_rRR_cCC_TYPE``):
2,174 cells, 231.6 um2 (2.2% of the standard-cell area), 126 ties and 32
flops. The flops are clocked from the tree, each with its data input on a
tie of its own (``spare_rRR_cCC_dff_tie``), so a revision that uses one
changes its data wiring only. None is in use.

What differs from the 1.1 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline, the pin sides and every layer: the square slot's netlist,
  GDS, SPEF, LEF and timing models are its own, and a metal-only revision of
  either released part does not apply to it.
* The clock root on the south edge, and spare flops in the clock tree.
* 1,066 hold buffers against 1,465, 6.2% SLVT against 8.4%, 90.8 um2 less
  standard-cell area, and 0.124 mW more standard-cell power at TT.
* The sign-off margins: setup +30.5 ps at SS (the 1.1 GHz part +32.2 ps),
  hold +9.1 ps at FF and +26.1 ps at SS.

The views pass ``make PART=square check-views`` with these largest
differences between each model and flat timing (ps, model less flat; run
``views_joint`` on run ``release_1_4``'s layout):

======  ==================  ================  ==================  =================
Corner  Setup, optimistic   Hold, optimistic  Setup, pessimistic  Hold, pessimistic
======  ==================  ================  ==================  =================
SS      -0.11               -0.15             +0.20               +0.18
TT      -0.17               -0.03             +0.05               +0.17
FF      -0.12               -0.04             +0.05               +0.13
======  ==================  ================  ==================  =================

The clock-to-output figures differ by 0.66 ps at most. Written with the
router timer's default, the models had asked up to 6.27 ps more setup and
5.84 ps more hold than flat timing.

The 128-bit RAMs
----------------

``gme_ram128`` is the same function at the same clock for a chip whose memory
library has no 256-word macro wider than 128 bits. It has the 1.1 GHz part's
outline (die 290.736 x 183.330 um), interface edges, corners, uncertainties,
port budgets, modes, scan chains and clock gating, and Release 1.2's function,
q = 0 included. ``make PART=ram128 gds`` builds it into
``build/flow/results/asap7/gme/ram128`` and ``make PART=ram128 views`` writes
its views into ``build/ram128/views`` with the same files and names as the
1.1 GHz part's. Its figures come from run ``release_1_5`` (runs/ record
Release 1.5); RAM paths, power and IR drop are estimates.

Memories
~~~~~~~~

Each 256x256 RAM is two ``fakeram_256x128`` macros on one address, chip
enable and write enable (``u_low`` bits 127:0, ``u_high`` bits 255:128, such
as ``u_line_ram0.u_low``). The block holds 15 macros:

============================  ===================  ======  ===================
Instances                     Macro                Count   Power for IR (each)
============================  ===================  ======  ===================
``u_line_ram0..2``,           fakeram_256x128      12      0.82 mW
``u_score_ram``,
``u_desc_ram0..1``, each
``.u_low`` and ``.u_high``
``u_patch_ram``               fakeram7_64x256      1       0.8 mW
``u_pos_ram0..1``             fakeram7_256x32      2       0.3 mW
============================  ===================  ======  ===================

The GDS holds the 256x128's layout in place of the 256x256's, and the chip's
RAM library must hold it.

Pins
~~~~

Every pin keeps its edge, layer and shape, and stands inside the allowed range
of the Pins section above. Two interfaces moved within their ranges:

==============  =====  ============================  ============================
Interface       Edge   1.1 GHz part (um)             128-bit RAM part (um)
==============  =====  ============================  ============================
frame-store     north  x 116.460 to 194.220          x 116.940 to 146.412
read
match stream    east   y 94.476 to 138.636           y 88.524 to 94.860
==============  =====  ============================  ============================

Both rows are at the least pitch of 0.096 um, in the order of the 1.1 GHz
part's pins along the edge. The match stream's row passes through the
mid-height gap of the ``u_desc_ram1`` column, which stands flush with the
east edge. The pixel, clock, reset and scan pins and the supply straps are
where the 1.1 GHz part has them. doc/lef_pins_ram128.txt lists every shape of
the abstract, and ``make PART=ram128 check-pins`` compares the LEF with it.

Clock, power, Vt and IR
~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` pin is on the west edge, as in the 1.1 GHz part. Sign-off reads a
mean clock arrival at the registers of 312.1 ps at SS, 237.9 ps at TT and
198.6 ps at FF, 56.8 ps of skew over all registers and 25.6 ps at the port
registers at SS (limit 45.45 ps), and a largest clock slew at a register of
35.3 ps at TT. The two halves of each RAM share one clock buffer, and one
trunk net of the tree (the describe, output and frame table gates, the ungated
registers and most spare flops) has two delay buffers after its driver, which
the routed stage set from the extracted arrivals.

======================================  =====================  =====================
Figure                                  1.1 GHz part           128-bit RAM part
                                        (``release_1_2``)      (``release_1_5``)
======================================  =====================  =====================
standard-cell power, workload at TT     4.929 mW               5.148 mW
idle power, share of the workload's     0.446 mW, 9.1%         0.569 mW, 11.1%
total power, sign-off, workload at TT   28.5 mW (RAMs          42.2 mW (RAMs
                                        23.4 mW), estimate     36.9 mW), estimate
SLVT share of the cells                 8.4%                   6.8% of 53,326
standard-cell area, spares apart        10,483.7 um2           10,423.9 um2
static IR drop (estimate)               1.83% on VSS           1.71% on VDD,
                                                               1.57% on VSS
======================================  =====================  =====================

The RAMs' power doubles in the sign-off estimate because the 256x128's
Liberty view charges the 256x256's energy at every clock edge, and twelve
macros are clocked where six were. A compiled memory with its own array gate
would not; the figure is the model's.

Spare inventory
~~~~~~~~~~~~~~~

The base layers hold 100 spare groups on the 1.1 GHz part's 16 um grid, with
its group contents and names: 1,733 cells, 183.0 um2, 100 ties and 25 flops.
The RAM columns and their 3 um clearances take 17 of the 1.1 GHz part's 117
grid points. The flops are clocked from the tree, each with its data input on
a tie of its own, so a revision that uses one changes its data wiring only.
None is in use.

What differs from the 1.1 GHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The macros and every layer: the part's netlist, GDS, SPEF, LEF and timing
  models are its own, and a metal-only revision of a released part does not
  apply to it.
* The read port's and the match stream's pin places (above).
* Spare flops in the clock tree, 100 spare groups against 117, and two delay
  buffers on one trunk net.
* 1,238 hold buffers against 1,465, 6.8% SLVT against 8.4%, 59.8 um2 less
  standard-cell area, and 0.219 mW more standard-cell power at TT.
* The sign-off margins: setup +39.4 ps at SS (the 1.1 GHz part +32.2 ps),
  hold +7.1 ps at FF and +24.7 ps at SS; the worst setup path is the
  ``m_axi_fs_arready`` input into the fetch logic.

``make PART=ram128 check-views`` compares the part's models with flat timing
(largest differences, ps, model less flat; run ``release_1_5``):

======  ==================  ================  ==================  =================
Corner  Setup, optimistic   Hold, optimistic  Setup, pessimistic  Hold, pessimistic
======  ==================  ================  ==================  =================
SS      -0.16               -0.08             +0.12               +0.18
TT      -0.09               -0.06             +0.13               +0.13
FF      -0.11               -0.04             +0.02               +0.10
======  ==================  ================  ==================  =================

The clock-to-output figures differ by 0.80 ps at most. Written with the router
timer's default, which times the A1 and B1 inputs of the ``AO331x1`` ahead
of ``u_patch_fetch.address_high[6]`` as switching together, the SS model had
asked 11.56 ps more hold at ``m_axi_fs_arready`` than flat timing (190.1
against 178.5 ps), over the check's pessimistic bound, then 10 ps.
