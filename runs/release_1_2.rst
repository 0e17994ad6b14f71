Release 1.2
===========

Release 1.2 is commit c5410b0. It gives the block spare cells in its base
layers and makes one functional change on that base by metal and vias alone:
a ratio numerator q of zero turns the ratio test off (specification, section
Matching). The base is run ``base_1_2`` (commit 30b34d5), Release 1.1's
layout with 117 spare groups added, signed off on its own. The revision is
the base's routed database with the change mapped onto twelve of its spares,
signed off as run ``release_1_2``.

Spare cells
-----------

The spare groups stand on a 16 um grid over the standard-cell area, each with
two NAND2, two NOR2, an AND2, an OR2, two inverters, a buffer, an XOR2, an
XNOR2, an AOI21, an OAI21, an AOI22, an OAI22, an AO22 as the mux, a tie-low
cell for all their inputs and, in every fourth group, a flop with its D and
clock pins tied low. The integration notes (section Spare cells) give the
inventory: 2,019 cells in 117 groups, 215.2 um2 or 2.05% of the standard-cell
area, every standard cell within 17.3 um of a spare gate of each type and
within 90 um of a spare flop. The picture shows the spares of the revision's
layout, with the twelve in use marked (``make picture-spares``).

.. image:: release_1_2_spares.png
   :width: 800

The spares were inserted at four points of the flow; the last is kept.

=========================================  ============  ===========  ==========
Spares inserted                            hold buffers  power at TT  commit
=========================================  ============  ===========  ==========
after global placement, then legalized     2,534         not run      trial
in free sites after detailed placement     1,246         5.064 mW     trial
in free sites after the clock tree step    1,281         4.965 mW     2e70c48
in free sites after routing and hold       1,465         4.929 mW     eeabf98
repair
Release 1.1, no spares                     1,465         4.928 mW     66a5ef6
=========================================  ============  ===========  ==========

After global placement the spares displaced cells where the placer legalized
them, and the clock tree came out different: 16% more buffers, and setup at
SS fell to +10.0 ps in sign-off's slack check. In free sites after detailed
placement no placed cell moved, but the tree builder's buffers lost those
sites and the tree again had 16% more buffers (1.788 mW against 1.681 mW).
After the tree step the tree was Release 1.1's, but the repairs at global
routing and after routing saw the spares, and combinational power rose by
0.031 mW. Inserted after routing, the spares leave every other cell class as
Release 1.1 has it, and only their tie nets are routed then; the router moved
47 other nets to make way for them. Power figures are from ``make
idle-power`` on the workload's window, and the trials' layouts are not kept.

Base against Release 1.1
------------------------

Run ``base_1_2`` is ``make gds`` and ``make release`` on a clean checkout of
commit 30b34d5, whose runs/signoff.csv came from ``make record`` on a clean
checkout of commit eeabf98, which differs from it only in that file.

=====================================  ===================  ===================  ===================  ==========
Figure                                 ``release_1_1``      ``base_1_2``         ``release_1_2``      Bar
=====================================  ===================  ===================  ===================  ==========
hold buffers (``make hold-report``)    1,465                1,465                1,465                2,000
standard-cell power, workload at TT    4.928 mW             4.929 mW             4.929 mW             4.928 mW and
                                                                                                      the spares
idle share of it                       9.1%                 9.1%                 9.1%                 15%
clock latency at SS (sign-off)         307.5 ps             307.6 ps             307.6 ps             320 ps
clock skew at SS (sign-off)            54.9 ps              54.9 ps              54.9 ps              58.2 ps
standard-cell area                     10,483.7 um2         10,483.7 um2         10,483.7 um2         10,483.7 um2
spare cells' area, apart               none                 215.2 um2            215.2 um2            about 2%
setup at SS (sign-off)                 +32.2 ps             +32.2 ps             +32.2 ps             +15 ps
hold at FF and SS (sign-off)           +8.6 and +22.2 ps    +8.6 and +22.2 ps    +8.6 and +22.2 ps    positive
total power, sign-off (estimate)       28.48 mW             28.48 mW             28.48 mW             none
RAMs' share of it (estimate)           23.44 mW             23.44 mW             23.44 mW             none
static IR drop, VSS (estimate)         1.83%                1.83%                1.83%                3%
SLVT share of cells (``make vt-mix``)  8.7%                 8.4%                 8.4%                 32%
placed cells (sign-off)                52,842               54,861               54,861               none
mutants, all and control               26/30 and 17/20      26/30 and 17/20      26/30 and 17/20      26 and 14
=====================================  ===================  ===================  ===================  ==========

The hold-buffer, power, idle and Vt figures are the project's own reports on
each final netlist, and the rest are sign-off's. The revision has the base's
cells, since ``frozen`` found none added, removed, moved or resized, so its
hold buffers and areas are the base's. The stage balance (86.7% to
90.7%), the scoring latency (4 cycles) and the eight scan chains of 2,226
flops are those of Release 1.1 in both runs, since no register or scoring
path changed. The SLVT share falls only because the spares are RVT cells.
Every cell class but the spares has Release 1.1's count and area
(``make cell-classes``; taps, fill and RAMs left out):

==============  ============  ============  ============  ============
Class           cells 1.1     um2 1.1       cells base    um2 base
==============  ============  ============  ============  ============
registers       17,808        6,493.0       17,808        6,493.0
clock gates     274           76.1          274           76.1
logic           27,523        3,309.6       27,523        3,309.6
clock tree      1,102         178.8         1,102         178.8
hold            1,465         90.0          1,465         90.0
other repair    4,670         336.2         4,670         336.2
total           52,842        10,483.7      52,842        10,483.7
spares          none                        2,019         215.2
==============  ============  ============  ============  ============

Power at TT is 4.9287 mW against Release 1.1's 4.9284 mW on the same window.
The spare cells take 0.0002 mW of it (``spares_mw`` of scripts/cell_power.tcl)
and the 47 nets that the router moved for the spares' ties 0.0001 mW, so to
three places the base reads 4.929 mW against 4.928 mW; the spares' own share
is taken here as both, the cells and the wiring that they brought. The
revision reads 4.9288 mW, the twelve spares in use now switching.

``make gds`` on the clean checkout took 4 minutes 0 seconds, and ``make
release`` ran ``signoff run signoff/gme.toml --release -j 12`` and then every
own check, and exited 0 after 94 minutes 43 seconds:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 61 s
   PASS  bench        15 of 15 items passed, 393 s
   PASS  equiv        6 of 6 items passed, 433 s
   PASS  slack        36 of 36 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 494 s
   PASS  lvs          7 of 7 items passed, 660 s
   PASS  routing      6 of 6 items passed, 1489 s
   PASS  clocks       10 of 10 items passed, 1573 s
   PASS  rtl          7 of 7 items passed, 1586 s
   PASS  power        3 of 3 items passed, 1738 s
   PASS  ir           2 of 2 items passed, 2240 s
   PASS  drc          3 of 3 items passed, 3401 s
           note: the deck ran on 114 of the die's 570 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3986 s
   PASS  gatesim      24 of 24 items passed, 4865 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 10 ps on the pessimistic side
   PIN CHECK PASS: the outline and all 450 shapes of 408 pins equal doc/lef_pins.txt
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 8.4% of 54861 cells, limit 32%
   IDLE POWER PASS: idle 0.446 mW is 9.1% of the workload's 4.929 mW, limit 15%
   floorplan check: all passed
   floor 500.0 ps (55% of 909.0 ps): 0 of 4 stages below

The other 14 checks passed too (lock, size, structure, grid, design,
crossings, macros, parasitics, electrical, corners, exceptions, constrained,
sdc and goals). The release ran beside other sign-off runs on the machine,
and its gate-level simulations took 81 minutes, against 60 in Release 1.1's.

The metal-only revision
-----------------------

The RTL change is eco/ratio_off.patch, two lines of ``matcher.v`` (runs/ RTL
changes after freeze). The gate change is eco/ratio_off.tcl on a copy of the
base's routed and filled database:

* ``result_pass`` held high while the ratio is zero. The comparator's output
  (net ``_051399_``, the failed test) goes through a spare AND2 with the
  ratio's OR, made from the ratio registers' inverted outputs by two NAND2 and
  an OR2.
* ``run`` with one previous descriptor when q = 0. A spare NAND2 takes the
  place of the inverter at ``run``'s input: it takes the AND-OR gate's output
  and the new term, which is the frame's q at zero (two NOR2 and an AND2 on the
  ratio registers' inputs, which carry the frame's q in START), one previous
  descriptor, a current list and START (NOR2, AND2, AND2 and a NAND2).

The script takes each spare of a type nearest to the drivers of its inputs.

===========================  ========  ================  =====================================
Spare                        Type      Place (um)        Function
===========================  ========  ================  =====================================
``spare_r06_c14_nand2_0``    NAND2x1   (237.76, 106.11)  ratio bit 0 or 1 set
``spare_r06_c14_nand2_1``    NAND2x1   (237.60, 106.38)  ratio bit 2 or 3 set
``spare_r06_c14_or2``        OR2x2     (237.92, 106.38)  ratio not zero
``spare_r06_c15_and2``       AND2x2    (250.61, 105.84)  failed test while ratio not zero
``spare_r06_c14_nor2_0``     NOR2x1    (238.09, 106.11)  frame q bits 0 and 1 zero
``spare_r06_c14_nor2_1``     NOR2x1    (237.60, 106.65)  frame q bits 2 and 3 zero
``spare_r06_c14_and2``       AND2x2    (237.60, 105.57)  frame q zero
``spare_r06_c15_nor2_0``     NOR2x1    (250.13, 105.57)  n_cur not zero and n_prev odd
``spare_r07_c15_and2``       AND2x2    (250.45, 121.50)  and n_prev < 2
``spare_r07_c14_and2``       AND2x2    (238.30, 121.77)  and START
``spare_r07_c14_nand2_1``    NAND2x1   (237.60, 121.23)  not the new term
``spare_r07_c14_nand2_0``    NAND2x1   (237.60, 122.58)  run's next value
===========================  ========  ================  =====================================

No cell was added, removed, moved or resized, so the filler cells stand as in
the base, and the flow has no metal fill to redo. 31 nets were routed again
(scripts/wire_changes.py against the base DEF), and no other net changed:

* the 12 new nets of the spares' outputs: ``eco_next_ratio_low_a``,
  ``eco_next_ratio_low_b``, ``eco_next_ratio_zero``, ``eco_one_short_a``,
  ``eco_one_short_b``, ``eco_one_short_start``, ``eco_ratio_set``,
  ``eco_ratio_set_a``, ``eco_ratio_set_b``, ``eco_ratio_test_failed``,
  ``eco_run_next``, ``eco_single_run_n``;
* 15 nets that gained or lost a pin: ``_006079_``, ``_016727_``, ``_016728_``,
  ``_016729_``, ``_016730_``, ``_046980_``, ``_049589_``, ``_049593_``,
  ``_049596_``, ``_049599_``, ``_051399_``, ``_051461_``, ``_051462_``,
  ``_051463_``, ``_051464_``;
* the tie nets of the 4 groups whose spares were used:
  ``spare_r06_c14_tie_lo``, ``spare_r06_c15_tie_lo``,
  ``spare_r07_c14_tie_lo``, ``spare_r07_c15_tie_lo``.

The changed layers in the GDS (scripts/gds_layer_changes.py, base against
revision):

==========  ==========  ==========
Layer       polygons    area (um2)
==========  ==========  ==========
V1          61          0.316
M2          119         27.563
V2          183         0.949
M3          95          42.030
V3          7           0.048
M4          3           1.981
==========  ==========  ==========

The count is of merged polygons in each layer's XOR of the two GDS files
(drawing datatypes; 6 layers changed, which took 10 minutes in KLayout).

M1, M5 to M9 and the vias above V3 are as the base has them, so the revision
takes six masks. New wiring was
routed on M2 and M3, and M4 changed where three touched nets (START,
``n_cur = 0`` and ``n_prev < 2`` of the matcher) and one tie net had M4 in
their base wiring, which the router joined or trimmed there.

Sign-off's ``frozen`` check on the release run, which judged the revision
against the base DEF that the same clean checkout had rebuilt:

.. code-block:: text

   PASS  frozen       13 of 13 items passed, 527 s
   base_layers, placement, pins, pin_order, outline, ports, clock_tree: 0 changes
   layer/M5, layer/M6, layer/M7, layer/V4, layer/V5, layer/V6: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31

Slack of the changed paths, at SS for setup and FF for hold, from sign-off's
timing tables of runs ``base_1_2`` and ``release_1_2``
(scripts/endpoint_slack.py):

==================================  ==========  ========  ========
Endpoint                            check       base      revision
==================================  ==========  ========  ========
``u_matcher.run$_DFFE_PP_/D``       setup, SS   +380.8    +50.3
``u_matcher.run$_DFFE_PP_/D``       hold, FF    +49.4     +68.0
``u_match_out.word_valid/D``        setup, SS   +85.8     +53.6
``u_match_out.word_valid/D``        hold, FF    +46.0     +46.2
==================================  ==========  ========  ========

Slacks are in ps, from the record runs on the two layouts (``make record``,
whose timing is the release runs' own). ``run``'s worst path now starts at
the matcher's phase register and passes the START decode, the ratio
registers' input gates and four spares; ``word_valid``'s worst path is the
ratio test, one spare longer. The block's worst paths are elsewhere and
unchanged (+32.2 ps setup at SS, +8.6 ps hold at FF).

Two other ways were tried before this one, the first judged by sign-off's
slack check, the second by the wire check, which every router seed failed
(M4 to M6 changed on the long nets from the frame table):

=================================================  ==========================  ===============
Revision trial                                     setup at ``run``            wiring changed
=================================================  ==========================  ===============
q from the ratio registers' inputs, through the    -26.8 ps                    M1 to M3
AND-OR gate's n_prev < 2 input (four gates)
q from the AND-OR gates before the input gates'    not timed                   M1 to M6
inverter pairs, 0.2 ns earlier
as kept: the new term at run's input               +50.3 ps                    M1 to M4
=================================================  ==========================  ===============

On an earlier base, router seed 0 moved four held nets onto M4, and
``make eco-layout`` went on to the next seed; on this base seed 0 moved none.
scripts/wire_changes.py failed that route (``WIRE CHANGES FAIL: held layers
changed: M4 V3``) and passed the kept one.

Worst paths
-----------

The worst paths of the revision, from sign-off's timing tables of the record
run on its layout (functional mode), are Release 1.1's:

.. code-block:: text

   SS setup  +32.2 ps  u_score_pipe.u_harris.stage1_column_yy_carry[0]/QN -> stage2_sxx_plus_syy[11]/D
   SS setup  +33.7 ps  u_score_pipe.u_harris.stage1_column_yy_carry[0]/QN -> stage2_sxx_plus_syy[13]/D
   SS hold   +22.2 ps  u_window.window_column[3][4][3]/QN -> u_window.window_column[1][3][0]/SI
   FF hold    +8.6 ps  u_window.window_column[3][4][3]/QN -> u_window.window_column[1][3][0]/SI
   FF hold    +8.6 ps  u_score_pipe.u_harris.stage1_column_xy_sum[2]/QN -> stage1_column_xy_sum[1]/SI
   FF setup +251.8 ps  m_axi_fs_arready -> u_patch_fetch.address_high[4]/D

Cases
-----

tests/cases is generated by tests/gen_cases.py from the model. Against Release
1.1's files only ``backtoback.words`` differs, in frame 3, the one frame with
q = 0, where n_prev is 2:

.. code-block:: text

   -0000000003000202                       (trailer, 0 results)
   +32680100ca010025                       (current (37,16), previous (202,16), best 104, margin 25)
   +06750100180100c2                       (current (194,16), previous (24,16), best 117, margin 3)
   +0000000003020202                       (trailer, 2 results)

With q = 0 the ratio test is off, so both descriptors pass with their best
index and distance, and the trailer counts them. The other 51 files are equal
byte for byte. ``ratiooff`` and ``ratiofull`` are new. On the Release 1.1 RTL
``ratiooff`` fails at its first frame with q = 0 and one previous descriptor:

.. code-block:: text

   ratiooff     seed 1   FAIL    40.2 s  error at cycle 808502: segment 0 frame 1 word 0: expected fe00010020010020 last 0, got 0000000001000128 last 1

Release run
-----------

On a clean checkout of commit c5410b0, with the installed tools alone and the
locked limits beside it, ``make gds`` rebuilt the base from synthesis to its
GDS, then the revision, and the changed RTL's synthesis, in 7 minutes 15
seconds. The rebuilt base DEF is byte for byte that of run ``base_1_2``, and
the revision's DEF byte for byte that of the clean checkout of 4deab9c on
which ``make record`` wrote runs/signoff.csv. ``make release`` ran
``signoff run signoff/gme_eco.toml --release -j 12`` and then every own check,
and exited 0 after 70 minutes 51 seconds:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 107 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  design       14 of 14 items passed, 227 s
   PASS  crossings    2 of 2 items passed, 375 s
   PASS  bench        15 of 15 items passed, 435 s
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  parasitics   3 of 3 items passed, 498 s
   PASS  electrical   13 of 13 items passed, 501 s
   PASS  corners      11 of 11 items passed, 522 s
   PASS  frozen       13 of 13 items passed, 527 s
   PASS  slack        36 of 36 items passed, 528 s
   PASS  macros       15 of 15 items passed, 596 s
   PASS  coverage     3 of 3 items passed, 608 s
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  exceptions   3 of 3 items passed, 1317 s
   PASS  constrained  19 of 19 items passed, 1318 s
   PASS  clocks       10 of 10 items passed, 1318 s
   PASS  sdc          20 of 20 items passed, 1320 s
   PASS  power        3 of 3 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1929 s
   PASS  rtl          7 of 7 items passed, 2224 s
   PASS  routing      6 of 6 items passed, 2780 s
   PASS  drc          3 of 3 items passed, 3060 s
   PASS  mutants      2 of 2 items passed, 3525 s
   PASS  gatesim      24 of 24 items passed, 3843 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS gme: 30 passed; not applicable: antenna, rebuilt, levels, faults

   VIEWS CHECK PASS: every figure within 5 ps on the optimistic side and 10 ps on the pessimistic side
   PIN CHECK PASS: the outline and all 450 shapes of 408 pins equal doc/lef_pins.txt
   spare flops, outside the chains: 30
   SCAN SHIFT PASS: 8 chains, 2738 cycles
   rtl: RESET CHECK PASS
   netlist: RESET CHECK PASS
   VT MIX PASS: SLVT 8.4% of 54861 cells, limit 32%
   IDLE POWER PASS: idle 0.446 mW is 9.1% of the workload's 4.929 mW, limit 15%
   RAM ENABLES DONE
   floorplan check: all passed
   floor 500.0 ps (55% of 909.0 ps): 0 of 4 stages below

equiv and rtl proved the revision's netlist against the changed RTL (the
release's files.synth is its synthesis, and its design the patched copy).
Mutants: 26 of 30 over all modules and 17 of 20 in control logic, from the
design's own twelve runs; coverage 1,252 of 1,252 lines and 533 of 534
branches. The release ran while CI ran on the same machine, and its
gate-level simulations took 64 minutes.

Landing checks
--------------

On a clean clone of commit c5410b0, with an empty HOME and the locked limits
beside it, ``.ci/run`` passed 12 of 12 steps in 22 minutes 36 seconds while
the release run shared the machine. The function step (sign-off's lock,
design, bench, coverage and mutants on the revision's RTL) took 973 s, and
the extra bench ran beside it: ``fullsize`` 832 s, ``ratiofull`` 266 s and
``resets`` 4 s.

Not checked or open
-------------------

* The reset run left the design's own bench, which takes twelve runs at most,
  to make room for ``ratiooff``. Sign-off runs it on the RTL in the extra
  bench, and the landing checks run it too, but the gate-level simulations of
  the final netlist no longer repeat it.
* The spare flops have no clock, so a change that needs a flop must also
  connect its clock pin to a leaf of the tree, which the ``clock_tree`` item
  of ``frozen`` would then report.
* Still open from before: DRC is sampled, LVS traces metal only, and the
  findings A2 and A12 of the design review.
